# ------------------------------------------------------------------
# eco_route.tcl : buffer ECO with incremental route
# ------------------------------------------------------------------

# Hold is repaired at SS, TT and FF, the corners at which the sign-off
# reads it
set ::cfr_corners {ss tt ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_4_eco
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco   $build/eco

# Parasitics of the swapped database, as eco_apply.tcl wrote them
foreach corner $::cfr_corners {
  read_spef -corner $corner $eco/after_$corner.spef
}

# Margins in ps. The parasitics are extracted, so they are small.
set setup_margin 5
set hold_margin  3

proc report_misses {title} {
  global setup_margin
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min]
  # sta::max_fanout_violation_count crashes, so the fanout report is read
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set fanout [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $fanout}]
  puts [format "eco_route: %s, setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout misses" \
          $title $setup $hold $electrical]
  set ::misses [list $setup $hold $electrical]
  return [expr {$setup < $setup_margin || $hold < 0 || $electrical > 0}]
}

# ==================================================================
# Nothing left to mend
# ==================================================================

# Where the threshold swaps of eco_apply.tcl met timing with the setup
# margin, the database is passed on unchanged, with no new wires.
set needed [report_misses "after the swaps"]
lassign $misses setup_before hold_before electrical_before
if {!$needed} {
  file copy -force $build/5_4_eco.odb $build/5_5_eco_route.odb
  puts "eco_route: no repair needed, 5_4_eco passed on"
} else {

# ==================================================================
# Repair
# ==================================================================

# Cells and nets before the repair. Threshold flavours share pins and
# metal, so a swap alone does not count as a change of the cell.
proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} base
  list $base [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# A net that the repair changes loses its extracted parasitics and is
# estimated again from the global route. Without an estimate behind the
# extraction it would count no wire at all (EST-0027). So every net
# first gets the global route's estimate, and the extraction then
# replaces it on every net.
estimate_parasitics -global_routing
foreach corner $::cfr_corners {
  read_spef -corner $corner $eco/after_$corner.spef
}
report_misses "extracted again, estimates behind"

repair_design -max_wire_length 200
set_case_analysis 0 [get_ports scan_en]
# Pin swaps are left out. A swap changes no wire length, but the nets
# on the swapped pins lose their extraction for the estimate, whose
# scatter (extracted over estimated wire capacitance 0.83 to 1.14 from
# the 10th to the 90th percentile of the 3,114 nets of 5 fF and more on
# run 9's database) exceeds what a swap gains. On run 9's database the repair
# swapped the inputs of an OA211x2 whose net reads 7.6 fF estimated and
# 10.0 fF extracted: +4.9 ps estimated, -5.7 ps once routed and
# extracted.
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
report_misses "after repair, before routing"

# ==================================================================
# Legalisation of the changed cells
# ==================================================================

set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [footprint $inst]} {
    dict set changed $name 1
  }
}

# Every other cell is locked, so that only new and resized cells move.
# Where they find no room (DPL-0036), the cells within reach of them
# are freed and the legaliser runs again.
proc lock_unchanged {free} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

set locked [lock_unchanged $changed]
if {[catch {detailed_placement} message]} {
  unlock $locked
  puts "eco_route: legalisation with only the changed cells free failed ($message)"
  set reach [expr {10.0 * [$block getDbUnitsPerMicron]}]
  set free $changed
  foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set other [$inst getBBox]
      if {abs([$other xMin] - [$box xMin]) < $reach && abs([$other yMin] - [$box yMin]) < $reach} {
        dict set free [$inst getName] 1
      }
    }
  }
  set locked [lock_unchanged $free]
  detailed_placement
}
unlock $locked
check_placement -verbose

# ==================================================================
# Incremental route
# ==================================================================

# Wires come off every net whose pins changed or whose cells moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set hit [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [footprint [$iterm getInst]]} {
      set hit 1
    }
  }
  if {!$hit} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set added 0
set resized 0
foreach name [dict keys $changed] {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex [footprint [$block findInst $name]] 0]} {
    incr resized
  }
}
puts "eco_route: $added cells added, $resized resized, [expr {[dict size $changed] - $added - $resized}] moved"
puts "eco_route: [llength $touched] nets touched"
if {![llength $touched]} {
  file copy -force $build/5_4_eco.odb $build/5_5_eco_route.odb
  puts "eco_route: the repair changed no net, 5_4_eco passed on"
  exit
}

global_route -end_incremental

# The router keeps every other net's stored guide. A rerouted net
# without one would stay open.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
    error "eco_route: $name has no route guide"
  }
}

set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Non-default rules are taken off the untouched nets for the route and
# put back after it. Read back from the database, a clock net with the
# tree's double spacing shows spacing markers at its buffers' pins, and
# the router then rips up the trunk and its neighbours.
set rules {}
set rerouted [dict create]
foreach name $touched { dict set rerouted $name 1 }
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $rerouted [$net getName]]} {
    lappend rules [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

set_thread_count $route_threads
detailed_route \
  -output_drc $build/logs/eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

foreach pair $rules {
  [lindex $pair 0] setNonDefaultRule [lindex $pair 1]
}

check_antennas
if {![design_is_routed]} { error "unrouted nets remain" }

set drc_count 0
if {[file exists $build/logs/eco_route_drc.rpt]} {
  set fh [open $build/logs/eco_route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $fh]]
  close $fh
}
puts "eco_route: detailed route left $drc_count violations"

write_db $build/5_5_eco_route.odb
if {$drc_count} { error "the ECO route left $drc_count violations" }

# ==================================================================
# Judged by extraction
# ==================================================================

# The repair judges its changes on estimates of the changed nets, which
# a pin swap on run 9's database missed by 10.6 ps. The routed result
# is therefore extracted as the report stage does it, and passed on only where it
# keeps setup at least as good as before (or at the margin), hold at
# least as good as before (or met), and no more slew, capacitance or
# fanout misses. Otherwise 5_4_eco goes on unchanged. The extraction
# drops the router's patches from the block, so it follows write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/route.spef
foreach corner $::cfr_corners {
  read_spef -corner $corner $eco/route.spef
}
report_misses "routed and extracted"
lassign $misses setup_after hold_after electrical_after
if {$setup_after >= min($setup_before, $setup_margin) && $hold_after >= min($hold_before, 0)
    && $electrical_after <= $electrical_before} {
  puts "eco_route: the routed ECO is passed on"
} else {
  file copy -force $build/5_4_eco.odb $build/5_5_eco_route.odb
  puts "eco_route: the routed ECO reads worse than 5_4_eco, which is passed on instead"
}
}
