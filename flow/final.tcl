# ------------------------------------------------------------------
# final.tcl : final database and its checks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(CFR_FINAL_INPUT)] ? $::env(CFR_FINAL_INPUT) : "5_3_route"}]

global_connect
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }

set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { error "$open_supplies supply pins are unconnected" }

report_design_area
write_db  $build/6_final.odb
write_def $build/6_final.def
