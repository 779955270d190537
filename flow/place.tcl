source flow/setup.tcl
read_db $flow_dir/2_floorplan.odb
read_constraints constraints/verden_sra.func.sdc
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_wire_models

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
