# ------------------------------------------------------------------
# io_pins.tcl : west, east and north pin placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Track grids from the platform's make_tracks: offset and pitch
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}
set track(M6) {0.016 0.064}
set width(M4) 0.024
set width(M5) 0.024
set width(M6) 0.032

proc on_track {value layer} {
  lassign $::track($layer) offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# ==================================================================
# West and east edges
# ==================================================================

# One grid of 87 slots serves both edges, north to south. Slot
# pitch is the largest multiple of the 0.064 um M6 pitch that fits
# the core height (132.84 um / 87 gives 23 x 0.064 = 1.472 um), and
# the grid is centred on the core. M4 slots move to the nearest M4
# track, by the same amount on both edges.
set west [concat \
  tx0_in_valid [bus tx0_in_i 15] [bus tx0_in_q 15] \
  cfg_in_valid [bus cfg_in_data 15] [bus cfg_instance_id 3] \
  tx1_in_valid [bus tx1_in_i 15] [bus tx1_in_q 15]]
set east [concat \
  tx0_out_valid [bus tx0_out_i 15] [bus tx0_out_q 15] \
  cfg_out_valid [bus cfg_out_data 15] {{} {} {} {}} \
  tx1_out_valid [bus tx1_out_i 15] [bus tx1_out_q 15]]
if {[llength $west] != $side_slots || [llength $east] != $side_slots} {
  error "side pin lists have [llength $west] and [llength $east] slots, expected $side_slots"
}

set slot_pitch [expr {floor(($core_y1 - $core_y0) / $side_slots / 0.064) * 0.064}]
set slot_top   [on_track [expr {($core_y0 + $core_y1) / 2 + ($side_slots - 1) * $slot_pitch / 2}] M6]
puts [format "side slots: %d at %.3f um pitch, first at y = %.3f um" $side_slots $slot_pitch $slot_top]

for {set slot 0} {$slot < $side_slots} {incr slot} {
  set layer [lindex $side_layers [expr {$slot % 2}]]
  set y [on_track [expr {$slot_top - $slot * $slot_pitch}] $layer]
  set size [list $pin_length $width($layer)]
  place_pin -pin_name [lindex $west $slot] -layer $layer -location [list 0 $y] \
    -pin_size $size -force_to_die_boundary
  if {[lindex $east $slot] ne ""} {
    place_pin -pin_name [lindex $east $slot] -layer $layer -location [list $die_x1 $y] \
      -pin_size $size -force_to_die_boundary
  }
}

# ==================================================================
# North edge
# ==================================================================

# Free stretches of the north edge between the branch 0 SRAMs and
# their halos
set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "u_branch0/*" [$inst getName]]} continue
  set box [$inst getBBox]
  lappend taken [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
}
set taken [lsort -real -index 0 $taken]
set gaps {}
set from [expr {[$core xMin] / double($dbu)}]
foreach span $taken {
  lassign $span left right
  if {$left > $from} { lappend gaps [list $from $left] }
  set from [expr {max($from, $right)}]
}
lappend gaps [list $from [expr {[$core xMax] / double($dbu)}]]

# clk sits at the centre, in the gap between window SRAMs 1 and 2
set centre [on_track [expr {$die_x1 / 2}] $north_layer]
set north_size [list $width($north_layer) $pin_length]
place_pin -pin_name clk -layer $north_layer -location [list $centre $die_y1] \
  -pin_size $north_size -force_to_die_boundary

# Control and scan inputs spread over the widest gap west of the
# clock, scan outputs over the widest gap east of it
proc widest {gaps test} {
  set best {}
  foreach gap $gaps {
    lassign $gap left right
    if {![{*}$test $left $right]} continue
    if {$best eq "" || $right - $left > [lindex $best 1] - [lindex $best 0]} { set best $gap }
  }
  return $best
}

proc spread {pins gap} {
  global north_layer north_size die_y1
  lassign $gap left right
  set pitch [expr {($right - $left) / ([llength $pins] + 1)}]
  if {$pitch < 0.192} { error "north gap $left..$right is too narrow for [llength $pins] pins" }
  set index 1
  foreach pin $pins {
    set x [on_track [expr {$left + $index * $pitch}] $north_layer]
    place_pin -pin_name $pin -layer $north_layer -location [list $x $die_y1] \
      -pin_size $north_size -force_to_die_boundary
    incr index
  }
}

set west_gap [widest $gaps [list apply {{left right} { expr {$right < $::centre} }}]]
set east_gap [widest $gaps [list apply {{left right} { expr {$left > $::centre} }}]]
spread [concat rst_n scan_en [lreverse [bus scan_in 15]]] $west_gap
spread [lreverse [bus scan_out 15]] $east_gap

# ==================================================================
# Every port placed
# ==================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db  $build/2_pins.odb
