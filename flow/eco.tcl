# ------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics of the routed macro
# ------------------------------------------------------------------

# Hold is repaired at SS, TT and FF, the corners at which the sign-off
# reads it
set ::cfr_corners {ss tt ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_3_route
set_propagated_clock [all_clocks]

# Setup margin in ps. Parasitics are extracted here, so it is small.
set eco_setup_margin 5

set block [ord::get_db_block]
set eco   $build/eco
file mkdir $eco

# ==================================================================
# Extraction
# ==================================================================

# The slack of an in-session extraction read 79 ps away from the
# same extraction written out and read back per corner, which is
# what the sign-off reads. Each pass therefore goes through SPEF.
define_process_corner -ext_model_index 0 X

proc extract {tag} {
  global platform eco
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner $::cfr_corners {
    write_spef $eco/${tag}_$corner.spef
  }
  foreach corner $::cfr_corners {
    read_spef -corner $corner $eco/${tag}_$corner.spef
  }
}

proc report_eco {title} {
  puts "== $title"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The global-route stage reports the same netlist with estimated
# parasitics. Estimating here too would leave a parasitics state that
# repair refuses once the SPEF is read (EST-0104).
extract before
report_eco "routed, extracted"

# ==================================================================
# Threshold swaps on the critical paths
# ==================================================================

# Only swaps between threshold flavours, which share footprint, pins
# and metal, so no wire changes and the SPEF stays the layout's. An ECO
# with new buffers and an incremental route left 1.9 million
# violations in the detailed route of run 6, and is not used.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# The global router follows every swap through a database callback,
# which crashed with the router idle, so it is started first. Repair
# then updates the global route of each swapped cell's nets and takes
# their wires off, so this session only finds the swaps and writes
# them to a list. flow/eco_apply.tcl makes them on the routed database.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence "vt_swap" -setup_margin $eco_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
report_eco "after setup swaps"

# ==================================================================
# Hold swaps at SS, TT and FF
# ==================================================================

# repair_timing mends hold with buffers only, and buffers need new
# wires. A cell that drives a short path is swapped instead to the
# next slower flavour of the same footprint, where the setup slack
# through it leaves room. scan_en stays free, so shift paths count.
set hold_target   3.0
set setup_reserve 25.0
set flavours      {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
set db            [ord::get_db]

proc slower_master {master} {
  global flavours db
  set name [$master getName]
  foreach faster [lrange $flavours 0 end-1] slower [lrange $flavours 1 end] {
    if {[string match *$faster $name]} {
      set other [$db findMaster [string range $name 0 end-[string length $faster]]$slower]
      return [expr {$other eq "NULL" ? "" : $other}]
    }
  }
  return ""
}

set hold_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  # Path pins are read first, since a slack query ends the path list
  set paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_target] {
    set names {}
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} { lappend names [get_full_name $pin] }
    }
    lappend paths $names
  }
  if {![llength $paths]} break

  set touched {}
  foreach names $paths {
    set best ""
    set best_slack $setup_reserve
    foreach name $names {
      set pin   [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      if {[dict exists $touched [$inst getName]] || [slower_master [$inst getMaster]] eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best       $inst
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set touched [$best getName] 1
      $best swapMaster [slower_master [$best getMaster]]
    }
  }
  puts "eco: hold round $round, [llength $paths] endpoints under $hold_target ps, [dict size $touched] cells slowed"
  if {![dict size $touched]} break
  incr hold_swaps [dict size $touched]
}
puts "eco: $hold_swaps hold swaps"
report_eco "after hold swaps"

if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "the ECO added or removed cells"
}
set fh [open $eco/swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  set after  [$inst getMaster]
  if {$before eq $after} continue
  if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    error "[$inst getName]: [$before getName] became [$after getName], of another size"
  }
  puts $fh [list [$inst getName] [$before getName] [$after getName]]
  incr swapped
}
close $fh
puts "eco: $swapped cells to swap to another threshold flavour"
