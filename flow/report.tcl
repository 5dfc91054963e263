# ------------------------------------------------------------------
# report.tcl : extraction, timing excerpts, clock insertion and skew
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_report.tcl
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# Extraction with the platform's rules, one SPEF for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef

# ==================================================================
# Clock insertion delay and skew at SS
# ==================================================================

set fh [open $reports/clock.rpt w]
utl::redirectStringBegin
set clock_ok [clock_report ss 350 80]
report_clock_skew -setup -corner ss
set text [utl::redirectStringEnd]
puts $fh $text
close $fh
puts $text

# ==================================================================
# Worst paths by mode
# ==================================================================

proc excerpt {file args} {
  utl::redirectStringBegin
  report_checks {*}$args -digits 1 -fields {slew cap fanout} -format full_clock_expanded
  set text [utl::redirectStringEnd]
  set fh [open $file w]
  puts $fh $text
  close $fh
}

# Functional mode: scan_en held low
set_case_analysis 0 [get_ports scan_en]
excerpt $reports/func_setup_ss.rpt -path_delay max -corner ss
excerpt $reports/func_hold_ff.rpt  -path_delay min -corner ff
excerpt $reports/func_hold_ss.rpt  -path_delay min -corner ss
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
unset_case_analysis [get_ports scan_en]

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A miss is judged by make signoff, from clock.rpt
puts "clock limits met: $clock_ok"
