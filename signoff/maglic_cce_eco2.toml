include = "signoff/maglic_cce.limits.toml"
design = "eco/design.json"

# the constraint audit traces every port on one thread, and on layout 13 it had reached port 1,573 of 1,647 of its
# second pass when the 60 minutes of a patience of 3 ran out
patience = 5

[files]
synth = "build/eco2/synth/maglic_cce.v"
def = "build/eco2/layout/maglic_cce.def"
gds = "build/eco2/layout/maglic_cce.gds"

# release 3.1 is wired on release 3.0's routed database from spare cells alone, so every cell of release 3.0,
# spares and ties included, keeps its master, place and orientation
[frozen]
start = "build/flow/eco/maglic_cce.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's models have the wrong ports or OR each write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.v"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.read_gray", "u_link_rx.core_reset", "u_link_rx.write_gray", "u_link_rx.generation", "u_link_rx.rx_reset_q"]
reason = "RX FIFO: Gray read pointer and core reset into u_read_sync and u_core_reset_sync, Gray write pointer, generation and RX reset into u_write_sync, u_generation_sync and u_rx_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.request", "u_link_tx.echo", "u_link_tx.read_gray", "u_link_tx.state", "u_link_tx.publish_gray"]
reason = "TX FIFO: flush handshake into u_request_sync, u_echo_sync and u_stop_sync, Gray read pointer into the core and published Gray write pointer into the link side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.core_running"]
reason = "ring handshake: request into u_request_sync, acknowledge and core running into u_acknowledge_sync and u_core_running_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.fifo_word"]
reason = "RX FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link_tx.flit_store", "u_link_tx.frame_store"]
reason = "TX FIFO words, read only behind the synchronized published write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.header", "u_ring.data"]
reason = "ring request, held while the request is synchronized into the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_data", "u_ring.response_error"]
reason = "ring response, held while the acknowledge is synchronized into the ring domain"

# inputs without loads
[[allow]]
what = "unread_input"
names = ["link_rx_data[96]", "link_rx_data[97]", "link_rx_data[98]", "link_rx_data[99]", "link_rx_data[100]", "link_rx_data[101]", "link_rx_data[102]", "link_rx_data[103]", "link_rx_data[104]", "link_rx_data[105]", "link_rx_data[106]", "link_rx_data[107]", "link_rx_data[108]", "link_rx_data[109]", "link_rx_data[110]", "link_rx_data[111]", "link_rx_data[112]", "link_rx_data[113]", "link_rx_data[114]", "link_rx_data[115]", "link_rx_data[116]", "link_rx_data[117]", "link_rx_data[118]", "link_rx_data[119]", "link_rx_data[120]", "link_rx_data[121]", "link_rx_data[122]", "link_rx_data[123]", "link_rx_data[124]", "link_rx_data[125]", "link_rx_data[126]", "link_rx_data[127]", "link_rx_data[128]", "link_rx_data[129]", "link_rx_data[130]", "link_rx_data[131]", "link_rx_data[132]", "link_rx_data[133]", "link_rx_data[134]", "link_rx_data[135]", "link_rx_data[136]", "link_rx_data[137]", "link_rx_data[138]", "link_rx_data[139]", "link_rx_data[140]", "link_rx_data[141]", "link_rx_data[142]", "link_rx_data[143]", "link_rx_data[144]", "link_rx_data[145]", "link_rx_data[146]", "link_rx_data[147]", "link_rx_data[148]", "link_rx_data[149]", "link_rx_data[150]", "link_rx_data[151]", "link_rx_data[152]", "link_rx_data[153]", "link_rx_data[154]", "link_rx_data[155]", "link_rx_data[156]", "link_rx_data[157]", "link_rx_data[158]", "link_rx_data[159]", "link_rx_data[160]", "link_rx_data[161]", "link_rx_data[162]", "link_rx_data[163]", "link_rx_data[164]", "link_rx_data[165]", "link_rx_data[166]", "link_rx_data[167]", "link_rx_data[168]", "link_rx_data[169]", "link_rx_data[170]", "link_rx_data[171]", "link_rx_data[172]", "link_rx_data[173]", "link_rx_data[174]", "link_rx_data[175]", "link_rx_data[176]", "link_rx_data[177]", "link_rx_data[178]", "link_rx_data[179]", "link_rx_data[180]", "link_rx_data[181]", "link_rx_data[182]", "link_rx_data[183]", "link_rx_data[184]", "link_rx_data[185]", "link_rx_data[186]", "link_rx_data[187]", "link_rx_data[188]", "link_rx_data[189]", "link_rx_data[190]", "link_rx_data[191]", "link_rx_data[192]", "link_rx_data[193]", "link_rx_data[194]", "link_rx_data[195]", "link_rx_data[196]", "link_rx_data[197]", "link_rx_data[198]", "link_rx_data[199]", "link_rx_data[200]", "link_rx_data[201]", "link_rx_data[202]", "link_rx_data[203]", "link_rx_data[204]", "link_rx_data[205]", "link_rx_data[206]", "link_rx_data[207]", "link_rx_data[208]", "link_rx_data[209]", "link_rx_data[210]", "link_rx_data[211]", "link_rx_data[212]", "link_rx_data[213]", "link_rx_data[214]", "link_rx_data[215]", "link_rx_data[216]", "link_rx_data[217]", "link_rx_data[218]", "link_rx_data[219]", "link_rx_data[220]", "link_rx_data[221]", "link_rx_data[222]", "link_rx_data[223]", "link_rx_data[224]", "link_rx_data[225]", "link_rx_data[226]", "link_rx_data[227]", "link_rx_data[228]", "link_rx_data[229]", "link_rx_data[230]", "link_rx_data[231]", "link_rx_data[232]", "link_rx_data[233]", "link_rx_data[234]", "link_rx_data[235]", "link_rx_data[236]", "link_rx_data[237]", "link_rx_data[238]", "link_rx_data[239]", "link_rx_data[240]", "link_rx_data[241]", "link_rx_data[242]", "link_rx_data[243]", "link_rx_data[244]", "link_rx_data[245]", "link_rx_data[246]", "link_rx_data[247]", "link_rx_data[248]", "link_rx_data[249]", "link_rx_data[250]", "link_rx_data[251]", "link_rx_data[252]", "link_rx_data[253]", "link_rx_data[254]", "link_rx_data[255]"]
reason = "acknowledgment flits use only the low 96 bits of the RX data"

[[coverage.exclude]]
module = "cce_ring"
text = ["default: begin"]
reason = "the node's state has five codes in three bits and ring_rst_n sets it, so no input reaches codes 5 to 7"

# release 3.1 keeps release 3.0's goals: release 1.1's throughput, the lookup bound, the cycles per record and
# the power on the sustained workload
[[goal]]
figure = "bench_host_accesses_per_cycle"
min = 0.876

[[goal]]
figure = "bench_dirty_writes_per_cycle"
min = 1.0

[[goal]]
figure = "bench_cycles_per_line"
max = 5.0

[[goal]]
figure = "bench_lookup_wait_max"
max = 34

[[goal]]
figure = "power_mw"
max = 246.7
