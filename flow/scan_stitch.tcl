# ------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by placed location
# ------------------------------------------------------------------

# The flops are cut into vertical strips of equal count, west to
# east, one chain each. A chain runs south through the west half of
# its strip and back north through the east half, so that both ends
# are near the north edge with the scan pins.

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} { error "scan: $count flops for $scan_chains chains" }

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set lengths {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set strip  [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set half  [expr {$length / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 2 [lrange $strip $half end]]

  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop [concat $south $north] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties scan_out low. The tie goes, and the last flop's QN
  # drives the port instead.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set sinks 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr sinks }
    }
    if {$sinks == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lengths $length
}
puts "scan: $scan_chains chains of [join $lengths { }] flops"
