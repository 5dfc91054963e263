# ------------------------------------------------------------------
# check_models.tcl : port slack of the flat macro or its model
# ------------------------------------------------------------------

# One corner (CFR_CORNER) and one side (CFR_SIDE) per session: flat
# is the routed netlist with its SPEF, model the Liberty view alone
# in a wrapper. Both read the functional SDC of the views.
set platform $::env(PLATFORM_DIR)
set views    $::env(CFR_VIEWS)
set corner   $::env(CFR_CORNER)
set side     $::env(CFR_SIDE)
set output   $::env(CFR_SLACK)

# ==================================================================
# Libraries of the corner
# ==================================================================

source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef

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

# ==================================================================
# Flat netlist or model in a wrapper
# ==================================================================

if {$side eq "flat"} {
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram7_64x28 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
  }
  read_verilog $views/cfr.v
  link_design cfr

  # CFR_SPEF=none times a stand-in database without parasitics
  if {$::env(CFR_SPEF) ne "none"} {
    read_spef $::env(CFR_SPEF)
  }
} else {
  read_lef $views/cfr.lef
  read_liberty $views/cfr_$corner.lib

  # Wrapper top with the macro's own ports, one instance u_cfr
  set master [[ord::get_db] findMaster cfr]
  set direction {}
  set bits {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set base $name
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    dict set direction $base [string tolower [$mterm getIoType]]
    if {$base ne $name} { dict lappend bits $base $bit }
  }
  set wrapper [file rootname $output]_wrapper.v
  set fh [open $wrapper w]
  puts $fh "module cfr_wrapper ([join [dict keys $direction] {, }]);"
  dict for {name dir} $direction {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $fh "  $dir $range$name;"
  }
  puts $fh "  cfr u_cfr ([join [lmap name [dict keys $direction] { string cat . $name ( $name ) }] {, }]);"
  puts $fh "endmodule"
  close $fh

  read_verilog $wrapper
  link_design cfr_wrapper
}

# The flow's own constraints, since the hand-off SDC names its reference
# register by a pin that the model side does not have
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cfr_func.sdc]

# The SDC's set_load is timed wrongly until the SPEF is read again
if {$side eq "flat" && $::env(CFR_SPEF) ne "none"} {
  read_spef $::env(CFR_SPEF)
}

# ==================================================================
# Clock balance
# ==================================================================

# The port budgets count from the mean clock arrival at the macro's
# registers, and the chip balances its tree to that arrival. On the
# model side the clock pin is set ahead by the insertion delay of the
# views. The flat side reports its reference register past the clock
# root for comparison.
proc arrival {pin bound} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $bound]
  return [sta::time_sta_ui [$path arrival]]
}

if {$side eq "flat"} {
  sta::find_timing 1
  set reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
  if {$reference eq ""} { error "check_models: the SDC chose no reference register for clk" }
  set roots {}
  foreach pin [get_pins -of_objects [get_nets clk]] {
    if {![$pin is_top_level_port]} { lappend roots $pin }
  }
  set balance {}
  foreach bound {min max} {
    set root [tcl::mathfunc::min {*}[lmap pin $roots { arrival $pin $bound }]]
    lappend balance [format %.2f [expr {[arrival $reference $bound] - $root}]]
  }
} else {
  set fh [open $views/cfr_${corner}_insertion.txt]
  set text [read $fh]
  close $fh
  if {![regexp -line {^early\s+(\S+)} $text -> early] || ![regexp -line {^late\s+(\S+)} $text -> late]} {
    error "check_models: no early and late insertion delay in the views"
  }
  set balance [list $early $late]
}

# ==================================================================
# Port slack
# ==================================================================

# Worst path from an input or to an output, none if unconstrained
proc port_slack {port delay} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $from $port -path_delay $delay]
  if {![llength $ends]} { return none }
  return [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set ports [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]]
set ports [lsearch -all -inline -not -exact $ports clk]

# OpenSTA times the flat ports from the reference register's late
# arrival in setup checks and from its early one in hold checks. The
# model's clock pin is therefore set ahead by the late arrival for
# setup and by the early one for hold.
lassign $balance early late
foreach {check delay ahead} [list setup max $late hold min $early] {
  if {$side eq "model"} {
    set_clock_latency [expr {-$ahead}] [get_pins u_cfr/clk]
  }
  foreach port $ports {
    dict lappend slack $port [port_slack [get_ports $port] $delay]
  }
}

set fh [open $output w]
puts $fh "clock_arrival $balance"
dict for {port values} $slack {
  puts $fh "$port $values"
}
close $fh
puts "check_models: $side slack at $corner written to $output"
