# ------------------------------------------------------------------
# model_arcs.tcl : port arcs of the Liberty view from flat timing
# ------------------------------------------------------------------

# Sourced by views.tcl in the session of one corner, after
# write_timing_model has written $raw. The view keeps the pins,
# capacitances and clock tree arcs of that file and takes its setup,
# hold and clock-to-output arcs from the flat netlist measured here.

# ==================================================================
# Axes
# ==================================================================

# Input slews of the platform's constraint tables (ps) and output
# loads of its buffer tables (fF)
set slews {5 10 20 40 80 160 320}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

set inputs  [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]

# ==================================================================
# Setup and hold arcs, derates included
# ==================================================================

# A timing tool derates delay arcs but not check arcs, so these
# carry the derates of the SDC. Each value is the margin of the worst
# register behind the port, from the clk pin: data delay less capture
# clock delay plus the library check for setup, the reverse for hold.
# It follows from the port's slack S and arrival A as T - U - A - S
# for setup and A - U - S for hold.

# Period less setup uncertainty (T - U) and hold uncertainty (U), from
# one path each. find_timing_paths takes 0.2 s a port, so the ports
# themselves are read by their slack.
foreach delay {max min} {
  set end [lindex [find_timing_paths -from [get_ports $inputs] -path_delay $delay] 0]
  if {$end eq ""} { error "model_arcs: no input reaches a register" }
  set offset [expr {[$end data_required_time] - [$end target_clk_delay]}]
  set frame($delay) [sta::time_sta_ui [expr {$delay eq "max" ? $offset + [$end margin] : $offset - [$end margin]}]]
}

set constraint {}
foreach slew $slews {
  set_input_transition $slew [get_ports $inputs]
  foreach port $inputs {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    foreach rf {rise fall} {
      foreach delay {max min} {
        set slack [get_property [get_ports $port] slack_${delay}_$rf]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex $rf $delay] arrival]]
        set margin [expr {$delay eq "max" ? $frame($delay) - $arrival - $slack : $arrival - $frame($delay) - $slack}]
        dict lappend constraint $port,$delay,$rf [format %.5f $margin]
      }
    }
  }
}
set_input_transition 0 [get_ports $inputs]

# ==================================================================
# Clock-to-output arcs, without derates
# ==================================================================

# The chip derates these arcs with its own OCV. write_timing_model
# gives one table from the late analysis, but the early analysis of
# the flat macro is faster (smaller pin capacitance and slews), so
# each output gets a late and an early arc. A timing tool takes the
# larger of parallel arcs for setup and the smaller for hold. The two
# carry the modes late and early of the cell's mode group analysis,
# because OpenSTA keeps only the first of two arcs that are otherwise
# equal. The chip must select neither mode.
unset_timing_derate
set delay {}
set transition {}
foreach load $loads {
  set_load $load [get_ports $outputs]

  # set_load is timed only with the SPEF read after it
  if {$parasitics eq "spef"} {
    read_spef $build/6_final.spef
  }
  sta::delays_invalid
  sta::find_timing 1

  foreach port $outputs {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    foreach rf {rise fall} {
      foreach bound {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $bound]
        if {$path eq "NULL"} continue
        dict lappend delay $port,$bound,$rf [format %.5f [sta::time_sta_ui [$path arrival]]]
        dict lappend transition $port,$bound,$rf [format %.5f [sta::time_sta_ui [$vertex slew $rf $bound]]]
      }
    }
  }
}

# ==================================================================
# Liberty view
# ==================================================================

proc model_table {indent name template index values} {
  set text [list "$indent$name\($template\) \{"]
  lappend text "$indent  index_1(\"[join $index {, }]\");"
  lappend text "$indent  values(\"[join $values {,}]\");"
  lappend text "$indent\}"
  return $text
}

proc model_values {table key count} {
  if {![dict exists $table $key] || [llength [dict get $table $key]] != $count} {
    error "model_arcs: no complete table for $key"
  }
  return [dict get $table $key]
}

