# ------------------------------------------------------------------
# rev1_eco.tcl : revision 1 gates on the release 1.1 layout
# ------------------------------------------------------------------

set ::cfr_corners {ss tt ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

read_db $::env(CFR_ECO_START)
read_constraints
set_propagated_clock [all_clocks]
source $build/rev1_logic.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Parasitics of the start layout, where it has them
set start_spef [expr {[info exists ::env(CFR_ECO_SPEF)] ? $::env(CFR_ECO_SPEF) : ""}]
proc read_start_parasitics {} {
  global start_spef
  if {$start_spef eq ""} { return }
  foreach corner $::cfr_corners {
    read_spef -corner $corner $start_spef
  }
}

proc report_eco {title} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min]
  puts [format "rev1_eco: %s, setup %.1f ps, hold %.1f ps, %d slew, %d capacitance misses" \
          $title $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ==================================================================
# Start layout
# ==================================================================

# Fillers and decaps come out while the new cells are placed
set filler_masters {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}

set start_fillers {}
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} {
    lappend start_fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  } else {
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation]]
  }
}
puts "rev1_eco: [dict size $start_cells] start cells, [llength $start_fillers] fillers"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_nets [$net getName] [net_pins $net] }
}

set routed [grt::have_routes]
if {$routed} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -start_incremental
}
if {$start_spef eq ""} { estimate_parasitics -placement }
read_start_parasitics
report_eco "start layout"

# ==================================================================
# Registers that the gates read and drive
# ==================================================================

# Register names match the RTL's. Gate and net names do not, so every
# gate input is a register's QN or the net on its D pin.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} [$inst getName] -> register]} {
    set register [string map {\\[ [ \\] ]} $register]
    if {[dict exists $registers $register]} { error "rev1_eco: register $register appears twice" }
    dict set registers $register $inst
  }
}

# Port of the gate block, then the register of each bit (%d is the bit)
set port_registers {
  parse_ready         u_config/parse_ready
  valid_pin           u_config/valid_pin
  valid_prev          u_config/valid_prev
  instance_pin        u_config/instance_pin
  reset_pin           u_config/reset_pin
  config_rst          u_config/rst_local
  data_pin            u_config/data_pin[%d]
  parse_active        u_config/parse_active
  parse_count         u_config/parse_count[%d]
  parse_length        u_config/parse_length[%d]
  parse_opcode        u_config/parse_opcode[%d]
  parse_argument      u_config/parse_argument[%d]
  parse_read          u_config/parse_read
  request_blocked     u_config/request_blocked
  response_busy       u_config/response_busy
  response_shift      u_config/response_shift[%d]
  select_ident        u_config/select_shared[0]
  branch0_rst         u_branch0/rst_local
  branch1_rst         u_branch1/rst_local
  parse_address_error u_config/parse_address_error
  framing_error_late  u_config/framing_error_late
  ident_bit           u_config/response_shift[8]
  count_low           u_config/count_low[%d]
  count_high          u_config/count_high[%d]
  count_low_full      u_config/count_low_full[%d]
  peaks_0             u_branch0/u_engine_alloc/peaks[%d]
  peaks_missed_0      u_branch0/u_engine_alloc/peaks_missed[%d]
  samples_clipped_0   u_branch0/u_gain_combine/samples_clipped[%d]
  peaks_1             u_branch1/u_engine_alloc/peaks[%d]
  peaks_missed_1      u_branch1/u_engine_alloc/peaks_missed[%d]
  samples_clipped_1   u_branch1/u_gain_combine/samples_clipped[%d]
}

proc port_register {port bit} {
  global port_registers registers
  if {![regexp {^(.*)_(qn|d|next)$} $port -> base kind]} { error "rev1_eco: port $port has no kind" }
  set register [format [dict get $port_registers $base] $bit]
  if {![dict exists $registers $register]} { error "rev1_eco: no register $register for $port\[$bit\]" }
  list [dict get $registers $register] $kind
}

