source flow/setup.tcl
read_db $flow_dir/2_floorplan.odb
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]

# cells the flow may not add
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# routing and wire models
# Clock wires are estimated on M5, where the tree will run, because the platform's average resistance is close to
# that of M2 and overstates the insertion delay by half.
set_routing_layers -signal M2-M7 -clock M4-M7
source $platform/setRC.tcl
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5

source flow/slices.tcl

# first placement, for the scan chains and the pins
global_placement -skip_io -density 0.6
source flow/chains.tcl
source flow/pins.tcl
check_constrained

# port buffers
buffer_ports

# global placement
global_placement -timing_driven -routability_driven -density 0.6

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
detailed_placement
check_placement -verbose

write_db $flow_dir/3_place.odb

estimate_parasitics -placement
set stage 3_place
source flow/report.tcl
