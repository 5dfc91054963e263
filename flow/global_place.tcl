# ------------------------------------------------------------------
# global_place.tcl : global placement and scan stitching
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_1_scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Not timing driven. Its virtual repair_design took 10 minutes a pass
# at 98,000 cells, and the repair stage does the same once.
global_placement \
  -density $place_density \
  -routability_driven

source $flow_dir/scan_stitch.tcl

write_db $build/4_2_gplace.odb
