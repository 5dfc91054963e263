# ------------------------------------------------------------------
# repair_place.tcl : port buffers, design and setup repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_2_gplace

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# scan_en reaches 13,000 flops. Without a fanout limit repair_design
# leaves it with a few buffers of very high fanout.
set_max_fanout $max_fanout [current_design]

buffer_ports -inputs -outputs

# Placement parasitics read slews about 10% below extraction (run 5:
# 354 ps extracted where 320 ps had been met), so repair aims below
# the 320 ps limit by that much.
repair_design -slew_margin $slew_margin

# Setup is repaired with scan_en held low, as in functional mode.
# Shift paths have the 10 ns shift period, and timing the scan_en
# tree at 813.8 ps would only grow it. Hold repair after the tree
# leaves scan_en free again.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

write_db $build/4_3_repair.odb
