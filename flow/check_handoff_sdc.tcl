# ------------------------------------------------------------------
# check_handoff_sdc.tcl : port slack under one mode's constraints
# ------------------------------------------------------------------

# One mode (CFR_MODE) and one side (CFR_SIDE) per session: handoff
# reads the SDC of the views in a session without the sign-off helper,
# flow reads the flow's own SDC as views.tcl does. Both time the
# database at SS, as views.tcl resolves the constraints there.
set platform $::env(PLATFORM_DIR)
set mode     $::env(CFR_MODE)
set side     $::env(CFR_SIDE)
set spef     $::env(CFR_SPEF)
set output   $::env(CFR_SLACK)

# ==================================================================
# Libraries, database, parasitics
# ==================================================================

source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$file
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_db $::env(CFR_DB)
if {$spef ne "none"} {
  read_spef $spef
}

# ==================================================================
# Constraints
# ==================================================================

proc helper_loaded {} {
  return [expr {[namespace exists ::clock_arrival] || [info commands ::at_mean_arrival] ne ""}]
}

if {$side eq "handoff"} {
  if {[helper_loaded]} { error "check_handoff_sdc: the sign-off helper is loaded before the SDC" }
  set sdc $::env(CFR_VIEWS)/cfr_$mode.sdc
} else {
  set ::clock_tree_built 1
  set sdc $::env(CFR_ROOT)/constraints/cfr_$mode.sdc
}
if {![file isfile $sdc]} { error "check_handoff_sdc: no $sdc" }

# Warnings are captured, because an unmatched object is only a warning
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {$failed} { error "check_handoff_sdc: $sdc does not read: $message" }
if {[regexp {WARNING|ERROR} $messages]} { error "check_handoff_sdc: $sdc reads with warnings" }

if {$side eq "handoff" && [helper_loaded]} {
  error "check_handoff_sdc: $sdc loads the sign-off helper"
}
if {$side eq "flow" && ![helper_loaded]} {
  error "check_handoff_sdc: $sdc does not load the sign-off helper"
}
puts "check_handoff_sdc: helper namespace ::clock_arrival present: [namespace exists ::clock_arrival]"

# The SDC's set_load is timed wrongly until the SPEF is read again
if {$spef ne "none"} {
  read_spef $spef
}

# ==================================================================
# Slack
# ==================================================================

# Worst slack of the paths from or to the objects, none if unconstrained
proc worst {from_to objects delay} {
  set ends [find_timing_paths $from_to $objects -path_delay $delay -sort_by_slack]
  if {![llength $ends]} { return none }
  return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set fh [open $output w]
puts $fh "mode $mode"
puts $fh "side $side"

# Reference registers that at_mean_arrival chose
if {$side eq "flow"} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts $fh "reference [get_full_name $pin]"
  }
}

# Signal ports, the clock and supplies aside
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name eq "clk" || $direction ni {input output}} continue
  lappend ports [list $name $port [expr {$direction eq "input" ? "-from" : "-to"}]]
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry name port from_to
  puts $fh "port $name [worst $from_to $port max] [worst $from_to $port min]"
}

# Register and SRAM paths, for the derates and case analysis
puts $fh [format "design %.3f %.3f" [worst_slack -max] [worst_slack -min]]
puts $fh [format "design_tns %.3f %.3f" [total_negative_slack -max] [total_negative_slack -min]]
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [get_cells [$inst getName]] }
}
if {![llength $srams]} { error "check_handoff_sdc: the database has no SRAM" }
puts $fh "sram [worst -from $srams max] [worst -from $srams min]"
puts $fh "end [llength $ports]"
close $fh
puts "check_handoff_sdc: $side slack of mode $mode written to $output"
