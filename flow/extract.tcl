set corners {slow}
source flow/setup.tcl
read_db $::env(ODB)

# The extraction drops the router's patches from the database, so this session writes only the SPEF.
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
