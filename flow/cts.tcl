# ------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clock pins, timing repair at SS and FF
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place

set block [ord::get_db_block]

# ==================================================================
# SRAM clock pins off the tree
# ==================================================================

# The tree builder puts macros on a tree of their own, whose arrival
# drifts from the registers'. The SRAM clock pins are taken off
# before the tree is built and hung on the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "SRAM [$inst getName] has no clock" }
  lappend sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ==================================================================
# Clock tree
# ==================================================================

# The platform estimates clock wires at 51 ohm/um; the tree runs on
# M5 and above, whose RC the estimate then uses.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

# SLVT buffers. With LVT ones the tree reached 399 ps and 84 ps of
# skew at SS, against 350 and 72 in SLVT, for about 3% of the cells.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets

# Leaf buffers that the H-tree left away from their registers (beside
# an SRAM) go back onto them; see clock_tree.tcl
source $flow_dir/clock_tree.tcl
puts "Leaves before recentring"
leaf_buffer_spread
recentre_leaf_buffers 10.0

# ==================================================================
# SRAM clock pins onto the register tree
# ==================================================================

# Each SRAM gets a leaf buffer of its own, driven from the nearest
# net that drives leaf buffers. Hung on a leaf net it came 20 to 40 ps
# after the registers, and its load on a net one level up delayed
# every register below that net by about 7 ps.
set dbu [$block getDefUnits]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set root [$block findNet $root_name]
  set parents [leaf_parents [tree_leaves $root]]
  if {![llength $parents]} { error "no register tree under $root_name for [$inst getName]" }
  set iterm [$inst findITerm clk]
  set loc [$iterm getAvgXY]
  lassign [nearest_leaf $parents [lindex $loc 1] [lindex $loc 2]] parent distance
  if {$parent eq ""} { error "no tree net found for [$inst getName]" }

  set name [string map {/ _ \\ {} [ _ ] _ .u_ _} [$inst getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set leaf [odb::dbNet_create $block clknet_sram_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  set box [$inst getBBox]
  set side [expr {[lindex $loc 1] > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $buffer setLocation [expr {[lindex $loc 1] + $side * 4 * $dbu}] [lindex $loc 2]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clock from %s, %.1f um away" [$inst getName] [$parent getName] [expr {$distance / double($dbu)}]]
}

# ==================================================================
# Legalisation of the tree buffers
# ==================================================================

detailed_placement
check_placement -verbose
puts "Leaves after legalisation"
leaf_buffer_spread

# ==================================================================
# Constraints again, timing repair
# ==================================================================

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair"
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup in functional mode (scan_en low); hold with scan_en free, so
# that shift paths are repaired too. Hold is checked at SS and FF.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Hold buffers can land on setup paths, which a second pass mends
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
source $flow_dir/clock_report.tcl
clock_report ss 350 80
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -digits 1 -corner ff -fields {slew cap}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1 -corner ss -fields {slew cap}
unset_case_analysis [get_ports scan_en]

write_db $build/5_cts.odb
