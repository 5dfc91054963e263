# ------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew of clk at SS
# ------------------------------------------------------------------

# Sourced by report.tcl once the parasitics are loaded. Every
# register clock pin and every SRAM clock pin is a sink; clock gates
# are not. The late arrival of the rising edge at SS, derates
# included, is the insertion delay of a sink; the skew is the spread
# of those arrivals. Limits: 350 ps and 80 ps.

proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    lappend sinks $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [get_pins [$inst getName]/clk]
    }
  }
  return $sinks
}

proc clock_report {corner insertion_limit skew_limit} {
  # Arrivals exist only once timing has been updated
  sta::find_timing 1
  set sinks [clock_sinks]
  if {[llength $sinks] < 1000} { error "clock_report: only [llength $sinks] sinks found" }
  set late {}
  set missing 0
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} { incr missing; continue }
    lappend late [list [expr {[$path arrival] * 1e12}] [get_full_name $pin]]
  }
  if {$missing} { error "clock_report: $missing sinks have no clock arrival" }
  set late [lsort -real -index 0 $late]
  lassign [lindex $late 0]   earliest earliest_pin
  lassign [lindex $late end] latest latest_pin
  set sum 0.0
  foreach entry $late { set sum [expr {$sum + [lindex $entry 0]}] }
  set mean [expr {$sum / [llength $late]}]
  set skew [expr {$latest - $earliest}]
  set srams {}
  foreach entry $late {
    if {[string match */u_macro/clk [lindex $entry 1]]} { lappend srams [format %.1f [lindex $entry 0]] }
  }
  puts [format "clock_report corner       %s" $corner]
  puts [format "clock_report sinks        %d" [llength $late]]
  puts [format "clock_report insertion_ps %.1f (%s)" $latest $latest_pin]
  puts [format "clock_report earliest_ps  %.1f (%s)" $earliest $earliest_pin]
  puts [format "clock_report mean_ps      %.1f" $mean]
  puts [format "clock_report skew_ps      %.1f" $skew]
  puts "clock_report sram_ps      $srams"
  set ok 1
  if {$latest > $insertion_limit} { puts "clock_report: FAIL insertion $latest ps over $insertion_limit ps"; set ok 0 }
  if {$skew > $skew_limit} { puts "clock_report: FAIL skew $skew ps over $skew_limit ps"; set ok 0 }
  if {$ok} { puts "clock_report: PASS" }
  return $ok
}
