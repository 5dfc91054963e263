# ------------------------------------------------------------------
# views.tcl : hand-off views of the final macro
# ------------------------------------------------------------------

# One session per corner: with several corners loaded, the fast view
# got the slow clock-to-output. CFR_VIEW is ss, tt, ff or abstract.
set flow_dir [file dirname [info script]]
set build    $::env(CFR_BUILD)
set platform $::env(PLATFORM_DIR)
set view     $::env(CFR_VIEW)
source $flow_dir/settings.tcl
set_thread_count $threads

set views $build/views
file mkdir $views
read_db $build/6_final.odb
set block [ord::get_db_block]

# ==================================================================
# Abstract, Verilog, pin order
# ==================================================================

if {$view eq "abstract"} {
  # The free M7 bands are routing blockages of the flow only. The chip
  # routes in them, so they stay out of the LEF.
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} { odb::dbObstruction_destroy $obstruction }
  }
  write_abstract_lef $views/cfr.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/cfr.v

  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set fh [open $views/cfr_pins.csv w]
  puts $fh "pin,direction,side,layer,x_um,y_um"
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set side [expr {$x <= [$die xMin] + $dbu ? "west" : $x >= [$die xMax] - $dbu ? "east" : $y >= [$die yMax] - $dbu ? "north" : $y <= [$die yMin] + $dbu ? "south" : "top"}]
        puts $fh [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] $side \
          [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
    }
  }
  close $fh
  puts "views: abstract, netlist and pin order written"
  exit
}

# ==================================================================
# Timing view of one corner
# ==================================================================

set tag [string toupper $view]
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

read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CFR_ROOT)/constraints/cfr_func.sdc

# The driving cell of the clock and data ports would be counted into
# every arc of the view, so the ports are driven ideally here.
set_drive 0 [all_inputs]

write_timing_model -library_name cfr_$view -cell_name cfr $views/cfr_$view.lib
puts "views: timing view $view written"
