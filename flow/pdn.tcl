# ------------------------------------------------------------------
# pdn.tcl : power grid up to the M7 supply pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pins

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

# M1/M2 rails, M5/M6 straps as in the platform grid. M7 carries the
# macro supply pins. M8 and M9 belong to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 repeats every 150 tracks (9.6 um). Tracks 0-49 of each period
# are the free band. VDD is a group of straps centred on track 75 and
# VSS on track 125, since the width table of M7 stops at 0.544 um.
# Spread over 38 tracks, each group reaches two SRAMs where it falls
# on their shared edge. Track t lies at x = 0.016 + 0.064 t from the
# die origin. pdngen takes a strap's offset to its centre, measured
# from the core edge, and would put the ground net first in a pair,
# so each strap gets a stripe of its own.
set m7_track_pitch 0.064
set m7_track_first 0.016
set core_x0 [expr {[$core xMin] / double($dbu)}]
foreach {net track} {VDD 75 VSS 125} {
  foreach offset $m7_strap_tracks {
    set centre [expr {$m7_track_first + ($track + $offset) * $m7_track_pitch}]
    add_pdn_stripe -grid core -layer M7 -nets $net -width $m7_strap_width \
      -pitch $m7_period -offset [expr {$centre - $core_x0}] -extend_to_boundary
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the DRC
# deck asks for, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ==================================================================
# SRAM grid
# ==================================================================

# The SRAM supply pins are horizontal M4 rails, eight a net, 0.768 um
# apart. The core M6 pitch of 5.4 um would cross a 6 um window SRAM
# once, so all its current would run through one M6 pair. Each SRAM
# gets M5 straps at 0.6 um over its rails and M6 pairs of its own up
# to the M7 straps: eight over a window SRAM, fourteen over a
# histogram SRAM, which leaves M6 tracks over it for the east pins.
# The grids have no halo. With one, each of the two window SRAMs that
# abut stops its straps a halo short of the other, and neither reaches
# the M7 straps over their shared edge.
foreach {grid cells m6_pitch} [list \
  window    fakeram7_64x28  $window_m6_pitch \
  histogram fakeram7_128x64 $histogram_m6_pitch] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo {0 0 0 0}
  add_pdn_stripe  -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.3
  add_pdn_stripe  -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.08 0.08}
}

pdngen

# ==================================================================
# Free M7 bands
# ==================================================================

# The chip routes over the macro in tracks 0-49 of each period, so
# those bands carry no shape of ours. A routing blockage keeps our
# signal wires out of them.
set m7 [[ord::get_db_tech] findLayer M7]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set bands 0
for {set start 0.0} {$start < $die_x1} {set start [expr {$start + $m7_period}]} {
  set left  [expr {max(0, $start + $m7_track_first - $m7_track_pitch / 2)}]
  set right [expr {min($die_x1, $left + $m7_band)}]
  odb::dbObstruction_create $block $m7 \
    [expr {round($left * $dbu)}] [$die yMin] [expr {round($right * $dbu)}] [$die yMax]
  incr bands
}
puts "M7: $bands free bands of $m7_band um every $m7_period um"

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build/3_pdn.odb