# Flip-flops with QN store the D value, so QN is the inverted register
proc register_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "rev1_eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $name" }
  return $iterm
}

# ==================================================================
# Counter bits that take the clear at their reset
# ==================================================================

# Bits 2 and up of each count register clear to 0. A gate at the D pin
# cost SAMPLES_CLIPPED[31] about 28 ps at SS in the placement estimate
# of the second try, so where the D pin has less than gate_room of setup
# slack the clear joins the reset instead: the AND or NOR gate that
# drives D and takes the register's reset gets a reset that is also
# asserted by the clear. Its other inputs are left alone.
set gate_room 60.0
set counters {}
foreach c {0 1 2} {
  set bits {}
  for {set i 2} {$i < 16} {incr i} { lappend bits u_config/count_low\[[expr {16 * $c + $i}]\] }
  for {set i 0} {$i < 16} {incr i} { lappend bits u_config/count_high\[[expr {16 * $c + $i}]\] }
  lappend bits u_config/count_low_full\[$c\]
  lappend counters [list $c u_config/rst_local $bits]
}
set c 3
foreach branch {0 1} {
  foreach register {u_engine_alloc/peaks u_engine_alloc/peaks_missed u_gain_combine/samples_clipped} {
    set bits {}
    for {set i 2} {$i < 32} {incr i} { lappend bits u_branch$branch/$register\[$i\] }
    lappend counters [list $c u_branch$branch/rst_local $bits]
    incr c
  }
}

# The reset value seen at an input pin, found through buffers and
# inverters back to the reset register's QN: "rst", "rst_n" or ""
proc reset_polarity {iterm reset} {
  set net [$iterm getNet]
  set inverted 1
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} { return "" }
    set inst [$source getInst]
    if {$inst eq $reset} {
      if {[[$source getMTerm] getName] ne "QN"} { return "" }
      return [expr {$inverted % 2 ? "rst_n" : "rst"}]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    if {[string match INV* $master]} { incr inverted }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { set input $other }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

set_case_analysis 0 [get_ports scan_en]
set reset_route [dict create]
set reset_bits 0
foreach counter $counters {
  lassign $counter c reset_name bits
  set reset [dict get $registers $reset_name]
  foreach bit $bits {
    set register [string map {\\[ [ \\] ]} $bit]
    set inst [dict get $registers $register]
    set slack [get_property [get_pins [$inst getName]/D] slack_max]
    if {$slack >= $gate_room} continue
    set driver [[[register_pin $inst D] getNet] getFirstOutput]
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[regexp {^AND[2-5]x} $master]} {
      set wanted rst_n
    } elseif {[regexp {^NOR[2-5]x} $master]} {
      set wanted rst
    } else {
      puts [format "rev1_eco: %s has %.1f ps at D but its driver %s takes no reset" $register $slack $master]
      continue
    }
    set found ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [reset_polarity $iterm $reset] eq $wanted} { set found $iterm; break }
    }
    if {$found eq ""} {
      puts [format "rev1_eco: %s has %.1f ps at D but no reset input on %s" $register $slack $master]
      continue
    }
    dict set reset_route $register [list $c $found $wanted]
    incr reset_bits
  }
}
unset_case_analysis [get_ports scan_en]
puts "rev1_eco: $reset_bits counter bits take the clear at their reset"

# ==================================================================
# Gates
# ==================================================================

# Yosys net numbers of the block's ports and of its inner nets
set nets [dict create]
set drives {}
set clear_nets [dict create]
foreach entry $eco_ports {
  lassign $entry port direction bit number
  if {$port in {clear_strobe clear_keep}} {
    dict set clear_nets $port,$bit $number
    continue
  }
  lassign [port_register $port $bit] inst kind
  if {$direction eq "input"} {
    set pin [expr {$kind eq "qn" ? "QN" : "D"}]
    set net [[register_pin $inst $pin] getNet]
    if {$net eq "NULL"} { error "rev1_eco: [$inst getName]/$pin is unconnected" }
    if {[dict exists $nets $number] && [dict get $nets $number] ne $net} {
      error "rev1_eco: net $number stands for two nets"
    }
    dict set nets $number $net
  } else {
    set register [format [dict get $port_registers [regsub {_next$} $port {}]] $bit]
    if {![dict exists $reset_route $register]} { lappend drives [list $inst $number] }
  }
}

