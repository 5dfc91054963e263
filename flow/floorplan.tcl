# ------------------------------------------------------------------
# floorplan.tcl : outline, SRAM placement, rows and taps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The netlist is linked flat. Instance names keep their module path,
# and the scan swap and stitch then edit nets with no module ports in
# the way.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x28 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
}
read_verilog $build/1_synth.v
link_design cfr
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ==================================================================
# Outline
# ==================================================================

# The outline was frozen with the RTL (specification, section 5.7):
# 54% starting utilization at 1.4 : 1 gave a core of 187.812 x
# 132.84 um (3478 sites by 492 rows) inside a 1.08 um margin. The
# numbers are set in settings.tcl and no longer follow the netlist.
# The utilization that they give is only reported.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height  0.27
set site_width  0.054
set core_width  $frozen_core_width
set core_height $frozen_core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
foreach {name value grid} [list core_width $core_width $site_width core_height $core_height $row_height] {
  set steps [expr {$value / $grid}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "frozen $name $value um is not a whole number of $grid um steps"
  }
}
puts [format "cfr outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um (%d rows, %.1f%% used), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height [expr {round($core_height / $row_height)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# ==================================================================
# SRAMs
# ==================================================================

# Each branch holds three window SRAMs and one histogram SRAM. Branch
# 0 is flush with the north core edge, branch 1 with the south edge
# as its mirror image. Window SRAMs 0 and 1 stand back to back west
# of the clock gap, SRAM 2 east of it, so the pin edges of SRAMs 1
# and 2 face the gap. The histogram SRAM faces its logic to the west.
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_margin + $core_width}]
set core_y1     [expr {$core_margin + $core_height}]
set centre      [expr {$core_x0 + $core_width / 2}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "  %-60s %-5s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

foreach branch {0 1} {
  set windows {}
  set histograms {}
  foreach inst [$block getInsts] {
    if {![string match "u_branch$branch/*" [$inst getName]]} continue
    switch [[$inst getMaster] getName] {
      fakeram7_64x28  { lappend windows [list [$inst getName] $inst] }
      fakeram7_128x64 { lappend histograms $inst }
    }
  }
  if {[llength $windows] != 3 || [llength $histograms] != 1} {
    error "branch $branch has [llength $windows] window and [llength $histograms] histogram SRAMs, expected 3 and 1"
  }
  set windows [lmap entry [lsort -dictionary -index 0 $windows] { lindex $entry 1 }]

  set window_width  [expr {[[[lindex $windows 0] getMaster] getWidth] / double($dbu)}]
  set window_height [expr {[[[lindex $windows 0] getMaster] getHeight] / double($dbu)}]
  set hist_width    [expr {[[[lindex $histograms 0] getMaster] getWidth] / double($dbu)}]
  set hist_height   [expr {[[[lindex $histograms 0] getMaster] getHeight] / double($dbu)}]

  set x1 [snap [expr {$centre - $centre_gap / 2 - $window_width}] $site_width]
  set x0 [expr {$x1 - $window_width}]
  set x2 [snap [expr {$centre + $centre_gap / 2}] $site_width]
  set xh [snap [expr {$core_x1 - $histogram_margin - $hist_width}] $site_width]

  if {$branch == 0} {
    set window_y [expr {$core_y1 - $window_height}]
    set hist_y   [expr {$core_y1 - $hist_height}]
    set orients  {R0 MY R0 R0}
  } else {
    set window_y $core_y0
    set hist_y   $core_y0
    set orients  {MX R180 MX MX}
  }
  place_sram [lindex $windows 0]    $x0 $window_y [lindex $orients 0]
  place_sram [lindex $windows 1]    $x1 $window_y [lindex $orients 1]
  place_sram [lindex $windows 2]    $x2 $window_y [lindex $orients 2]
  place_sram [lindex $histograms 0] $xh $hist_y   [lindex $orients 3]
}

# ==================================================================
# Rows and taps
# ==================================================================

# Rows are cut a halo wide around each SRAM, which is the keep-out
# for standard cells.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
