# ------------------------------------------------------------------
# report_size.tcl : cell count, threshold mix and outline
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(CFR_STAGE)] ? $::env(CFR_STAGE) : "4_place"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cell classes
set cells 0
set slvt  0
set lvt   0
set rvt   0
set flops 0
set srams 0
set cell_area  0.0
set sram_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr srams
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match "*_ASAP7_75t_SL" $name]} { incr slvt }
  if {[string match "*_ASAP7_75t_L" $name]}  { incr lvt }
  if {[string match "*_ASAP7_75t_R" $name]}  { incr rvt }
  if {[string match "DFF*" $name] || [string match "SDF*" $name]} { incr flops }
}

# Outline
set core   [$block getCoreArea]
set width  [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$width * $height}]

puts [format "stage          %s" $stage]
puts [format "cells          %d" $cells]
puts [format "flops          %d" $flops]
puts [format "srams          %d" $srams]
puts [format "lvt_share      %.3f" [expr {double($lvt) / $cells}]]
puts [format "rvt_share      %.3f" [expr {double($rvt) / $cells}]]
puts [format "slvt_share     %.3f" [expr {double($slvt) / $cells}]]
puts [format "cell_area_um2  %.1f" $cell_area]
puts [format "sram_area_um2  %.1f" $sram_area]
puts [format "core_um        %.3f x %.3f" $width $height]
puts [format "aspect         %.3f" [expr {$width / $height}]]
puts [format "utilization    %.3f" [expr {($cell_area + $sram_area) / $core_area}]]

if {$slvt > 0.25 * $cells} {
  puts "report_size: SLVT share over the 25% limit"
  exit 1
}
