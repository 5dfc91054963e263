# ------------------------------------------------------------------
# rev1_swap.tcl : SLVT swaps of revision 1 gates, extracted
# ------------------------------------------------------------------

# The routed revision 1 database read -5.9 ps at SS once extracted, on
# shared counter bits whose D gate follows a parser register that now
# drives more loads, and -3.9 ps after the new gates were swapped, on a
# branch reset tree whose register now drives the new clear logic too.
# The new gates on failing paths, and a reset register that starts one,
# are swapped to SLVT. A swap keeps the footprint and pins, so no wire
# changes.
set ::cfr_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_2_route
set_propagated_clock [all_clocks]
foreach corner $::cfr_corners {
  read_spef -corner $corner $build/7_2_route.spef
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set margin 2.0

proc worst {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  list $setup [sta::worst_slack -min]
}

lassign [worst] setup hold
puts [format "rev1_swap: before, setup %.1f ps, hold %.1f ps" $setup $hold]

set swapped 0
for {set round 0} {$round < 5} {incr round} {
  set_case_analysis 0 [get_ports scan_en]
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[string match rev1_* $name] || [regexp {^u_(config|branch[01])/rst_local\$} $name]} {
        dict set candidates $name 1
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set changed 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
    set target [$db findMaster $faster]
    if {$target eq "NULL"} continue
    $inst swapMaster $target
    puts "rev1_swap: $name to $faster"
    incr swapped
    incr changed
  }
  lassign [worst] setup hold
  puts [format "rev1_swap: round %d, %d swaps, setup %.1f ps, hold %.1f ps" $round $changed $setup $hold]
  if {!$changed || $setup >= $margin} break
}

puts "rev1_swap: $swapped cells swapped to SLVT"
if {$hold < 0} { error "rev1_swap: hold reads $hold ps after the swaps" }
write_db $build/7_3_swap.odb
