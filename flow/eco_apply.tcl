# ------------------------------------------------------------------
# eco_apply.tcl : threshold swaps of the ECO on the routed macro
# ------------------------------------------------------------------

# Hold is repaired at SS, TT and FF, the corners at which the sign-off
# reads it
set ::cfr_corners {ss tt ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_3_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set eco   $build/eco

# The router is started so that its callback on each swap finds it
# running, and never ended, since ending it would reroute the nets.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

set fh [open $eco/swaps.txt]
set swapped 0
foreach line [split [string trim [read $fh]] \n] {
  if {$line eq ""} continue
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  if {[[$inst getMaster] getName] ne $before} { error "eco: $name is [[$inst getMaster] getName], not $before" }
  set master [$db findMaster $after]
  if {[$master getWidth] != [[$inst getMaster] getWidth]} { error "eco: $after is not the size of $before" }
  $inst swapMaster $master
  incr swapped
}
close $fh
puts "eco: $swapped cells swapped"
if {![design_is_routed]} { error "the swaps left unrouted nets" }

# Saved ahead of the extraction, which rewrites the wires and drops the
# detailed router's patch shapes (176,393 in run 7)
write_db $build/5_4_eco.odb

# ==================================================================
# Extraction and report
# ==================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::cfr_corners {
  write_spef $eco/after_$corner.spef
}
foreach corner $::cfr_corners {
  read_spef -corner $corner $eco/after_$corner.spef
}

puts "== after the ECO, extracted"
report_worst_slack -min -digits 1
report_tns -min -digits 1
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
