# written by spares_used_flop.py from spares_good.def: island 0's flop in use, with D from spare_000_nor1 and
# QN into spare_000_nand0 beside the next scan input, and the unused inputs of both gates on their ties; the
# check passes it, counts three spares in use and lists where the flops' reach is lost
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 29 ;
    - u_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - u_gate NAND2x1_ASAP7_75t_R + FIXED ( 24030 8100 ) N ;
    - spare_000_flop SDFHx1_ASAP7_75t_R + FIXED ( 8100 2160 ) N ;
    - spare_000_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 9450 2160 ) N ;
    - spare_000_tielo TIELOx1_ASAP7_75t_L + FIXED ( 9612 2160 ) N ;
    - spare_000_inv0 INVx2_ASAP7_75t_L + FIXED ( 9774 2160 ) N ;
    - spare_000_inv1 INVx2_ASAP7_75t_L + FIXED ( 9990 2160 ) N ;
    - spare_000_buf BUFx3_ASAP7_75t_L + FIXED ( 10206 2160 ) N ;
    - spare_000_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 8100 2430 ) FS ;
    - spare_000_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 8424 2430 ) FS ;
    - spare_000_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 8748 2430 ) FS ;
    - spare_000_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 9072 2430 ) FS ;
    - spare_000_aoi AOI21x1_ASAP7_75t_L + FIXED ( 9396 2430 ) FS ;
    - spare_000_oai OAI21x1_ASAP7_75t_L + FIXED ( 9828 2430 ) FS ;
    - spare_000_xor XOR2x1_ASAP7_75t_L + FIXED ( 10260 2430 ) FS ;
    - spare_001_flop SDFHx1_ASAP7_75t_R + FIXED ( 40500 19980 ) N ;
    - spare_001_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 41850 19980 ) N ;
    - spare_001_tielo TIELOx1_ASAP7_75t_L + FIXED ( 42012 19980 ) N ;
    - spare_001_inv0 INVx2_ASAP7_75t_L + FIXED ( 42174 19980 ) N ;
    - spare_001_inv1 INVx2_ASAP7_75t_L + FIXED ( 42390 19980 ) N ;
    - spare_001_buf BUFx3_ASAP7_75t_L + FIXED ( 42606 19980 ) N ;
    - spare_001_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 40500 20250 ) FS ;
    - spare_001_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 40824 20250 ) FS ;
    - spare_001_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 41148 20250 ) FS ;
    - spare_001_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 41472 20250 ) FS ;
    - spare_001_aoi AOI21x1_ASAP7_75t_L + FIXED ( 41796 20250 ) FS ;
    - spare_001_oai OAI21x1_ASAP7_75t_L + FIXED ( 42228 20250 ) FS ;
    - spare_001_xor XOR2x1_ASAP7_75t_L + FIXED ( 42660 20250 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 11000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 12000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 13000 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( spare_000_flop CLK ) ( spare_001_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop0 SE ) ( u_flop1 SE ) ( spare_000_flop SE ) ( spare_001_flop SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_flop0 SI ) + USE SIGNAL ;
    - chain0 ( spare_000_nor1 A ) ( u_flop0 QN ) ( spare_000_flop SI ) ( u_gate A ) ( u_flop1 D ) ( u_flop0 D ) + USE SIGNAL ;
    - spare_000_q ( spare_000_nand0 A ) ( spare_000_flop QN ) ( spare_001_flop SI ) + USE SIGNAL ;
    - spare_001_q ( spare_001_flop QN ) ( u_flop1 SI ) + USE SIGNAL ;
    - scan_out ( u_flop1 QN ) ( PIN scan_out ) + USE SIGNAL ;
    - spare_000_tiehigh ( spare_000_tiehi H ) ( spare_000_nand0 B ) ( spare_000_nand1 A ) ( spare_000_nand1 B ) ( spare_000_inv0 A ) ( spare_000_inv1 A ) + USE SIGNAL ;
    - spare_000_tielow ( spare_000_tielo L ) ( spare_000_nor0 A ) ( spare_000_nor0 B ) ( spare_000_nor1 B ) ( spare_000_aoi A1 ) ( spare_000_aoi A2 ) ( spare_000_aoi B ) ( spare_000_oai A1 ) ( spare_000_oai A2 ) ( spare_000_oai B ) ( spare_000_xor A ) ( spare_000_xor B ) ( spare_000_buf A ) + USE SIGNAL ;
    - spare_001_tiehigh ( spare_001_tiehi H ) ( spare_001_nand0 A ) ( spare_001_nand0 B ) ( spare_001_nand1 A ) ( spare_001_nand1 B ) ( spare_001_inv0 A ) ( spare_001_inv1 A ) + USE SIGNAL ;
    - spare_001_tielow ( spare_001_tielo L ) ( spare_001_flop D ) ( spare_001_nor0 A ) ( spare_001_nor0 B ) ( spare_001_nor1 A ) ( spare_001_nor1 B ) ( spare_001_aoi A1 ) ( spare_001_aoi A2 ) ( spare_001_aoi B ) ( spare_001_oai A1 ) ( spare_001_oai A2 ) ( spare_001_oai B ) ( spare_001_xor A ) ( spare_001_xor B ) ( spare_001_buf A ) + USE SIGNAL ;
    - eco_bit_next ( spare_000_nor1 Y ) ( spare_000_flop D ) + USE SIGNAL ;
    - eco_gate_b ( spare_000_nand0 Y ) ( u_gate B ) + USE SIGNAL ;
END NETS
END DESIGN
