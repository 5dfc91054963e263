# ------------------------------------------------------------------
# groute.tcl : global route, repair on routed parasitics, antennas
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]

# ==================================================================
# Global route
# ==================================================================

# Signal and clock wires on M2 to M7 only; M8 and M9 belong to the
# chip. The free M7 bands are routing blockages in the database.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# Capacity reduction on M2 to M7, as in the platform
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

pin_access
global_route -congestion_report_file $build/logs/congestion.rpt -verbose

proc report_stage {title} {
  puts "== $title"
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 1
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis [get_ports scan_en]
}

report_stage "after global route"

# ==================================================================
# Repair on global-route parasitics
# ==================================================================

# Global-route parasitics read setup about 21 ps and hold about 6 ps
# better than extraction did in run 5, and slews up to 10% lower, so
# repair aims past each limit by that gap.
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_design.rpt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Hold buffers can land on setup paths, which a second pass mends
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_timing.rpt
check_placement -verbose

report_stage "after repair"

# ==================================================================
# Antennas
# ==================================================================

# The technology LEF carries no antenna rules, so this finds none;
# it stays so that a kit with rules is checked.
check_antennas

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -digits 1 -corner ss -fields {slew cap fanout}
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -digits 1 -corner ff

write_db $build/5_2_groute.odb
