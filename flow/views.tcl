# ------------------------------------------------------------------
# views.tcl : hand-off views of the final macro
# ------------------------------------------------------------------

# One session per view: abstract, ss, tt or ff (CFR_VIEW), and func
# or shift for the constraints of a mode, which the abstract session
# starts. With several corners loaded, the fast view got the slow
# clock-to-output.
set flow_dir [file dirname [info script]]
set build    $::env(CFR_BUILD)
set platform $::env(PLATFORM_DIR)
set view     $::env(CFR_VIEW)
source $flow_dir/settings.tcl

# CFR_PARASITICS=none serves a stand-in database without extraction
set parasitics [expr {[info exists ::env(CFR_PARASITICS)] ? $::env(CFR_PARASITICS) : "spef"}]

set views $build/views
file mkdir $views
read_db $build/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# ==================================================================
# Abstract, netlist, pin order, constraints
# ==================================================================

if {$view eq "abstract"} {
  # The free M7 bands are routing blockages of the flow. In the LEF
  # they turn into their complement, so that M7 is obstructed
  # everywhere except in the bands that the chip routes in.
  set m7 [$tech findLayer M7]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend bands [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
  if {![llength $bands]} { error "views: the database has no free M7 band" }
  set from [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band left right
    if {$left > $from} { odb::dbObstruction_create $block $m7 $from [$die yMin] $left [$die yMax] }
    set from [expr {max($from, $right)}]
  }
  if {$from < [$die xMax]} { odb::dbObstruction_create $block $m7 $from [$die yMin] [$die xMax] [$die yMax] }
  puts "views: [llength $bands] free M7 bands"

  # write_abstract_lef gives only the drawn shapes, or with
  # -bloat_occupied_layers whole layers, M7 included. M1 to M6 are
  # obstructed over the die here instead.
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $views/cfr.lef

  # Netlist without tap, filler and decap cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/cfr.v

  # Constraints of both modes, each in a session of its own. A second
  # read_sdc adds to the first, so shift would keep the case analysis
  # of func, and the sign-off helper that both source forbids unsetting
  # an input delay that has a reference pin.
  foreach mode {func shift} {
    exec env CFR_VIEW=$mode openroad -no_init -no_splash -threads [thread_count] \
      -exit $flow_dir/views.tcl >@ stdout 2>@ stderr
  }

  # Pin order
  set side  {}
  set north {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin   [list [$bterm getName] [string tolower [$bterm getIoType]] $layer]
    if {[$box xMin] <= [$die xMin]} {
      lappend side [list west $y {*}$pin]
    } elseif {[$box xMax] >= [$die xMax]} {
      lappend side [list east $y {*}$pin]
    } elseif {[$box yMax] >= [$die yMax]} {
      lappend north [list north $x {*}$pin]
    } else {
      error "views: pin [$bterm getName] lies on no west, east or north edge"
    }
  }

  set heights [lmap entry $side { lindex $entry 1 }]
  set top     [tcl::mathfunc::max {*}$heights]
  set pitch   [expr {($top - [tcl::mathfunc::min {*}$heights]) / double($side_slots - 1)}]
  set rows {}
  foreach entry $side {
    lassign $entry edge y name direction layer
    set slot [expr {round(($top - $y) / $pitch)}]
    if {[info exists taken($edge,$slot)]} { error "views: $name and $taken($edge,$slot) share $edge slot $slot" }
    set taken($edge,$slot) $name
    lappend rows [list $edge $slot $layer [expr {([$die yMax] - $y) / double($dbu)}] $name $direction]
  }
  set rows [lsort -integer -index 1 [lsort -index 0 -decreasing $rows]]
  set slot 0
  foreach entry [lsort -integer -index 1 $north] {
    lassign $entry edge x name direction layer
    lappend rows [list $edge $slot $layer [expr {($x - [$die xMin]) / double($dbu)}] $name $direction]
    incr slot
  }

  set fh [open $views/cfr_pins.txt w]
  puts $fh "# cfr pin order, offsets of pin centres in um"
  puts $fh "# West and east slots and offsets count from the north end of the edge,"
  puts $fh "# north pins from the west end. Matched west and east pins share a slot."
  puts $fh [format "%-6s %4s  %-5s %9s  %-18s %s" edge slot layer offset pin direction]
  foreach row $rows {
    puts $fh [format "%-6s %4d  %-5s %9.3f  %-18s %s" {*}$row]
  }
  close $fh
  puts "views: abstract, netlist, constraints and order of [llength $rows] pins written"
  exit
}

# ==================================================================
# Libraries and parasitics
# ==================================================================

# The constraints of a mode are resolved at SS, the corner of the port
# budgets
set corner [expr {$view in {func shift} ? "ss" : $view}]
source $platform/liberty_suppressions.tcl
set tag [string toupper $corner]
foreach vt {L R SL} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$file
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

if {$parasitics eq "spef"} {
  read_spef $build/6_final.spef
}

# ==================================================================
# Constraints of one mode
# ==================================================================

# write_sdc gives the constraints as loaded, so the mean-arrival port
# budgets come out against the clock pin of the register that the
# sign-off helper chose. Only the tool's own header is replaced.
if {$view in {func shift}} {
  set ::clock_tree_built 1
  read_sdc $::env(CFR_ROOT)/constraints/cfr_$view.sdc
  set handoff $views/cfr_$view.sdc
  write_sdc -no_timestamp $handoff

  set fh [open $handoff]
  set text [read $fh]
  close $fh
  if {![regsub {^#+\n# Created by write_sdc\n#+\n} $text {} text]} {
    error "views: write_sdc gave $handoff an unknown header"
  }
  set time        [sta::unit_scale_abbreviation time][sta::unit_suffix time]
  set capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
  set fh [open $handoff w]
  puts $fh "# ------------------------------------------------------------------"
  puts $fh "# cfr_$view.sdc : hand-off constraints of mode $view"
  puts $fh "# ------------------------------------------------------------------"
  puts $fh ""
  puts $fh "# Generated by flow/views.tcl from constraints/cfr_$view.sdc"
  puts $fh ""
  puts $fh "set_units -time $time -capacitance $capacitance"
  puts -nonewline $fh $text
  close $fh
  puts "views: constraints of mode $view written"
  exit
}

# ==================================================================
# Timing view of one corner
# ==================================================================

# The extraction has one rules file, so every corner gets a copy of
# the same SPEF under its own name.
if {$parasitics eq "spef"} {
  file copy -force $build/6_final.spef $views/cfr_$view.spef
}

# write_timing_model counts the port drivers, the clock's too, into
# every arc, and set_drive 0 does not displace a driving cell. The
# functional SDC is therefore read without its set_driving_cell.
set fh [open $::env(CFR_ROOT)/constraints/cfr_func.sdc]
set text [read $fh]
close $fh
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set undriven $build/views_func_$view.sdc
set fh [open $undriven w]
puts -nonewline $fh $text
close $fh

set ::clock_tree_built 1
read_sdc $undriven

# The SDC's set_load is timed wrongly until the SPEF is read again
# after it. Read once only, the SPEF put 27 ps into every output arc.
if {$parasitics eq "spef"} {
  read_spef $build/6_final.spef
}

# Timing model. write_timing_model swaps the SDC's derates out while it
# runs, and model_arcs.tcl replaces its port arcs further below.
set raw $build/views_raw_$view.lib
write_timing_model -library_name cfr_$view -cell_name cfr $raw

# Insertion delay. The chip balances its tree to the SDC's reference
# register, whose early and late arrival from the clk pin the model
# does not give.
sta::find_timing 1
set reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
if {$reference eq ""} { error "views: the SDC chose no reference register for clk" }
set vertex [lindex [$reference vertices] 0]
set fh [open $views/cfr_${view}_insertion.txt w]
puts $fh "# cfr clock arrival at $tag from the clk pin in ps, OCV included"
puts $fh [format "%-10s %s" reference [get_full_name $reference]]
foreach {name bound} {early min late max} {
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $bound]
  puts $fh [format "%-10s %.2f" $name [sta::time_sta_ui [$path arrival]]]
}
puts $fh [format "%-10s %.2f" mean [mean_clock_arrival clk]]
close $fh

# Port arcs from flat timing. This removes the derates and changes the
# port loads, so it comes last.
source $flow_dir/model_arcs.tcl
puts "views: timing view $view written"