set fh [open $raw]
set lines [split [string trimright [read $fh]] \n]
close $fh

set text {}
set group {}
set pin ""
set templated 0
set moded 0
set written {}
foreach line $lines {

  # Timing group, collected to its closing brace
  if {[llength $group] || [regexp {^\s*timing\(\)\s*\{} $line]} {
    lappend group $line
    if {[regexp -all {\{} [join $group]] > [regexp -all {\}} [join $group]]} continue
    if {![regexp {timing_type\s*:\s*(\w+)} [join $group] -> type]} {
      error "model_arcs: timing group of $pin without a type"
    }
    regexp {^(\s*)} [lindex $group 0] -> indent
    set group [lmap entry $group { string trimright $entry }]

    switch $type {
      min_clock_tree_path - max_clock_tree_path {
        lappend text {*}$group
      }
      setup_rising - hold_rising {
        set bound [expr {$type eq "setup_rising" ? "max" : "min"}]
        lappend text "${indent}timing() \{" "$indent  related_pin : \"clk\";" "$indent  timing_type : $type;"
        foreach rf {rise fall} {
          set values [model_values $constraint $pin,$bound,$rf [llength $slews]]
          lappend text {*}[model_table "$indent  " ${rf}_constraint constraint_slew $slews $values]
        }
        lappend text "$indent\}"
        dict set written $pin,$bound 1
      }
      rising_edge {
        set index [lmap load $loads { format %.5f [expr {$load + $capacitance($pin)}] }]
        foreach bound {max min} label {late early} {
          lappend text "${indent}timing() \{" "$indent  related_pin : \"clk\";" \
            "$indent  timing_type : rising_edge;" "$indent  mode(analysis, $label);"
          foreach rf {rise fall} {
            set values [model_values $delay $pin,$bound,$rf [llength $loads]]
            lappend text {*}[model_table "$indent  " cell_$rf template_1 $index $values]
            set values [model_values $transition $pin,$bound,$rf [llength $loads]]
            lappend text {*}[model_table "$indent  " ${rf}_transition template_1 $index $values]
          }
          lappend text "$indent\}"
        }
        dict set written $pin,out 1
      }
      default {
        error "model_arcs: $pin has a $type arc, which this script does not rebuild"
      }
    }
    set group {}
    continue
  }

  # Constraint template ahead of the bus types
  if {!$templated && [regexp {^\s*(type|cell)\s*\(} $line]} {
    lappend text "  lu_table_template(constraint_slew) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join $slews {, }]\");" "  \}"
    set templated 1
  }

  # Mode group of the output arcs, first in the cell
  if {[regexp {^(\s*)is_macro_cell\s*:} $line -> indent]} {
    lappend text $line "${indent}mode_definition(analysis) \{" \
      "$indent  mode_value(late) \{ \}" "$indent  mode_value(early) \{ \}" "$indent\}"
    set moded 1
    continue
  }

  if {[regexp {^\s*bus\(} $line]} { set pin "" }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} {
    set capacitance($pin) $value
  }
  lappend text $line
}
if {[llength $group]} { error "model_arcs: $raw ends inside a timing group" }
if {!$moded} { error "model_arcs: $raw has no is_macro_cell line for the mode group" }

# Every measured arc must have found its place in the view
foreach key [dict keys $constraint] {
  lassign [split $key ,] port bound
  if {![dict exists $written $port,$bound]} { error "model_arcs: $port has a $bound check that $raw lacks" }
}
foreach key [dict keys $delay] {
  lassign [split $key ,] port
  if {![dict exists $written $port,out]} { error "model_arcs: $port has a clock-to-output path that $raw lacks" }
}

set fh [open $views/cfr_$view.lib w]
puts $fh [join $text \n]
close $fh
puts "views: [dict size $written] arcs of the $view view rebuilt from flat timing"
