# ------------------------------------------------------------------
# cfr_func.sdc : functional mode constraints, ps and fF
# ------------------------------------------------------------------

# ==================================================================
# Clock clk
# ==================================================================

create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty views are typical only, so their arcs get 10%
# instead of the 5% that the SS and FF cell views carry.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_128x64}]

# ==================================================================
# Test control
# ==================================================================

# Functional mode holds scan_en low, so shift paths and the clock
# gates' test enable drop out of the 813.8 ps check. The layout flow
# sets cfr_scan_free to 1 to leave scan_en toggling, so that hold
# repair also covers the shift paths.
if {![info exists ::cfr_scan_free] || !$::cfr_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# ==================================================================
# Ports
# ==================================================================

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream and configuration inputs, north control and scan inputs
set_input_delay  {*}$outside -max 330 $inputs
set_input_delay  {*}$outside -min 0   $inputs

# East stream and response outputs, north scan outputs
set_output_delay {*}$outside -max 370 $outputs
set_output_delay {*}$outside -min 0   $outputs
