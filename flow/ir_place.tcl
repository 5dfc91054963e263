# ------------------------------------------------------------------
# ir_place.tcl : static IR drop of the grid on a placement
# ------------------------------------------------------------------

# CFR_IR_STAGE names the database (4_2_gplace by default). The drop is
# judged here before routing, and by the sign-off on the routed macro.
source [file join [file dirname [info script]] settings.tcl]
set build    $::env(CFR_BUILD)
set platform $::env(PLATFORM_DIR)
set stage    [expr {[info exists ::env(CFR_IR_STAGE)] ? $::env(CFR_IR_STAGE) : "4_2_gplace"}]
set out      $build/ir/$stage
file mkdir $out
set_thread_count $threads

# ==================================================================
# Typical corner
# ==================================================================

source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$file
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_db $build/$stage.odb
# Before the tree the clock stays ideal, or the one clock net would
# give every flop its worst slew and internal power.
set ::clock_tree_built [string match {[56]_*} $stage]
set ::cfr_scan_free 0
read_sdc $::env(CFR_ROOT)/constraints/cfr_func.sdc
source $platform/setRC.tcl
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# ==================================================================
# Workload power
# ==================================================================

# The sign-off read 108 mW at TT on the workload (run 5). A uniform
# activity is chosen here to give the same total, and each SRAM
# carries its Liberty power plus the 2 or 5 mW that the sign-off adds.
set target_mw  [expr {[info exists ::env(CFR_IR_MW)] ? $::env(CFR_IR_MW) : 108.0}]
set macro_mw   [dict create fakeram7_64x28 2.0 fakeram7_128x64 5.0]

proc total_watts {} {
  return [lindex [sta::design_power [sta::cmd_scene]] 3]
}

set block [ord::get_db_block]
set adders_w 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set adders_w [expr {$adders_w + [dict get $macro_mw $master] * 1e-3}]
  }
}
# The clock and the SRAMs draw their power whatever the data
# activity is, so power is taken as affine in the activity.
proc watts_at {activity} {
  set_power_activity -input -activity $activity
  set_power_activity -global -activity $activity
  return [total_watts]
}
set low_w   [watts_at 0.05]
set high_w  [watts_at 0.25]
set slope   [expr {($high_w - $low_w) / 0.2}]
set activity [expr {0.05 + ($target_mw * 1e-3 - $adders_w - $low_w) / $slope}]
if {[info exists ::env(CFR_IR_DEBUG)]} { report_power }
if {$activity <= 0.0 || $activity > 1.0} {
  error [format "no activity gives %.1f mW: %.1f mW at 0.05, %.1f mW at 0.25" $target_mw [expr {$low_w * 1e3}] [expr {$high_w * 1e3}]]
}
puts [format "ir: %.1f mW at activity 0.05, %.1f mW at 0.25" [expr {$low_w * 1e3}] [expr {$high_w * 1e3}]]
watts_at $activity
if {[info exists ::env(CFR_IR_DEBUG)]} { report_power }

set sram_w 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  set lib_w [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  set watts [expr {$lib_w + [dict get $macro_mw $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set sram_w [expr {$sram_w + $watts}]
}
puts [format "ir: activity %.3f, total %.1f mW, SRAMs %.1f mW with the adders" \
  $activity [expr {([total_watts] + $adders_w) * 1e3}] [expr {$sram_w * 1e3}]]

# ==================================================================
# Feed points and analysis
# ==================================================================

# One point where each M8 strap of the chip (10 um per net) crosses
# an M7 pin: VDD at y = 5 + 10 q, VSS at y = 10 + 10 q, on the centre
# line of every M7 strap of the net
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_y [expr {[$die yMax] / double($dbu)}]
set supply 0.7
foreach {net y0 voltage} [list VDD 5.0 $supply VSS 10.0 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set fh [open $out/$net.vsrc w]
  set points 0
  foreach strap [lsort -unique $straps] {
    lassign $strap x low high
    for {set y $y0} {$y < $die_y} {set y [expr {$y + 10.0}]} {
      if {$y < $low || $y > $high} continue
      puts $fh [format "%.3f,%.3f,0.5,%.2f" $x $y $voltage]
      incr points
    }
  }
  close $fh
  puts "ir: $net fed at $points points on [llength [lsort -unique $straps]] M7 straps"
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.error.rpt
}
