source [file dirname [info script]]/open.tcl
read_db $build/floorplan/scan.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

# barred cells, as in synthesis
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# the cells fill under half of the free area, and a density above that keeps each unit together
global_placement -timing_driven -density 0.55

write_db $build/place/global.odb
write_def $build/place/global.def