set added {}
foreach entry $eco_cells {
  lassign $entry number master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "rev1_eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master rev1_gate_$number]
  lappend added $inst
  foreach {pin number} $pins {
    if {$number in {0 1}} { error "rev1_eco: rev1_gate_$number pin $pin is tied to a constant" }
    if {![dict exists $nets $number]} {
      dict set nets $number [odb::dbNet_create $block rev1_net_$number]
    }
    [$inst findITerm $pin] connect [dict get $nets $number]
  }
}

# Each changed register takes its D pin from the gates
foreach pair $drives {
  lassign $pair inst number
  if {![dict exists $nets $number]} { error "rev1_eco: next state $number of [$inst getName] has no driver" }
  set d [register_pin $inst D]
  $d disconnect
  $d connect [dict get $nets $number]
}
puts "rev1_eco: [llength $added] gates added, [llength $drives] D pins moved onto them"

# One gate per reset net and counter: AND with the active-low clear
# where the pin takes the active-low reset, OR with the clear where it
# takes the reset
set groups [dict create]
dict for {register route} $reset_route {
  lassign $route c iterm wanted
  dict lappend groups [list [[$iterm getNet] getName] $c $wanted] $iterm
}
set number 0
dict for {key iterms} $groups {
  lassign $key net_name c wanted
  if {$wanted eq "rst_n"} {
    set master [$db findMaster AND2x2_ASAP7_75t_L]
    set clear [dict get $nets [dict get $clear_nets clear_keep,$c]]
  } else {
    set master [$db findMaster OR2x2_ASAP7_75t_L]
    set clear [dict get $nets [dict get $clear_nets clear_strobe,$c]]
  }
  set inst [odb::dbInst_create $block $master rev1_reset_$number]
  set net [odb::dbNet_create $block rev1_reset_net_$number]
  [$inst findITerm A] connect [$block findNet $net_name]
  [$inst findITerm B] connect $clear
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend added $inst
  incr number
}
puts "rev1_eco: $number reset gates for [dict size $reset_route] counter bits"

# Gates whose outputs no longer drive anything are swept
set swept 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $added {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
    set changed 1
  }
  set added $kept
}
puts "rev1_eco: $swept unused gates swept, [llength $added] gates remain"

# ==================================================================
# Placement of the new cells
# ==================================================================

