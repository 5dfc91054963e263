# ------------------------------------------------------------------
# rev1_extract.tcl : extraction of the routed revision 1 database
# ------------------------------------------------------------------

# Written in a session of its own, since the extraction drops the
# router's patches from the block, which must then not be saved
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_2_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_2_route.spef
