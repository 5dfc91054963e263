# ------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics of the routed macro
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_3_route
set_propagated_clock [all_clocks]

# Margins past the limits (slew in %, slack in ps). Parasitics are
# extracted here, so they are small.
set eco_slew_margin  5
set eco_setup_margin 5
set eco_hold_margin  5

set block [ord::get_db_block]
set eco   $build/eco
file mkdir $eco

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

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
  foreach corner {ss ff} {
    write_spef $eco/${tag}_$corner.spef
  }
  foreach corner {ss ff} {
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

# The global-route stage reports the same netlist with its estimated
# parasitics. Estimating here as well leaves the parasitics in a state
# that repair refuses after the SPEF is read (EST-0104).
extract before
report_eco "routed, extracted"

# ==================================================================
# Placement before repair
# ==================================================================

# Each cell's master and place, and each net's pins, so that the
# nets that repair touches can be found afterwards
proc snapshot {} {
  set cells [dict create]
  set nets  [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

lassign [snapshot] cells_before nets_before

# ==================================================================
# Repair
# ==================================================================

# Fillers and decaps take every free site after routing, so they
# come out while cells are added and go back in after.
remove_fillers
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin

# Setup with scan_en low, as in functional mode; hold with scan_en
# free, so that shift paths are repaired too
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Only new and resized cells move. Every other cell is locked while
# the placer legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==================================================================
# Wires of the touched nets
# ==================================================================

lassign [snapshot] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $moved] cells new, resized or moved, [dict size $touched] nets touched, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $build/logs/congestion_eco.rpt

# ==================================================================
# Fill and route
# ==================================================================

# Fill goes back before the wires, as in the first route
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set_thread_count $route_threads
detailed_route \
  -output_drc $build/logs/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1


if {![design_is_routed]} { error "unrouted nets remain" }
set drc_count 0
if {[file exists $build/logs/eco_drc.rpt]} {
  set fh [open $build/logs/eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $fh]]
  close $fh
}
puts "eco detailed route: $drc_count violations"

extract after
report_eco "after the ECO, extracted"
report_design_area

write_db $build/5_4_eco.odb
if {$drc_count} { error "the ECO route left $drc_count violations" }
