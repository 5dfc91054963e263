# ------------------------------------------------------------------
# rc_correlation.tcl : estimated parasitics against the extraction
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The correlation runs beside the flow, so it keeps to two threads
set_thread_count 2

set reference $::env(CFR_REFERENCE)
set pass      $::env(CFR_RC_PASS)
set out       $build/rc
file mkdir $out

# ==================================================================
# Reports
# ==================================================================

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# One row of figures per parasitics state, and the setup path of
# each endpoint in the list that the extracted pass wrote
proc report_state {state} {
  global out
  puts "== $state"
  set hold      [ps [sta::worst_slack_cmd min]]
  set hold_ff   [get_property [find_timing_paths -path_delay min -corner ff] slack]
  set_case_analysis 0 [get_ports scan_en]
  set setup_ss  [get_property [find_timing_paths -path_delay max -corner ss] slack]
  set tns       [ps [sta::total_negative_slack_cmd max]]
  set fh [open $out/timing.txt a]
  puts $fh [format "%-24s %8.1f %10.1f %8.1f %8.1f" $state $setup_ss $tns $hold_ff $hold]
  close $fh
  puts [format "setup SS %.1f ps, TNS %.1f ps, hold FF %.1f ps, hold %.1f ps" $setup_ss $tns $hold_ff $hold]

  set fh [open $out/endpoints.txt]
  set endpoints [split [string trim [read $fh]] \n]
  close $fh
  set paths [open $out/paths_$state.txt w]
  set arcs  [open $out/arcs_$state.txt w]
  foreach endpoint $endpoints {
    set path [find_timing_paths -path_delay max -corner ss -to [get_pins $endpoint]]
    if {$path eq ""} { error "no setup path to $endpoint" }
    puts $paths [path_row $path]
    puts -nonewline $arcs [path_arcs $path]
  }
  close $paths
  close $arcs
  unset_case_analysis [get_ports scan_en]
}

# Endpoint, slack, data delay from the startpoint, capture clock delay
proc path_row {path} {
  set start [lindex [get_property $path points] 0]
  set delay [expr {[$path data_arrival_time] * 1e12 - [get_property $start arrival]}]
  return [format "%s %.2f %.2f %.2f" [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] $delay [expr {[$path target_clk_delay] * 1e12}]]
}

# Wire and cell arcs along the path, with the net of each wire arc
proc path_arcs {path} {
  set rows ""
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set net     [$pin net]
    set name    [expr {$net eq "NULL" || $net eq "" ? "-" : [get_full_name $net]}]
    if {$previous ne ""} {
      lassign $previous from from_arrival from_net
      set kind [expr {$from_net eq $name && $name ne "-" ? "wire" : "cell"}]
      append rows [format "%s %s %s %.2f %s\n" $kind $from [get_full_name $pin] \
                     [expr {$arrival - $from_arrival}] $name]
    }
    set previous [list [get_full_name $pin] $arrival $name]
  }
  return $rows
}

# The estimate writes one SPEF per corner. The layer values hold at
# both corners, so the FF copy is removed.
proc write_estimate {mode name} {
  global out
  estimate_parasitics -$mode -spef_file $out/$name.spef
  file delete $out/${name}_ff.spef
}

proc load_reference {name} {
  global reference
  set ::clock_tree_built 1
  read_db $reference/$name.odb
  read_constraints
  set_propagated_clock [all_clocks]
}

# ==================================================================
# Extracted pass: routed database with the ECO stage's SPEF
# ==================================================================

if {$pass eq "extracted"} {
  set path_count 300
  load_reference 5_3_route
  foreach corner {ss ff} {
    read_spef -corner $corner $reference/eco/before_$corner.spef
  }

  set_case_analysis 0 [get_ports scan_en]
  set fh [open $out/endpoints.txt w]
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack] {
    puts $fh [get_full_name [get_property $path endpoint]]
  }
  close $fh
  unset_case_analysis [get_ports scan_en]

  file delete $out/timing.txt
  report_state extracted
  report_wire_length -detailed_route -summary
  exit
}

if {$pass ne "estimate"} { error "CFR_RC_PASS is extracted or estimate, not $pass" }

# ==================================================================
# Estimate pass: global-routed database, platform values
# ==================================================================

# 5_2_groute.odb holds the global route left by the stage's own
# repair, so the estimate below is the one that the stage ended on.
# A fresh global route would not be.
load_reference 5_2_groute
if {![grt::have_routes]} { error "5_2_groute.odb carries no global route" }
# The flow's constraints now carry the fitted values (wire_rc.tcl):
# this pass starts from the platform's own
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

write_estimate placement placement_platform
report_state placement_platform

write_estimate global_routing groute_platform
report_state groute_platform
report_wire_length -global_route -summary

# ==================================================================
# Unit runs
# ==================================================================

# Each run gives one layer 1 kohm/um and 1 fF/um and every other
# layer, via and wire almost nothing, so the estimate of a net is its
# estimated length on that layer. The fit weighs these lengths.
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias   {V1 V2 V3 V4 V5 V6 V7 V8}
set tiny   1e-9

proc clear_rc {} {
  global layers vias tiny
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance $tiny -capacitance $tiny
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance $tiny
  }
  set_wire_rc -signal -resistance $tiny -capacitance $tiny
  set_wire_rc -clock  -resistance $tiny -capacitance $tiny
}

foreach layer $layers {
  clear_rc
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
  write_estimate global_routing unit_$layer
}

# Vias at the platform values alone
clear_rc
source $platform/setRC.tcl
foreach layer $layers {
  set_layer_rc -layer $layer -resistance $tiny -capacitance $tiny
}
write_estimate global_routing unit_via

# Clock wires get twice the signal capacitance, which marks the nets
# that the placement estimate takes as clock nets
clear_rc
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock  -resistance 1 -capacitance 2
write_estimate placement unit_wire

# ==================================================================
# Fit and fitted values
# ==================================================================

set helper [file join $flow_dir rc_correlation.py]
puts [exec python3 $helper fit \
        --extracted $reference/eco/before_ss.spef \
        --units $out \
        --platform $platform/setRC.tcl \
        --output $out/rc_fitted.tcl]

source $out/rc_fitted.tcl
write_estimate placement placement_fitted
report_state placement_fitted
write_estimate global_routing groute_fitted
report_state groute_fitted

puts [exec python3 $helper check \
        --extracted $reference/eco/before_ss.spef \
        --units $out]
