# release 3.1 on release 3.0's routed layout: pins moved onto nets, by metal alone
# each line is INSTANCE PIN NET; NET is a net of release 3.0, a new net (eco_*), or "open" to leave an output
# unconnected. A pin that is not listed keeps its net, so unused spare inputs stay on their ties.

# simplex register, island 46 (4.6 um from u_regs.stream_enable)
# the flop stores simplex itself, so its QN is the complement, as on every scan flop of the layout, and it keeps
# its clock, scan enable and scan input. next = ~reset & (write ? data[1] : simplex)
spare_046_nor0  A   _053520_             # write strobe of CONTROL (access valid, write, address 0x01)
spare_046_nor0  B   spare_046_q          # ~simplex
spare_046_nor0  Y   eco_simplex_kept     # ~write & simplex
spare_046_aoi   A1  _053520_             # write strobe of CONTROL
spare_046_aoi   A2  _026324_             # access_write_data[1]
spare_046_aoi   B   eco_simplex_kept
spare_046_aoi   Y   eco_simplex_next_n
spare_046_nor1  A   eco_simplex_next_n
spare_046_nor1  B   net7683              # core reset, high while core_reset_n is low
spare_046_nor1  Y   eco_simplex_next
spare_046_flop  D   eco_simplex_next
spare_046_inv0  A   spare_046_q
spare_046_inv0  Y   eco_simplex          # simplex, for the read-back

# read-back on bit 1 of CONTROL, island 59 (19 um from u_regs.access_read_data[1])
# _055193_ is the complement of bit 1 of the read multiplexer, which the existing NOR with the reset loads
spare_059_inv0  A   _055193_
spare_059_inv0  Y   eco_read_data_1
spare_059_aoi   A1  _039652_             # access address is CONTROL
spare_059_aoi   A2  eco_simplex
spare_059_aoi   B   eco_read_data_1
spare_059_aoi   Y   eco_read_data_1_n
_096722_        B   eco_read_data_1_n

# release term on the head's wait flag, island 24 (5 um from u_release_gate.head_wait[0])
# ~(head_wait[0] & ~simplex) takes the place of the flag's QN at the two gates that form head_release. The scan
# input that the flag feeds keeps the QN.
spare_024_inv0  A   _017174_             # ~head_wait[0]
spare_024_inv0  Y   eco_head_wait
spare_024_nand0 A   eco_head_wait
spare_024_nand0 B   spare_046_q          # ~simplex
spare_024_nand0 Y   eco_head_wait_n
remap21206      A1  eco_head_wait_n
remap39014      A2  eco_head_wait_n
# the flag's kept value, hw0 & ~reached, was formed without the pop, since a head that waits never left. With
# simplex it can, so the kept term also needs ~(pop allowed & simplex); _049138_ is low when a head is present
# and its output register is free
spare_024_oai   A1  _049138_
spare_024_oai   A2  spare_046_q          # ~simplex
spare_024_oai   B   eco_head_wait
spare_024_oai   Y   eco_head_wait_kept_n
_094103_        A   eco_head_wait_kept_n

# desc_out_ready: one hold buffer taken out of each of the three port branches
# each bypassed buffer keeps its input and its output is left open, so the port's own net keeps its wiring. The
# buffer on each branch was picked so that setup at func/SS reaches 50 ps while hold at shift/FF keeps more than
# 8 ps (runs/eco-2.rst).
hold41369       A   net31689             # bypasses hold35369 to output_valid[0] and [1]
hold35369       Y   open
hold41018       A   net31873             # bypasses hold35553 to output_popped
hold35553       Y   open
u_release_gate.output_read$_SDFFE_PP0P_ D _050041_   # bypasses hold41365 to output_read
hold41365       Y   open
