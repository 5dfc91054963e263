# ------------------------------------------------------------------
# report_leakage.tcl : leakage power of the final database
# ------------------------------------------------------------------

# Leakage does not depend on activity, so one corner is loaded per
# session (CFR_CORNER) and no workload is read
set corner $::env(CFR_CORNER)
set ::cfr_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(CFR_STAGE)] ? $::env(CFR_STAGE) : "6_final"}]
read_db $build/$stage.odb
read_constraints
set_propagated_clock [all_clocks]

utl::redirectStringBegin
report_power -corner $corner -digits 6
set text [utl::redirectStringEnd]
puts $text

if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "report_leakage: no Total row in the power report"
}
file mkdir $build/reports
set fh [open $build/reports/leakage_$corner.rpt w]
puts $fh [format "leakage %s %.4f mW of %.4f mW without activity" $corner [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
close $fh
puts [format "report_leakage: %s leakage %.4f mW" $corner [expr {$leakage * 1e3}]]