# Start places at the mean of the start cells that each gate reaches
# through its nets, repeated so that gates between gates settle too
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set places [dict create]
foreach inst $added {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
# A reset gate sits at the mean of the gates that it drives, since its
# reset net spans the whole branch
foreach inst $added {
  if {![string match rev1_reset_* [$inst getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
  foreach iterm $loads {
    lassign [cell_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set places [$inst getName] [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    if {[string match rev1_reset_* [$inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $places $name]} {
          lassign [dict get $places $name] x y
        } else {
          lassign [cell_centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Fillers come out, every start cell is locked, and the legaliser may
# move only the new cells. A failed legalisation stops the stage.
proc legalise {cells} {
  global block
  set free [dict create]
  foreach inst $cells { dict set free [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} { error "rev1_eco: legalisation failed ($message)" }
}

foreach entry $start_fillers {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
legalise $added

# ==================================================================
# Repair of the new nets
# ==================================================================

# Start cells keep their masters and places, and start nets keep their
# pins. The repair may size the new gates and buffer the new nets.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
# The new nets have no global route yet, so every net is estimated from
# the placement with the fitted wire RC, and the extraction then
# replaces the estimate on every start net
estimate_parasitics -placement
read_start_parasitics
report_eco "gates placed"

repair_design -max_wire_length 200
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3
report_eco "after repair"

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
    lassign [dict get $start_cells [$inst getName]] master x y
    if {[[$inst getMaster] getName] ne $master || [list {*}[$inst getLocation]] ne [list $x $y]} {
      error "rev1_eco: start cell [$inst getName] changed"
    }
  } else {
    lappend new_cells $inst
  }
}
legalise $new_cells
check_placement -verbose

# Fillers go in again as release 1.1 placed them, with the same
# command and names, which follow row and site. Only the gaps next to
# the new cells come out different.
filler_placement $filler_masters
global_connect
check_placement -verbose

set fillers_now [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} {
    dict set fillers_now [$inst getName] [list $master {*}[$inst getLocation]]
  }
}
set removed {}
set kept 0
foreach entry $start_fillers {
  lassign $entry name master x y
  if {[dict exists $fillers_now $name] && [dict get $fillers_now $name] eq [list $master $x $y]} {
    dict unset fillers_now $name
    incr kept
  } else {
    lappend removed $name
  }
}
puts "rev1_eco: [llength $new_cells] new cells, $kept fillers as before, [llength $removed] removed, [dict size $fillers_now] new"

set fh [open $build/rev1_eco_cells.txt w]
foreach inst $new_cells { puts $fh "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $fh "removed $name" }
foreach name [dict keys $fillers_now] { puts $fh "filler $name" }
close $fh
write_db $build/7_1_gates.odb

if {!$routed} {
  puts "rev1_eco: the start layout has no route, so the stage ends after placement"
  exit
}

# ==================================================================
# Incremental route
# ==================================================================

# Wires come off every net whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  lappend touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "rev1_eco: [llength $touched] nets rerouted"

# A start cell beside a new gate can lose the access point of a pin: the
# first route stopped with DRT-1231 on the scan enable of a flip-flop next
# to a new gate. The wires of every signal net on the cells beside the
# new ones come off as well, and are routed again in their stored guides.
# Clock nets keep their wires, so that the tree's timing stays as built.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {2 * $site_width}]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbour_nets [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  if {![dict exists $row_cells [$box yMin]]} continue
  foreach entry [dict get $row_cells [$box yMin]] {
    lassign $entry x_min x_max other
    if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set neighbour_nets [$net getName] 1
    }
  }
}
set neighbours 0
foreach name [dict keys $neighbour_nets] {
  if {$name in $touched} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr neighbours
}
puts "rev1_eco: $neighbours nets of neighbouring cells routed again"

global_route -end_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
    error "rev1_eco: $name has no route guide"
  }
}

# Non-default rules come off the untouched nets for the route, as in
# the release 1.1 ECO route: read back from the database, the tree's
# double spacing shows markers at its buffers' pins.
set rules {}
set rerouted [dict create]
foreach name [concat $touched [dict keys $neighbour_nets]] { dict set rerouted $name 1 }
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $rerouted [$net getName]]} {
    lappend rules [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

# Where a pin still has no access point, its net's wires come off too
# and the route starts again, three times at most
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build/logs/rev1_route_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set text [utl::redirectStringEnd]
  puts $text
  if {!$failed} break
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "rev1_eco: detailed route failed ($message)"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} { error "rev1_eco: no instance for pin $pin_name" }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "rev1_eco: $pin_name had no access point, net [$net getName] routed again"
}

foreach pair $rules {
  [lindex $pair 0] setNonDefaultRule [lindex $pair 1]
}

check_antennas
if {![design_is_routed]} { error "unrouted nets remain" }

set drc_count 0
if {[file exists $build/logs/rev1_route_drc.rpt]} {
  set fh [open $build/logs/rev1_route_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $fh]]
  close $fh
}
puts "rev1_eco: detailed route left $drc_count violations"

write_db $build/7_2_route.odb
if {$drc_count} { error "the revision 1 route left $drc_count violations" }
