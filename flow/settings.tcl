# ------------------------------------------------------------------
# settings.tcl : cfr layout settings by stage
# ------------------------------------------------------------------

# ==================================================================
# Common
# ==================================================================

set threads            8
# Detailed routing runs alone on the machine, at a fixed count of its own
set route_threads      12
set site               asap7sc7p5t
# Synthesis keeps scan flops and clock gates out (Makefile DONT_USE).
# After the scan swap they may be sized like any other cell.
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set min_routing_layer  M2
set max_routing_layer  M7

# ==================================================================
# Floorplan
# ==================================================================

# Core frozen with the RTL (specification, section 5.7): 3478 sites
# of 0.054 um by 492 rows of 0.27 um, from 54% utilization of the
# first synthesis at 1.4 : 1. The die adds the margin on each side.
set frozen_core_width  187.812
set frozen_core_height 132.84

# Die margin of 4 rows (1.08 um = 4 x 0.27 = 20 x 0.054) on every
# side, for the pin shapes and their first via
set core_margin        1.08

# Rows cut around each SRAM, and the SRAM grid halo
set macro_halo         2.0

# Clock gap at the north (and south) centre between the window
# SRAMs, for clk and the root buffer: 8 um less two halos leaves
# 4 um of rows
set centre_gap         8.0

# Histogram SRAM east edge to core east edge (at least 15 um)
set histogram_margin   18.0

# ==================================================================
# Pins
# ==================================================================

set side_slots         87
set side_layers        {M4 M6}
set north_layer        M5
set pin_length         0.5

# ==================================================================
# Power grid
# ==================================================================

# M7 period 9.6 um = 150 tracks of 0.064 um: a VDD and a VSS group
# of straps and a free band of 50 tracks (3.2 um), one third
set m7_period          9.6
set m7_band            3.2
set m7_strap_width     0.544
# Strap centres of each net, in tracks from track 75 (VDD) or 125 (VSS)
set m7_strap_tracks    {-19 -6 6 19}

# SRAM grids (see pdn.tcl)
set sram_m5_pitch      0.6
set window_m6_pitch    0.768
set histogram_m6_pitch 1.536

# ==================================================================
# Placement
# ==================================================================

set place_density      0.62
set max_fanout         24
set scan_chains        16

# Repair margins past the limits (slew in %, slack in ps), from the
# gap between global-route parasitics and extraction in run 5
set slew_margin        12
set setup_margin       20
set hold_margin        10
