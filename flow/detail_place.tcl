# ------------------------------------------------------------------
# detail_place.tcl : legal placement and placement checks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Constraints must match what they name. The SDC is read again under
# a capture, and any STA warning fails the stage.
# CI legalises the global placement without timing repair
set input  [expr {[info exists ::env(CFR_PLACE_INPUT)]  ? $::env(CFR_PLACE_INPUT)  : "4_3_repair"}]
set output [expr {[info exists ::env(CFR_PLACE_OUTPUT)] ? $::env(CFR_PLACE_OUTPUT) : "4_place"}]

utl::redirectStringBegin
load_stage $input
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
if {[regexp {WARNING STA} $sdc_messages]} { error "constraints name objects that do not exist" }

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==================================================================
# Legalisation
# ==================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ==================================================================
# SRAMs
# ==================================================================

# Inside the core, on the manufacturing grid, clear of each other
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "SRAM [$inst getName] is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { error "SRAM [$inst getName] is turned [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
}

# ==================================================================
# Supplies
# ==================================================================

global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} { error "$open_supplies supply pins are unconnected" }
check_power_grid -net VDD
check_power_grid -net VSS

# ==================================================================
# Constraints
# ==================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set setup_messages [string trim [utl::redirectStringEnd]]
if {$setup_messages ne ""} {
  puts $setup_messages
  error "check_setup is not clean"
}

# ==================================================================
# Reports
# ==================================================================

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Shift mode timing, scan_en free
report_checks -path_delay max -digits 1 -corner ss -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -corner ff

# Functional mode timing, scan_en low
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -corner ss

write_db  $build/$output.odb
write_def $build/$output.def
