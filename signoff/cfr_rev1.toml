# ------------------------------------------------------------------
# cfr_rev1.toml : sign-off configuration of revision 1
# ------------------------------------------------------------------

include = "signoff/cfr.limits.toml"
design  = "design_rev1.json"

# Revision 1 is release 1.1's final layout with the read-and-clear
# gates added (flow/rev1_eco.tcl). files.synth is revision 1's own
# synthesis, so that equiv proves the added gates.
[files]
synth = "build/rev1/flow/1_synth.v"
odb   = "build/rev1/flow/6_final.odb"
gds   = "build/rev1/flow/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfr_shift.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# ------------------------------------------------------------------
# Frozen layout of release 1.1
# ------------------------------------------------------------------

# The fillers and decaps of release 1.1 are placed again by the same
# command, whose names follow row and site. The check does not count
# them, so nothing is excepted.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ------------------------------------------------------------------
# Goals of revision 1
# ------------------------------------------------------------------

# No start cell moves, about 1% of the 106,516 routed cells is added,
# and the latency stays at 53 clocks
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "latency_clocks"
value  = "bench_max_latency_clocks"
min    = 53
max    = 53

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The power grid is release 1.1's, with the same feed points.
[power]
macro_mw.fakeram7_64x28  = 2.0
macro_mw.fakeram7_128x64 = 5.0
# VDD: 80 M7 straps, 1040 points
sources.VDD = [
  ["M7", 3.600, 5.0], ["M7", 3.600, 15.0], ["M7", 3.600, 25.0], ["M7", 3.600, 35.0],
  ["M7", 3.600, 45.0], ["M7", 3.600, 55.0], ["M7", 3.600, 65.0], ["M7", 3.600, 75.0],
  ["M7", 3.600, 85.0], ["M7", 3.600, 95.0], ["M7", 3.600, 105.0], ["M7", 3.600, 115.0],
  ["M7", 3.600, 125.0], ["M7", 4.432, 5.0], ["M7", 4.432, 15.0], ["M7", 4.432, 25.0],
  ["M7", 4.432, 35.0], ["M7", 4.432, 45.0], ["M7", 4.432, 55.0], ["M7", 4.432, 65.0],
  ["M7", 4.432, 75.0], ["M7", 4.432, 85.0], ["M7", 4.432, 95.0], ["M7", 4.432, 105.0],
  ["M7", 4.432, 115.0], ["M7", 4.432, 125.0], ["M7", 5.200, 5.0], ["M7", 5.200, 15.0],
  ["M7", 5.200, 25.0], ["M7", 5.200, 35.0], ["M7", 5.200, 45.0], ["M7", 5.200, 55.0],
  ["M7", 5.200, 65.0], ["M7", 5.200, 75.0], ["M7", 5.200, 85.0], ["M7", 5.200, 95.0],
  ["M7", 5.200, 105.0], ["M7", 5.200, 115.0], ["M7", 5.200, 125.0], ["M7", 6.032, 5.0],
  ["M7", 6.032, 15.0], ["M7", 6.032, 25.0], ["M7", 6.032, 35.0], ["M7", 6.032, 45.0],
  ["M7", 6.032, 55.0], ["M7", 6.032, 65.0], ["M7", 6.032, 75.0], ["M7", 6.032, 85.0],
  ["M7", 6.032, 95.0], ["M7", 6.032, 105.0], ["M7", 6.032, 115.0], ["M7", 6.032, 125.0],
  ["M7", 13.200, 5.0], ["M7", 13.200, 15.0], ["M7", 13.200, 25.0], ["M7", 13.200, 35.0],
  ["M7", 13.200, 45.0], ["M7", 13.200, 55.0], ["M7", 13.200, 65.0], ["M7", 13.200, 75.0],
  ["M7", 13.200, 85.0], ["M7", 13.200, 95.0], ["M7", 13.200, 105.0], ["M7", 13.200, 115.0],
  ["M7", 13.200, 125.0], ["M7", 14.032, 5.0], ["M7", 14.032, 15.0], ["M7", 14.032, 25.0],
  ["M7", 14.032, 35.0], ["M7", 14.032, 45.0], ["M7", 14.032, 55.0], ["M7", 14.032, 65.0],
  ["M7", 14.032, 75.0], ["M7", 14.032, 85.0], ["M7", 14.032, 95.0], ["M7", 14.032, 105.0],
  ["M7", 14.032, 115.0], ["M7", 14.032, 125.0], ["M7", 14.800, 5.0], ["M7", 14.800, 15.0],
  ["M7", 14.800, 25.0], ["M7", 14.800, 35.0], ["M7", 14.800, 45.0], ["M7", 14.800, 55.0],
  ["M7", 14.800, 65.0], ["M7", 14.800, 75.0], ["M7", 14.800, 85.0], ["M7", 14.800, 95.0],
  ["M7", 14.800, 105.0], ["M7", 14.800, 115.0], ["M7", 14.800, 125.0], ["M7", 15.632, 5.0],
  ["M7", 15.632, 15.0], ["M7", 15.632, 25.0], ["M7", 15.632, 35.0], ["M7", 15.632, 45.0],
  ["M7", 15.632, 55.0], ["M7", 15.632, 65.0], ["M7", 15.632, 75.0], ["M7", 15.632, 85.0],
  ["M7", 15.632, 95.0], ["M7", 15.632, 105.0], ["M7", 15.632, 115.0], ["M7", 15.632, 125.0],
  ["M7", 22.800, 5.0], ["M7", 22.800, 15.0], ["M7", 22.800, 25.0], ["M7", 22.800, 35.0],
  ["M7", 22.800, 45.0], ["M7", 22.800, 55.0], ["M7", 22.800, 65.0], ["M7", 22.800, 75.0],
  ["M7", 22.800, 85.0], ["M7", 22.800, 95.0], ["M7", 22.800, 105.0], ["M7", 22.800, 115.0],
  ["M7", 22.800, 125.0], ["M7", 23.632, 5.0], ["M7", 23.632, 15.0], ["M7", 23.632, 25.0],
  ["M7", 23.632, 35.0], ["M7", 23.632, 45.0], ["M7", 23.632, 55.0], ["M7", 23.632, 65.0],
  ["M7", 23.632, 75.0], ["M7", 23.632, 85.0], ["M7", 23.632, 95.0], ["M7", 23.632, 105.0],
  ["M7", 23.632, 115.0], ["M7", 23.632, 125.0], ["M7", 24.400, 5.0], ["M7", 24.400, 15.0],
  ["M7", 24.400, 25.0], ["M7", 24.400, 35.0], ["M7", 24.400, 45.0], ["M7", 24.400, 55.0],
  ["M7", 24.400, 65.0], ["M7", 24.400, 75.0], ["M7", 24.400, 85.0], ["M7", 24.400, 95.0],
  ["M7", 24.400, 105.0], ["M7", 24.400, 115.0], ["M7", 24.400, 125.0], ["M7", 25.232, 5.0],
  ["M7", 25.232, 15.0], ["M7", 25.232, 25.0], ["M7", 25.232, 35.0], ["M7", 25.232, 45.0],
  ["M7", 25.232, 55.0], ["M7", 25.232, 65.0], ["M7", 25.232, 75.0], ["M7", 25.232, 85.0],
  ["M7", 25.232, 95.0], ["M7", 25.232, 105.0], ["M7", 25.232, 115.0], ["M7", 25.232, 125.0],
  ["M7", 32.400, 5.0], ["M7", 32.400, 15.0], ["M7", 32.400, 25.0], ["M7", 32.400, 35.0],
  ["M7", 32.400, 45.0], ["M7", 32.400, 55.0], ["M7", 32.400, 65.0], ["M7", 32.400, 75.0],
  ["M7", 32.400, 85.0], ["M7", 32.400, 95.0], ["M7", 32.400, 105.0], ["M7", 32.400, 115.0],
  ["M7", 32.400, 125.0], ["M7", 33.232, 5.0], ["M7", 33.232, 15.0], ["M7", 33.232, 25.0],
  ["M7", 33.232, 35.0], ["M7", 33.232, 45.0], ["M7", 33.232, 55.0], ["M7", 33.232, 65.0],
  ["M7", 33.232, 75.0], ["M7", 33.232, 85.0], ["M7", 33.232, 95.0], ["M7", 33.232, 105.0],
  ["M7", 33.232, 115.0], ["M7", 33.232, 125.0], ["M7", 34.000, 5.0], ["M7", 34.000, 15.0],
  ["M7", 34.000, 25.0], ["M7", 34.000, 35.0], ["M7", 34.000, 45.0], ["M7", 34.000, 55.0],
  ["M7", 34.000, 65.0], ["M7", 34.000, 75.0], ["M7", 34.000, 85.0], ["M7", 34.000, 95.0],
  ["M7", 34.000, 105.0], ["M7", 34.000, 115.0], ["M7", 34.000, 125.0], ["M7", 34.832, 5.0],
  ["M7", 34.832, 15.0], ["M7", 34.832, 25.0], ["M7", 34.832, 35.0], ["M7", 34.832, 45.0],
  ["M7", 34.832, 55.0], ["M7", 34.832, 65.0], ["M7", 34.832, 75.0], ["M7", 34.832, 85.0],
  ["M7", 34.832, 95.0], ["M7", 34.832, 105.0], ["M7", 34.832, 115.0], ["M7", 34.832, 125.0],
  ["M7", 42.000, 5.0], ["M7", 42.000, 15.0], ["M7", 42.000, 25.0], ["M7", 42.000, 35.0],
  ["M7", 42.000, 45.0], ["M7", 42.000, 55.0], ["M7", 42.000, 65.0], ["M7", 42.000, 75.0],
  ["M7", 42.000, 85.0], ["M7", 42.000, 95.0], ["M7", 42.000, 105.0], ["M7", 42.000, 115.0],
  ["M7", 42.000, 125.0], ["M7", 42.832, 5.0], ["M7", 42.832, 15.0], ["M7", 42.832, 25.0],
  ["M7", 42.832, 35.0], ["M7", 42.832, 45.0], ["M7", 42.832, 55.0], ["M7", 42.832, 65.0],
  ["M7", 42.832, 75.0], ["M7", 42.832, 85.0], ["M7", 42.832, 95.0], ["M7", 42.832, 105.0],
  ["M7", 42.832, 115.0], ["M7", 42.832, 125.0], ["M7", 43.600, 5.0], ["M7", 43.600, 15.0],
  ["M7", 43.600, 25.0], ["M7", 43.600, 35.0], ["M7", 43.600, 45.0], ["M7", 43.600, 55.0],
  ["M7", 43.600, 65.0], ["M7", 43.600, 75.0], ["M7", 43.600, 85.0], ["M7", 43.600, 95.0],
  ["M7", 43.600, 105.0], ["M7", 43.600, 115.0], ["M7", 43.600, 125.0], ["M7", 44.432, 5.0],
  ["M7", 44.432, 15.0], ["M7", 44.432, 25.0], ["M7", 44.432, 35.0], ["M7", 44.432, 45.0],
  ["M7", 44.432, 55.0], ["M7", 44.432, 65.0], ["M7", 44.432, 75.0], ["M7", 44.432, 85.0],
  ["M7", 44.432, 95.0], ["M7", 44.432, 105.0], ["M7", 44.432, 115.0], ["M7", 44.432, 125.0],
  ["M7", 51.600, 5.0], ["M7", 51.600, 15.0], ["M7", 51.600, 25.0], ["M7", 51.600, 35.0],
  ["M7", 51.600, 45.0], ["M7", 51.600, 55.0], ["M7", 51.600, 65.0], ["M7", 51.600, 75.0],
  ["M7", 51.600, 85.0], ["M7", 51.600, 95.0], ["M7", 51.600, 105.0], ["M7", 51.600, 115.0],
  ["M7", 51.600, 125.0], ["M7", 52.432, 5.0], ["M7", 52.432, 15.0], ["M7", 52.432, 25.0],
  ["M7", 52.432, 35.0], ["M7", 52.432, 45.0], ["M7", 52.432, 55.0], ["M7", 52.432, 65.0],
  ["M7", 52.432, 75.0], ["M7", 52.432, 85.0], ["M7", 52.432, 95.0], ["M7", 52.432, 105.0],
  ["M7", 52.432, 115.0], ["M7", 52.432, 125.0], ["M7", 53.200, 5.0], ["M7", 53.200, 15.0],
  ["M7", 53.200, 25.0], ["M7", 53.200, 35.0], ["M7", 53.200, 45.0], ["M7", 53.200, 55.0],
  ["M7", 53.200, 65.0], ["M7", 53.200, 75.0], ["M7", 53.200, 85.0], ["M7", 53.200, 95.0],
  ["M7", 53.200, 105.0], ["M7", 53.200, 115.0], ["M7", 53.200, 125.0], ["M7", 54.032, 5.0],
  ["M7", 54.032, 15.0], ["M7", 54.032, 25.0], ["M7", 54.032, 35.0], ["M7", 54.032, 45.0],
  ["M7", 54.032, 55.0], ["M7", 54.032, 65.0], ["M7", 54.032, 75.0], ["M7", 54.032, 85.0],
  ["M7", 54.032, 95.0], ["M7", 54.032, 105.0], ["M7", 54.032, 115.0], ["M7", 54.032, 125.0],
  ["M7", 61.200, 5.0], ["M7", 61.200, 15.0], ["M7", 61.200, 25.0], ["M7", 61.200, 35.0],
  ["M7", 61.200, 45.0], ["M7", 61.200, 55.0], ["M7", 61.200, 65.0], ["M7", 61.200, 75.0],
  ["M7", 61.200, 85.0], ["M7", 61.200, 95.0], ["M7", 61.200, 105.0], ["M7", 61.200, 115.0],
  ["M7", 61.200, 125.0], ["M7", 62.032, 5.0], ["M7", 62.032, 15.0], ["M7", 62.032, 25.0],
  ["M7", 62.032, 35.0], ["M7", 62.032, 45.0], ["M7", 62.032, 55.0], ["M7", 62.032, 65.0],
  ["M7", 62.032, 75.0], ["M7", 62.032, 85.0], ["M7", 62.032, 95.0], ["M7", 62.032, 105.0],
  ["M7", 62.032, 115.0], ["M7", 62.032, 125.0], ["M7", 62.800, 5.0], ["M7", 62.800, 15.0],
  ["M7", 62.800, 25.0], ["M7", 62.800, 35.0], ["M7", 62.800, 45.0], ["M7", 62.800, 55.0],
  ["M7", 62.800, 65.0], ["M7", 62.800, 75.0], ["M7", 62.800, 85.0], ["M7", 62.800, 95.0],
  ["M7", 62.800, 105.0], ["M7", 62.800, 115.0], ["M7", 62.800, 125.0], ["M7", 63.632, 5.0],
  ["M7", 63.632, 15.0], ["M7", 63.632, 25.0], ["M7", 63.632, 35.0], ["M7", 63.632, 45.0],
  ["M7", 63.632, 55.0], ["M7", 63.632, 65.0], ["M7", 63.632, 75.0], ["M7", 63.632, 85.0],
  ["M7", 63.632, 95.0], ["M7", 63.632, 105.0], ["M7", 63.632, 115.0], ["M7", 63.632, 125.0],
  ["M7", 70.800, 5.0], ["M7", 70.800, 15.0], ["M7", 70.800, 25.0], ["M7", 70.800, 35.0],
  ["M7", 70.800, 45.0], ["M7", 70.800, 55.0], ["M7", 70.800, 65.0], ["M7", 70.800, 75.0],
  ["M7", 70.800, 85.0], ["M7", 70.800, 95.0], ["M7", 70.800, 105.0], ["M7", 70.800, 115.0],
  ["M7", 70.800, 125.0], ["M7", 71.632, 5.0], ["M7", 71.632, 15.0], ["M7", 71.632, 25.0],
  ["M7", 71.632, 35.0], ["M7", 71.632, 45.0], ["M7", 71.632, 55.0], ["M7", 71.632, 65.0],
  ["M7", 71.632, 75.0], ["M7", 71.632, 85.0], ["M7", 71.632, 95.0], ["M7", 71.632, 105.0],
  ["M7", 71.632, 115.0], ["M7", 71.632, 125.0], ["M7", 72.400, 5.0], ["M7", 72.400, 15.0],
  ["M7", 72.400, 25.0], ["M7", 72.400, 35.0], ["M7", 72.400, 45.0], ["M7", 72.400, 55.0],
  ["M7", 72.400, 65.0], ["M7", 72.400, 75.0], ["M7", 72.400, 85.0], ["M7", 72.400, 95.0],
  ["M7", 72.400, 105.0], ["M7", 72.400, 115.0], ["M7", 72.400, 125.0], ["M7", 73.232, 5.0],
  ["M7", 73.232, 15.0], ["M7", 73.232, 25.0], ["M7", 73.232, 35.0], ["M7", 73.232, 45.0],
  ["M7", 73.232, 55.0], ["M7", 73.232, 65.0], ["M7", 73.232, 75.0], ["M7", 73.232, 85.0],
  ["M7", 73.232, 95.0], ["M7", 73.232, 105.0], ["M7", 73.232, 115.0], ["M7", 73.232, 125.0],
  ["M7", 80.400, 5.0], ["M7", 80.400, 15.0], ["M7", 80.400, 25.0], ["M7", 80.400, 35.0],
  ["M7", 80.400, 45.0], ["M7", 80.400, 55.0], ["M7", 80.400, 65.0], ["M7", 80.400, 75.0],
  ["M7", 80.400, 85.0], ["M7", 80.400, 95.0], ["M7", 80.400, 105.0], ["M7", 80.400, 115.0],
  ["M7", 80.400, 125.0], ["M7", 81.232, 5.0], ["M7", 81.232, 15.0], ["M7", 81.232, 25.0],
  ["M7", 81.232, 35.0], ["M7", 81.232, 45.0], ["M7", 81.232, 55.0], ["M7", 81.232, 65.0],
  ["M7", 81.232, 75.0], ["M7", 81.232, 85.0], ["M7", 81.232, 95.0], ["M7", 81.232, 105.0],
  ["M7", 81.232, 115.0], ["M7", 81.232, 125.0], ["M7", 82.000, 5.0], ["M7", 82.000, 15.0],
  ["M7", 82.000, 25.0], ["M7", 82.000, 35.0], ["M7", 82.000, 45.0], ["M7", 82.000, 55.0],
  ["M7", 82.000, 65.0], ["M7", 82.000, 75.0], ["M7", 82.000, 85.0], ["M7", 82.000, 95.0],
  ["M7", 82.000, 105.0], ["M7", 82.000, 115.0], ["M7", 82.000, 125.0], ["M7", 82.832, 5.0],
  ["M7", 82.832, 15.0], ["M7", 82.832, 25.0], ["M7", 82.832, 35.0], ["M7", 82.832, 45.0],
  ["M7", 82.832, 55.0], ["M7", 82.832, 65.0], ["M7", 82.832, 75.0], ["M7", 82.832, 85.0],
  ["M7", 82.832, 95.0], ["M7", 82.832, 105.0], ["M7", 82.832, 115.0], ["M7", 82.832, 125.0],
  ["M7", 90.000, 5.0], ["M7", 90.000, 15.0], ["M7", 90.000, 25.0], ["M7", 90.000, 35.0],
  ["M7", 90.000, 45.0], ["M7", 90.000, 55.0], ["M7", 90.000, 65.0], ["M7", 90.000, 75.0],
  ["M7", 90.000, 85.0], ["M7", 90.000, 95.0], ["M7", 90.000, 105.0], ["M7", 90.000, 115.0],
  ["M7", 90.000, 125.0], ["M7", 90.832, 5.0], ["M7", 90.832, 15.0], ["M7", 90.832, 25.0],
  ["M7", 90.832, 35.0], ["M7", 90.832, 45.0], ["M7", 90.832, 55.0], ["M7", 90.832, 65.0],
  ["M7", 90.832, 75.0], ["M7", 90.832, 85.0], ["M7", 90.832, 95.0], ["M7", 90.832, 105.0],
  ["M7", 90.832, 115.0], ["M7", 90.832, 125.0], ["M7", 91.600, 5.0], ["M7", 91.600, 15.0],
  ["M7", 91.600, 25.0], ["M7", 91.600, 35.0], ["M7", 91.600, 45.0], ["M7", 91.600, 55.0],
  ["M7", 91.600, 65.0], ["M7", 91.600, 75.0], ["M7", 91.600, 85.0], ["M7", 91.600, 95.0],
  ["M7", 91.600, 105.0], ["M7", 91.600, 115.0], ["M7", 91.600, 125.0], ["M7", 92.432, 5.0],
  ["M7", 92.432, 15.0], ["M7", 92.432, 25.0], ["M7", 92.432, 35.0], ["M7", 92.432, 45.0],
  ["M7", 92.432, 55.0], ["M7", 92.432, 65.0], ["M7", 92.432, 75.0], ["M7", 92.432, 85.0],
  ["M7", 92.432, 95.0], ["M7", 92.432, 105.0], ["M7", 92.432, 115.0], ["M7", 92.432, 125.0],
  ["M7", 99.600, 5.0], ["M7", 99.600, 15.0], ["M7", 99.600, 25.0], ["M7", 99.600, 35.0],
  ["M7", 99.600, 45.0], ["M7", 99.600, 55.0], ["M7", 99.600, 65.0], ["M7", 99.600, 75.0],
  ["M7", 99.600, 85.0], ["M7", 99.600, 95.0], ["M7", 99.600, 105.0], ["M7", 99.600, 115.0],
  ["M7", 99.600, 125.0], ["M7", 100.432, 5.0], ["M7", 100.432, 15.0], ["M7", 100.432, 25.0],
  ["M7", 100.432, 35.0], ["M7", 100.432, 45.0], ["M7", 100.432, 55.0], ["M7", 100.432, 65.0],
  ["M7", 100.432, 75.0], ["M7", 100.432, 85.0], ["M7", 100.432, 95.0], ["M7", 100.432, 105.0],
  ["M7", 100.432, 115.0], ["M7", 100.432, 125.0], ["M7", 101.200, 5.0], ["M7", 101.200, 15.0],
  ["M7", 101.200, 25.0], ["M7", 101.200, 35.0], ["M7", 101.200, 45.0], ["M7", 101.200, 55.0],
  ["M7", 101.200, 65.0], ["M7", 101.200, 75.0], ["M7", 101.200, 85.0], ["M7", 101.200, 95.0],
  ["M7", 101.200, 105.0], ["M7", 101.200, 115.0], ["M7", 101.200, 125.0], ["M7", 102.032, 5.0],
  ["M7", 102.032, 15.0], ["M7", 102.032, 25.0], ["M7", 102.032, 35.0], ["M7", 102.032, 45.0],
  ["M7", 102.032, 55.0], ["M7", 102.032, 65.0], ["M7", 102.032, 75.0], ["M7", 102.032, 85.0],
  ["M7", 102.032, 95.0], ["M7", 102.032, 105.0], ["M7", 102.032, 115.0], ["M7", 102.032, 125.0],
  ["M7", 109.200, 5.0], ["M7", 109.200, 15.0], ["M7", 109.200, 25.0], ["M7", 109.200, 35.0],
  ["M7", 109.200, 45.0], ["M7", 109.200, 55.0], ["M7", 109.200, 65.0], ["M7", 109.200, 75.0],
  ["M7", 109.200, 85.0], ["M7", 109.200, 95.0], ["M7", 109.200, 105.0], ["M7", 109.200, 115.0],
  ["M7", 109.200, 125.0], ["M7", 110.032, 5.0], ["M7", 110.032, 15.0], ["M7", 110.032, 25.0],
  ["M7", 110.032, 35.0], ["M7", 110.032, 45.0], ["M7", 110.032, 55.0], ["M7", 110.032, 65.0],
  ["M7", 110.032, 75.0], ["M7", 110.032, 85.0], ["M7", 110.032, 95.0], ["M7", 110.032, 105.0],
  ["M7", 110.032, 115.0], ["M7", 110.032, 125.0], ["M7", 110.800, 5.0], ["M7", 110.800, 15.0],
  ["M7", 110.800, 25.0], ["M7", 110.800, 35.0], ["M7", 110.800, 45.0], ["M7", 110.800, 55.0],
  ["M7", 110.800, 65.0], ["M7", 110.800, 75.0], ["M7", 110.800, 85.0], ["M7", 110.800, 95.0],
  ["M7", 110.800, 105.0], ["M7", 110.800, 115.0], ["M7", 110.800, 125.0], ["M7", 111.632, 5.0],
  ["M7", 111.632, 15.0], ["M7", 111.632, 25.0], ["M7", 111.632, 35.0], ["M7", 111.632, 45.0],
  ["M7", 111.632, 55.0], ["M7", 111.632, 65.0], ["M7", 111.632, 75.0], ["M7", 111.632, 85.0],
  ["M7", 111.632, 95.0], ["M7", 111.632, 105.0], ["M7", 111.632, 115.0], ["M7", 111.632, 125.0],
  ["M7", 118.800, 5.0], ["M7", 118.800, 15.0], ["M7", 118.800, 25.0], ["M7", 118.800, 35.0],
  ["M7", 118.800, 45.0], ["M7", 118.800, 55.0], ["M7", 118.800, 65.0], ["M7", 118.800, 75.0],
  ["M7", 118.800, 85.0], ["M7", 118.800, 95.0], ["M7", 118.800, 105.0], ["M7", 118.800, 115.0],
  ["M7", 118.800, 125.0], ["M7", 119.632, 5.0], ["M7", 119.632, 15.0], ["M7", 119.632, 25.0],
  ["M7", 119.632, 35.0], ["M7", 119.632, 45.0], ["M7", 119.632, 55.0], ["M7", 119.632, 65.0],
  ["M7", 119.632, 75.0], ["M7", 119.632, 85.0], ["M7", 119.632, 95.0], ["M7", 119.632, 105.0],
  ["M7", 119.632, 115.0], ["M7", 119.632, 125.0], ["M7", 120.400, 5.0], ["M7", 120.400, 15.0],
  ["M7", 120.400, 25.0], ["M7", 120.400, 35.0], ["M7", 120.400, 45.0], ["M7", 120.400, 55.0],
  ["M7", 120.400, 65.0], ["M7", 120.400, 75.0], ["M7", 120.400, 85.0], ["M7", 120.400, 95.0],
  ["M7", 120.400, 105.0], ["M7", 120.400, 115.0], ["M7", 120.400, 125.0], ["M7", 121.232, 5.0],
  ["M7", 121.232, 15.0], ["M7", 121.232, 25.0], ["M7", 121.232, 35.0], ["M7", 121.232, 45.0],
  ["M7", 121.232, 55.0], ["M7", 121.232, 65.0], ["M7", 121.232, 75.0], ["M7", 121.232, 85.0],
  ["M7", 121.232, 95.0], ["M7", 121.232, 105.0], ["M7", 121.232, 115.0], ["M7", 121.232, 125.0],
  ["M7", 128.400, 5.0], ["M7", 128.400, 15.0], ["M7", 128.400, 25.0], ["M7", 128.400, 35.0],
  ["M7", 128.400, 45.0], ["M7", 128.400, 55.0], ["M7", 128.400, 65.0], ["M7", 128.400, 75.0],
  ["M7", 128.400, 85.0], ["M7", 128.400, 95.0], ["M7", 128.400, 105.0], ["M7", 128.400, 115.0],
  ["M7", 128.400, 125.0], ["M7", 129.232, 5.0], ["M7", 129.232, 15.0], ["M7", 129.232, 25.0],
  ["M7", 129.232, 35.0], ["M7", 129.232, 45.0], ["M7", 129.232, 55.0], ["M7", 129.232, 65.0],
  ["M7", 129.232, 75.0], ["M7", 129.232, 85.0], ["M7", 129.232, 95.0], ["M7", 129.232, 105.0],
  ["M7", 129.232, 115.0], ["M7", 129.232, 125.0], ["M7", 130.000, 5.0], ["M7", 130.000, 15.0],
  ["M7", 130.000, 25.0], ["M7", 130.000, 35.0], ["M7", 130.000, 45.0], ["M7", 130.000, 55.0],
  ["M7", 130.000, 65.0], ["M7", 130.000, 75.0], ["M7", 130.000, 85.0], ["M7", 130.000, 95.0],
  ["M7", 130.000, 105.0], ["M7", 130.000, 115.0], ["M7", 130.000, 125.0], ["M7", 130.832, 5.0],
  ["M7", 130.832, 15.0], ["M7", 130.832, 25.0], ["M7", 130.832, 35.0], ["M7", 130.832, 45.0],
  ["M7", 130.832, 55.0], ["M7", 130.832, 65.0], ["M7", 130.832, 75.0], ["M7", 130.832, 85.0],
  ["M7", 130.832, 95.0], ["M7", 130.832, 105.0], ["M7", 130.832, 115.0], ["M7", 130.832, 125.0],
  ["M7", 138.000, 5.0], ["M7", 138.000, 15.0], ["M7", 138.000, 25.0], ["M7", 138.000, 35.0],
  ["M7", 138.000, 45.0], ["M7", 138.000, 55.0], ["M7", 138.000, 65.0], ["M7", 138.000, 75.0],
  ["M7", 138.000, 85.0], ["M7", 138.000, 95.0], ["M7", 138.000, 105.0], ["M7", 138.000, 115.0],
  ["M7", 138.000, 125.0], ["M7", 138.832, 5.0], ["M7", 138.832, 15.0], ["M7", 138.832, 25.0],
  ["M7", 138.832, 35.0], ["M7", 138.832, 45.0], ["M7", 138.832, 55.0], ["M7", 138.832, 65.0],
  ["M7", 138.832, 75.0], ["M7", 138.832, 85.0], ["M7", 138.832, 95.0], ["M7", 138.832, 105.0],
  ["M7", 138.832, 115.0], ["M7", 138.832, 125.0], ["M7", 139.600, 5.0], ["M7", 139.600, 15.0],
  ["M7", 139.600, 25.0], ["M7", 139.600, 35.0], ["M7", 139.600, 45.0], ["M7", 139.600, 55.0],
  ["M7", 139.600, 65.0], ["M7", 139.600, 75.0], ["M7", 139.600, 85.0], ["M7", 139.600, 95.0],
  ["M7", 139.600, 105.0], ["M7", 139.600, 115.0], ["M7", 139.600, 125.0], ["M7", 140.432, 5.0],
  ["M7", 140.432, 15.0], ["M7", 140.432, 25.0], ["M7", 140.432, 35.0], ["M7", 140.432, 45.0],
  ["M7", 140.432, 55.0], ["M7", 140.432, 65.0], ["M7", 140.432, 75.0], ["M7", 140.432, 85.0],
  ["M7", 140.432, 95.0], ["M7", 140.432, 105.0], ["M7", 140.432, 115.0], ["M7", 140.432, 125.0],
  ["M7", 147.600, 5.0], ["M7", 147.600, 15.0], ["M7", 147.600, 25.0], ["M7", 147.600, 35.0],
  ["M7", 147.600, 45.0], ["M7", 147.600, 55.0], ["M7", 147.600, 65.0], ["M7", 147.600, 75.0],
  ["M7", 147.600, 85.0], ["M7", 147.600, 95.0], ["M7", 147.600, 105.0], ["M7", 147.600, 115.0],
  ["M7", 147.600, 125.0], ["M7", 148.432, 5.0], ["M7", 148.432, 15.0], ["M7", 148.432, 25.0],
  ["M7", 148.432, 35.0], ["M7", 148.432, 45.0], ["M7", 148.432, 55.0], ["M7", 148.432, 65.0],
  ["M7", 148.432, 75.0], ["M7", 148.432, 85.0], ["M7", 148.432, 95.0], ["M7", 148.432, 105.0],
  ["M7", 148.432, 115.0], ["M7", 148.432, 125.0], ["M7", 149.200, 5.0], ["M7", 149.200, 15.0],
  ["M7", 149.200, 25.0], ["M7", 149.200, 35.0], ["M7", 149.200, 45.0], ["M7", 149.200, 55.0],
  ["M7", 149.200, 65.0], ["M7", 149.200, 75.0], ["M7", 149.200, 85.0], ["M7", 149.200, 95.0],
  ["M7", 149.200, 105.0], ["M7", 149.200, 115.0], ["M7", 149.200, 125.0], ["M7", 150.032, 5.0],
  ["M7", 150.032, 15.0], ["M7", 150.032, 25.0], ["M7", 150.032, 35.0], ["M7", 150.032, 45.0],
  ["M7", 150.032, 55.0], ["M7", 150.032, 65.0], ["M7", 150.032, 75.0], ["M7", 150.032, 85.0],
  ["M7", 150.032, 95.0], ["M7", 150.032, 105.0], ["M7", 150.032, 115.0], ["M7", 150.032, 125.0],
  ["M7", 157.200, 5.0], ["M7", 157.200, 15.0], ["M7", 157.200, 25.0], ["M7", 157.200, 35.0],
  ["M7", 157.200, 45.0], ["M7", 157.200, 55.0], ["M7", 157.200, 65.0], ["M7", 157.200, 75.0],
  ["M7", 157.200, 85.0], ["M7", 157.200, 95.0], ["M7", 157.200, 105.0], ["M7", 157.200, 115.0],
  ["M7", 157.200, 125.0], ["M7", 158.032, 5.0], ["M7", 158.032, 15.0], ["M7", 158.032, 25.0],
  ["M7", 158.032, 35.0], ["M7", 158.032, 45.0], ["M7", 158.032, 55.0], ["M7", 158.032, 65.0],
  ["M7", 158.032, 75.0], ["M7", 158.032, 85.0], ["M7", 158.032, 95.0], ["M7", 158.032, 105.0],
  ["M7", 158.032, 115.0], ["M7", 158.032, 125.0], ["M7", 158.800, 5.0], ["M7", 158.800, 15.0],
  ["M7", 158.800, 25.0], ["M7", 158.800, 35.0], ["M7", 158.800, 45.0], ["M7", 158.800, 55.0],
  ["M7", 158.800, 65.0], ["M7", 158.800, 75.0], ["M7", 158.800, 85.0], ["M7", 158.800, 95.0],
  ["M7", 158.800, 105.0], ["M7", 158.800, 115.0], ["M7", 158.800, 125.0], ["M7", 159.632, 5.0],
  ["M7", 159.632, 15.0], ["M7", 159.632, 25.0], ["M7", 159.632, 35.0], ["M7", 159.632, 45.0],
  ["M7", 159.632, 55.0], ["M7", 159.632, 65.0], ["M7", 159.632, 75.0], ["M7", 159.632, 85.0],
  ["M7", 159.632, 95.0], ["M7", 159.632, 105.0], ["M7", 159.632, 115.0], ["M7", 159.632, 125.0],
  ["M7", 166.800, 5.0], ["M7", 166.800, 15.0], ["M7", 166.800, 25.0], ["M7", 166.800, 35.0],
  ["M7", 166.800, 45.0], ["M7", 166.800, 55.0], ["M7", 166.800, 65.0], ["M7", 166.800, 75.0],
  ["M7", 166.800, 85.0], ["M7", 166.800, 95.0], ["M7", 166.800, 105.0], ["M7", 166.800, 115.0],
  ["M7", 166.800, 125.0], ["M7", 167.632, 5.0], ["M7", 167.632, 15.0], ["M7", 167.632, 25.0],
  ["M7", 167.632, 35.0], ["M7", 167.632, 45.0], ["M7", 167.632, 55.0], ["M7", 167.632, 65.0],
  ["M7", 167.632, 75.0], ["M7", 167.632, 85.0], ["M7", 167.632, 95.0], ["M7", 167.632, 105.0],
  ["M7", 167.632, 115.0], ["M7", 167.632, 125.0], ["M7", 168.400, 5.0], ["M7", 168.400, 15.0],
  ["M7", 168.400, 25.0], ["M7", 168.400, 35.0], ["M7", 168.400, 45.0], ["M7", 168.400, 55.0],
  ["M7", 168.400, 65.0], ["M7", 168.400, 75.0], ["M7", 168.400, 85.0], ["M7", 168.400, 95.0],
  ["M7", 168.400, 105.0], ["M7", 168.400, 115.0], ["M7", 168.400, 125.0], ["M7", 169.232, 5.0],
  ["M7", 169.232, 15.0], ["M7", 169.232, 25.0], ["M7", 169.232, 35.0], ["M7", 169.232, 45.0],
  ["M7", 169.232, 55.0], ["M7", 169.232, 65.0], ["M7", 169.232, 75.0], ["M7", 169.232, 85.0],
  ["M7", 169.232, 95.0], ["M7", 169.232, 105.0], ["M7", 169.232, 115.0], ["M7", 169.232, 125.0],
  ["M7", 176.400, 5.0], ["M7", 176.400, 15.0], ["M7", 176.400, 25.0], ["M7", 176.400, 35.0],
  ["M7", 176.400, 45.0], ["M7", 176.400, 55.0], ["M7", 176.400, 65.0], ["M7", 176.400, 75.0],
  ["M7", 176.400, 85.0], ["M7", 176.400, 95.0], ["M7", 176.400, 105.0], ["M7", 176.400, 115.0],
  ["M7", 176.400, 125.0], ["M7", 177.232, 5.0], ["M7", 177.232, 15.0], ["M7", 177.232, 25.0],
  ["M7", 177.232, 35.0], ["M7", 177.232, 45.0], ["M7", 177.232, 55.0], ["M7", 177.232, 65.0],
  ["M7", 177.232, 75.0], ["M7", 177.232, 85.0], ["M7", 177.232, 95.0], ["M7", 177.232, 105.0],
  ["M7", 177.232, 115.0], ["M7", 177.232, 125.0], ["M7", 178.000, 5.0], ["M7", 178.000, 15.0],
  ["M7", 178.000, 25.0], ["M7", 178.000, 35.0], ["M7", 178.000, 45.0], ["M7", 178.000, 55.0],
  ["M7", 178.000, 65.0], ["M7", 178.000, 75.0], ["M7", 178.000, 85.0], ["M7", 178.000, 95.0],
  ["M7", 178.000, 105.0], ["M7", 178.000, 115.0], ["M7", 178.000, 125.0], ["M7", 178.832, 5.0],
  ["M7", 178.832, 15.0], ["M7", 178.832, 25.0], ["M7", 178.832, 35.0], ["M7", 178.832, 45.0],
  ["M7", 178.832, 55.0], ["M7", 178.832, 65.0], ["M7", 178.832, 75.0], ["M7", 178.832, 85.0],
  ["M7", 178.832, 95.0], ["M7", 178.832, 105.0], ["M7", 178.832, 115.0], ["M7", 178.832, 125.0],
  ["M7", 186.000, 5.0], ["M7", 186.000, 15.0], ["M7", 186.000, 25.0], ["M7", 186.000, 35.0],
  ["M7", 186.000, 45.0], ["M7", 186.000, 55.0], ["M7", 186.000, 65.0], ["M7", 186.000, 75.0],
  ["M7", 186.000, 85.0], ["M7", 186.000, 95.0], ["M7", 186.000, 105.0], ["M7", 186.000, 115.0],
  ["M7", 186.000, 125.0], ["M7", 186.832, 5.0], ["M7", 186.832, 15.0], ["M7", 186.832, 25.0],
  ["M7", 186.832, 35.0], ["M7", 186.832, 45.0], ["M7", 186.832, 55.0], ["M7", 186.832, 65.0],
  ["M7", 186.832, 75.0], ["M7", 186.832, 85.0], ["M7", 186.832, 95.0], ["M7", 186.832, 105.0],
  ["M7", 186.832, 115.0], ["M7", 186.832, 125.0], ["M7", 187.600, 5.0], ["M7", 187.600, 15.0],
  ["M7", 187.600, 25.0], ["M7", 187.600, 35.0], ["M7", 187.600, 45.0], ["M7", 187.600, 55.0],
  ["M7", 187.600, 65.0], ["M7", 187.600, 75.0], ["M7", 187.600, 85.0], ["M7", 187.600, 95.0],
  ["M7", 187.600, 105.0], ["M7", 187.600, 115.0], ["M7", 187.600, 125.0], ["M7", 188.432, 5.0],
  ["M7", 188.432, 15.0], ["M7", 188.432, 25.0], ["M7", 188.432, 35.0], ["M7", 188.432, 45.0],
  ["M7", 188.432, 55.0], ["M7", 188.432, 65.0], ["M7", 188.432, 75.0], ["M7", 188.432, 85.0],
  ["M7", 188.432, 95.0], ["M7", 188.432, 105.0], ["M7", 188.432, 115.0], ["M7", 188.432, 125.0],
]
# VSS: 76 M7 straps, 988 points
sources.VSS = [
  ["M7", 6.800, 10.0], ["M7", 6.800, 20.0], ["M7", 6.800, 30.0], ["M7", 6.800, 40.0],
  ["M7", 6.800, 50.0], ["M7", 6.800, 60.0], ["M7", 6.800, 70.0], ["M7", 6.800, 80.0],
  ["M7", 6.800, 90.0], ["M7", 6.800, 100.0], ["M7", 6.800, 110.0], ["M7", 6.800, 120.0],
  ["M7", 6.800, 130.0], ["M7", 7.632, 10.0], ["M7", 7.632, 20.0], ["M7", 7.632, 30.0],
  ["M7", 7.632, 40.0], ["M7", 7.632, 50.0], ["M7", 7.632, 60.0], ["M7", 7.632, 70.0],
  ["M7", 7.632, 80.0], ["M7", 7.632, 90.0], ["M7", 7.632, 100.0], ["M7", 7.632, 110.0],
  ["M7", 7.632, 120.0], ["M7", 7.632, 130.0], ["M7", 8.400, 10.0], ["M7", 8.400, 20.0],
  ["M7", 8.400, 30.0], ["M7", 8.400, 40.0], ["M7", 8.400, 50.0], ["M7", 8.400, 60.0],
  ["M7", 8.400, 70.0], ["M7", 8.400, 80.0], ["M7", 8.400, 90.0], ["M7", 8.400, 100.0],
  ["M7", 8.400, 110.0], ["M7", 8.400, 120.0], ["M7", 8.400, 130.0], ["M7", 9.232, 10.0],
  ["M7", 9.232, 20.0], ["M7", 9.232, 30.0], ["M7", 9.232, 40.0], ["M7", 9.232, 50.0],
  ["M7", 9.232, 60.0], ["M7", 9.232, 70.0], ["M7", 9.232, 80.0], ["M7", 9.232, 90.0],
  ["M7", 9.232, 100.0], ["M7", 9.232, 110.0], ["M7", 9.232, 120.0], ["M7", 9.232, 130.0],
  ["M7", 16.400, 10.0], ["M7", 16.400, 20.0], ["M7", 16.400, 30.0], ["M7", 16.400, 40.0],
  ["M7", 16.400, 50.0], ["M7", 16.400, 60.0], ["M7", 16.400, 70.0], ["M7", 16.400, 80.0],
  ["M7", 16.400, 90.0], ["M7", 16.400, 100.0], ["M7", 16.400, 110.0], ["M7", 16.400, 120.0],
  ["M7", 16.400, 130.0], ["M7", 17.232, 10.0], ["M7", 17.232, 20.0], ["M7", 17.232, 30.0],
  ["M7", 17.232, 40.0], ["M7", 17.232, 50.0], ["M7", 17.232, 60.0], ["M7", 17.232, 70.0],
  ["M7", 17.232, 80.0], ["M7", 17.232, 90.0], ["M7", 17.232, 100.0], ["M7", 17.232, 110.0],
  ["M7", 17.232, 120.0], ["M7", 17.232, 130.0], ["M7", 18.000, 10.0], ["M7", 18.000, 20.0],
  ["M7", 18.000, 30.0], ["M7", 18.000, 40.0], ["M7", 18.000, 50.0], ["M7", 18.000, 60.0],
  ["M7", 18.000, 70.0], ["M7", 18.000, 80.0], ["M7", 18.000, 90.0], ["M7", 18.000, 100.0],
  ["M7", 18.000, 110.0], ["M7", 18.000, 120.0], ["M7", 18.000, 130.0], ["M7", 18.832, 10.0],
  ["M7", 18.832, 20.0], ["M7", 18.832, 30.0], ["M7", 18.832, 40.0], ["M7", 18.832, 50.0],
  ["M7", 18.832, 60.0], ["M7", 18.832, 70.0], ["M7", 18.832, 80.0], ["M7", 18.832, 90.0],
  ["M7", 18.832, 100.0], ["M7", 18.832, 110.0], ["M7", 18.832, 120.0], ["M7", 18.832, 130.0],
  ["M7", 26.000, 10.0], ["M7", 26.000, 20.0], ["M7", 26.000, 30.0], ["M7", 26.000, 40.0],
  ["M7", 26.000, 50.0], ["M7", 26.000, 60.0], ["M7", 26.000, 70.0], ["M7", 26.000, 80.0],
  ["M7", 26.000, 90.0], ["M7", 26.000, 100.0], ["M7", 26.000, 110.0], ["M7", 26.000, 120.0],
  ["M7", 26.000, 130.0], ["M7", 26.832, 10.0], ["M7", 26.832, 20.0], ["M7", 26.832, 30.0],
  ["M7", 26.832, 40.0], ["M7", 26.832, 50.0], ["M7", 26.832, 60.0], ["M7", 26.832, 70.0],
  ["M7", 26.832, 80.0], ["M7", 26.832, 90.0], ["M7", 26.832, 100.0], ["M7", 26.832, 110.0],
  ["M7", 26.832, 120.0], ["M7", 26.832, 130.0], ["M7", 27.600, 10.0], ["M7", 27.600, 20.0],
  ["M7", 27.600, 30.0], ["M7", 27.600, 40.0], ["M7", 27.600, 50.0], ["M7", 27.600, 60.0],
  ["M7", 27.600, 70.0], ["M7", 27.600, 80.0], ["M7", 27.600, 90.0], ["M7", 27.600, 100.0],
  ["M7", 27.600, 110.0], ["M7", 27.600, 120.0], ["M7", 27.600, 130.0], ["M7", 28.432, 10.0],
  ["M7", 28.432, 20.0], ["M7", 28.432, 30.0], ["M7", 28.432, 40.0], ["M7", 28.432, 50.0],
  ["M7", 28.432, 60.0], ["M7", 28.432, 70.0], ["M7", 28.432, 80.0], ["M7", 28.432, 90.0],
  ["M7", 28.432, 100.0], ["M7", 28.432, 110.0], ["M7", 28.432, 120.0], ["M7", 28.432, 130.0],
  ["M7", 35.600, 10.0], ["M7", 35.600, 20.0], ["M7", 35.600, 30.0], ["M7", 35.600, 40.0],
  ["M7", 35.600, 50.0], ["M7", 35.600, 60.0], ["M7", 35.600, 70.0], ["M7", 35.600, 80.0],
  ["M7", 35.600, 90.0], ["M7", 35.600, 100.0], ["M7", 35.600, 110.0], ["M7", 35.600, 120.0],
  ["M7", 35.600, 130.0], ["M7", 36.432, 10.0], ["M7", 36.432, 20.0], ["M7", 36.432, 30.0],
  ["M7", 36.432, 40.0], ["M7", 36.432, 50.0], ["M7", 36.432, 60.0], ["M7", 36.432, 70.0],
  ["M7", 36.432, 80.0], ["M7", 36.432, 90.0], ["M7", 36.432, 100.0], ["M7", 36.432, 110.0],
  ["M7", 36.432, 120.0], ["M7", 36.432, 130.0], ["M7", 37.200, 10.0], ["M7", 37.200, 20.0],
  ["M7", 37.200, 30.0], ["M7", 37.200, 40.0], ["M7", 37.200, 50.0], ["M7", 37.200, 60.0],
  ["M7", 37.200, 70.0], ["M7", 37.200, 80.0], ["M7", 37.200, 90.0], ["M7", 37.200, 100.0],
  ["M7", 37.200, 110.0], ["M7", 37.200, 120.0], ["M7", 37.200, 130.0], ["M7", 38.032, 10.0],
  ["M7", 38.032, 20.0], ["M7", 38.032, 30.0], ["M7", 38.032, 40.0], ["M7", 38.032, 50.0],
  ["M7", 38.032, 60.0], ["M7", 38.032, 70.0], ["M7", 38.032, 80.0], ["M7", 38.032, 90.0],
  ["M7", 38.032, 100.0], ["M7", 38.032, 110.0], ["M7", 38.032, 120.0], ["M7", 38.032, 130.0],
  ["M7", 45.200, 10.0], ["M7", 45.200, 20.0], ["M7", 45.200, 30.0], ["M7", 45.200, 40.0],
  ["M7", 45.200, 50.0], ["M7", 45.200, 60.0], ["M7", 45.200, 70.0], ["M7", 45.200, 80.0],
  ["M7", 45.200, 90.0], ["M7", 45.200, 100.0], ["M7", 45.200, 110.0], ["M7", 45.200, 120.0],
  ["M7", 45.200, 130.0], ["M7", 46.032, 10.0], ["M7", 46.032, 20.0], ["M7", 46.032, 30.0],
  ["M7", 46.032, 40.0], ["M7", 46.032, 50.0], ["M7", 46.032, 60.0], ["M7", 46.032, 70.0],
  ["M7", 46.032, 80.0], ["M7", 46.032, 90.0], ["M7", 46.032, 100.0], ["M7", 46.032, 110.0],
  ["M7", 46.032, 120.0], ["M7", 46.032, 130.0], ["M7", 46.800, 10.0], ["M7", 46.800, 20.0],
  ["M7", 46.800, 30.0], ["M7", 46.800, 40.0], ["M7", 46.800, 50.0], ["M7", 46.800, 60.0],
  ["M7", 46.800, 70.0], ["M7", 46.800, 80.0], ["M7", 46.800, 90.0], ["M7", 46.800, 100.0],
  ["M7", 46.800, 110.0], ["M7", 46.800, 120.0], ["M7", 46.800, 130.0], ["M7", 47.632, 10.0],
  ["M7", 47.632, 20.0], ["M7", 47.632, 30.0], ["M7", 47.632, 40.0], ["M7", 47.632, 50.0],
  ["M7", 47.632, 60.0], ["M7", 47.632, 70.0], ["M7", 47.632, 80.0], ["M7", 47.632, 90.0],
  ["M7", 47.632, 100.0], ["M7", 47.632, 110.0], ["M7", 47.632, 120.0], ["M7", 47.632, 130.0],
  ["M7", 54.800, 10.0], ["M7", 54.800, 20.0], ["M7", 54.800, 30.0], ["M7", 54.800, 40.0],
  ["M7", 54.800, 50.0], ["M7", 54.800, 60.0], ["M7", 54.800, 70.0], ["M7", 54.800, 80.0],
  ["M7", 54.800, 90.0], ["M7", 54.800, 100.0], ["M7", 54.800, 110.0], ["M7", 54.800, 120.0],
  ["M7", 54.800, 130.0], ["M7", 55.632, 10.0], ["M7", 55.632, 20.0], ["M7", 55.632, 30.0],
  ["M7", 55.632, 40.0], ["M7", 55.632, 50.0], ["M7", 55.632, 60.0], ["M7", 55.632, 70.0],
  ["M7", 55.632, 80.0], ["M7", 55.632, 90.0], ["M7", 55.632, 100.0], ["M7", 55.632, 110.0],
  ["M7", 55.632, 120.0], ["M7", 55.632, 130.0], ["M7", 56.400, 10.0], ["M7", 56.400, 20.0],
  ["M7", 56.400, 30.0], ["M7", 56.400, 40.0], ["M7", 56.400, 50.0], ["M7", 56.400, 60.0],
  ["M7", 56.400, 70.0], ["M7", 56.400, 80.0], ["M7", 56.400, 90.0], ["M7", 56.400, 100.0],
  ["M7", 56.400, 110.0], ["M7", 56.400, 120.0], ["M7", 56.400, 130.0], ["M7", 57.232, 10.0],
  ["M7", 57.232, 20.0], ["M7", 57.232, 30.0], ["M7", 57.232, 40.0], ["M7", 57.232, 50.0],
  ["M7", 57.232, 60.0], ["M7", 57.232, 70.0], ["M7", 57.232, 80.0], ["M7", 57.232, 90.0],
  ["M7", 57.232, 100.0], ["M7", 57.232, 110.0], ["M7", 57.232, 120.0], ["M7", 57.232, 130.0],
  ["M7", 64.400, 10.0], ["M7", 64.400, 20.0], ["M7", 64.400, 30.0], ["M7", 64.400, 40.0],
  ["M7", 64.400, 50.0], ["M7", 64.400, 60.0], ["M7", 64.400, 70.0], ["M7", 64.400, 80.0],
  ["M7", 64.400, 90.0], ["M7", 64.400, 100.0], ["M7", 64.400, 110.0], ["M7", 64.400, 120.0],
  ["M7", 64.400, 130.0], ["M7", 65.232, 10.0], ["M7", 65.232, 20.0], ["M7", 65.232, 30.0],
  ["M7", 65.232, 40.0], ["M7", 65.232, 50.0], ["M7", 65.232, 60.0], ["M7", 65.232, 70.0],
  ["M7", 65.232, 80.0], ["M7", 65.232, 90.0], ["M7", 65.232, 100.0], ["M7", 65.232, 110.0],
  ["M7", 65.232, 120.0], ["M7", 65.232, 130.0], ["M7", 66.000, 10.0], ["M7", 66.000, 20.0],
  ["M7", 66.000, 30.0], ["M7", 66.000, 40.0], ["M7", 66.000, 50.0], ["M7", 66.000, 60.0],
  ["M7", 66.000, 70.0], ["M7", 66.000, 80.0], ["M7", 66.000, 90.0], ["M7", 66.000, 100.0],
  ["M7", 66.000, 110.0], ["M7", 66.000, 120.0], ["M7", 66.000, 130.0], ["M7", 66.832, 10.0],
  ["M7", 66.832, 20.0], ["M7", 66.832, 30.0], ["M7", 66.832, 40.0], ["M7", 66.832, 50.0],
  ["M7", 66.832, 60.0], ["M7", 66.832, 70.0], ["M7", 66.832, 80.0], ["M7", 66.832, 90.0],
  ["M7", 66.832, 100.0], ["M7", 66.832, 110.0], ["M7", 66.832, 120.0], ["M7", 66.832, 130.0],
  ["M7", 74.000, 10.0], ["M7", 74.000, 20.0], ["M7", 74.000, 30.0], ["M7", 74.000, 40.0],
  ["M7", 74.000, 50.0], ["M7", 74.000, 60.0], ["M7", 74.000, 70.0], ["M7", 74.000, 80.0],
  ["M7", 74.000, 90.0], ["M7", 74.000, 100.0], ["M7", 74.000, 110.0], ["M7", 74.000, 120.0],
  ["M7", 74.000, 130.0], ["M7", 74.832, 10.0], ["M7", 74.832, 20.0], ["M7", 74.832, 30.0],
  ["M7", 74.832, 40.0], ["M7", 74.832, 50.0], ["M7", 74.832, 60.0], ["M7", 74.832, 70.0],
  ["M7", 74.832, 80.0], ["M7", 74.832, 90.0], ["M7", 74.832, 100.0], ["M7", 74.832, 110.0],
  ["M7", 74.832, 120.0], ["M7", 74.832, 130.0], ["M7", 75.600, 10.0], ["M7", 75.600, 20.0],
  ["M7", 75.600, 30.0], ["M7", 75.600, 40.0], ["M7", 75.600, 50.0], ["M7", 75.600, 60.0],
  ["M7", 75.600, 70.0], ["M7", 75.600, 80.0], ["M7", 75.600, 90.0], ["M7", 75.600, 100.0],
  ["M7", 75.600, 110.0], ["M7", 75.600, 120.0], ["M7", 75.600, 130.0], ["M7", 76.432, 10.0],
  ["M7", 76.432, 20.0], ["M7", 76.432, 30.0], ["M7", 76.432, 40.0], ["M7", 76.432, 50.0],
  ["M7", 76.432, 60.0], ["M7", 76.432, 70.0], ["M7", 76.432, 80.0], ["M7", 76.432, 90.0],
  ["M7", 76.432, 100.0], ["M7", 76.432, 110.0], ["M7", 76.432, 120.0], ["M7", 76.432, 130.0],
  ["M7", 83.600, 10.0], ["M7", 83.600, 20.0], ["M7", 83.600, 30.0], ["M7", 83.600, 40.0],
  ["M7", 83.600, 50.0], ["M7", 83.600, 60.0], ["M7", 83.600, 70.0], ["M7", 83.600, 80.0],
  ["M7", 83.600, 90.0], ["M7", 83.600, 100.0], ["M7", 83.600, 110.0], ["M7", 83.600, 120.0],
  ["M7", 83.600, 130.0], ["M7", 84.432, 10.0], ["M7", 84.432, 20.0], ["M7", 84.432, 30.0],
  ["M7", 84.432, 40.0], ["M7", 84.432, 50.0], ["M7", 84.432, 60.0], ["M7", 84.432, 70.0],
  ["M7", 84.432, 80.0], ["M7", 84.432, 90.0], ["M7", 84.432, 100.0], ["M7", 84.432, 110.0],
  ["M7", 84.432, 120.0], ["M7", 84.432, 130.0], ["M7", 85.200, 10.0], ["M7", 85.200, 20.0],
  ["M7", 85.200, 30.0], ["M7", 85.200, 40.0], ["M7", 85.200, 50.0], ["M7", 85.200, 60.0],
  ["M7", 85.200, 70.0], ["M7", 85.200, 80.0], ["M7", 85.200, 90.0], ["M7", 85.200, 100.0],
  ["M7", 85.200, 110.0], ["M7", 85.200, 120.0], ["M7", 85.200, 130.0], ["M7", 86.032, 10.0],
  ["M7", 86.032, 20.0], ["M7", 86.032, 30.0], ["M7", 86.032, 40.0], ["M7", 86.032, 50.0],
  ["M7", 86.032, 60.0], ["M7", 86.032, 70.0], ["M7", 86.032, 80.0], ["M7", 86.032, 90.0],
  ["M7", 86.032, 100.0], ["M7", 86.032, 110.0], ["M7", 86.032, 120.0], ["M7", 86.032, 130.0],
  ["M7", 93.200, 10.0], ["M7", 93.200, 20.0], ["M7", 93.200, 30.0], ["M7", 93.200, 40.0],
  ["M7", 93.200, 50.0], ["M7", 93.200, 60.0], ["M7", 93.200, 70.0], ["M7", 93.200, 80.0],
  ["M7", 93.200, 90.0], ["M7", 93.200, 100.0], ["M7", 93.200, 110.0], ["M7", 93.200, 120.0],
  ["M7", 93.200, 130.0], ["M7", 94.032, 10.0], ["M7", 94.032, 20.0], ["M7", 94.032, 30.0],
  ["M7", 94.032, 40.0], ["M7", 94.032, 50.0], ["M7", 94.032, 60.0], ["M7", 94.032, 70.0],
  ["M7", 94.032, 80.0], ["M7", 94.032, 90.0], ["M7", 94.032, 100.0], ["M7", 94.032, 110.0],
  ["M7", 94.032, 120.0], ["M7", 94.032, 130.0], ["M7", 94.800, 10.0], ["M7", 94.800, 20.0],
  ["M7", 94.800, 30.0], ["M7", 94.800, 40.0], ["M7", 94.800, 50.0], ["M7", 94.800, 60.0],
  ["M7", 94.800, 70.0], ["M7", 94.800, 80.0], ["M7", 94.800, 90.0], ["M7", 94.800, 100.0],
  ["M7", 94.800, 110.0], ["M7", 94.800, 120.0], ["M7", 94.800, 130.0], ["M7", 95.632, 10.0],
  ["M7", 95.632, 20.0], ["M7", 95.632, 30.0], ["M7", 95.632, 40.0], ["M7", 95.632, 50.0],
  ["M7", 95.632, 60.0], ["M7", 95.632, 70.0], ["M7", 95.632, 80.0], ["M7", 95.632, 90.0],
  ["M7", 95.632, 100.0], ["M7", 95.632, 110.0], ["M7", 95.632, 120.0], ["M7", 95.632, 130.0],
  ["M7", 102.800, 10.0], ["M7", 102.800, 20.0], ["M7", 102.800, 30.0], ["M7", 102.800, 40.0],
  ["M7", 102.800, 50.0], ["M7", 102.800, 60.0], ["M7", 102.800, 70.0], ["M7", 102.800, 80.0],
  ["M7", 102.800, 90.0], ["M7", 102.800, 100.0], ["M7", 102.800, 110.0], ["M7", 102.800, 120.0],
  ["M7", 102.800, 130.0], ["M7", 103.632, 10.0], ["M7", 103.632, 20.0], ["M7", 103.632, 30.0],
  ["M7", 103.632, 40.0], ["M7", 103.632, 50.0], ["M7", 103.632, 60.0], ["M7", 103.632, 70.0],
  ["M7", 103.632, 80.0], ["M7", 103.632, 90.0], ["M7", 103.632, 100.0], ["M7", 103.632, 110.0],
  ["M7", 103.632, 120.0], ["M7", 103.632, 130.0], ["M7", 104.400, 10.0], ["M7", 104.400, 20.0],
  ["M7", 104.400, 30.0], ["M7", 104.400, 40.0], ["M7", 104.400, 50.0], ["M7", 104.400, 60.0],
  ["M7", 104.400, 70.0], ["M7", 104.400, 80.0], ["M7", 104.400, 90.0], ["M7", 104.400, 100.0],
  ["M7", 104.400, 110.0], ["M7", 104.400, 120.0], ["M7", 104.400, 130.0], ["M7", 105.232, 10.0],
  ["M7", 105.232, 20.0], ["M7", 105.232, 30.0], ["M7", 105.232, 40.0], ["M7", 105.232, 50.0],
  ["M7", 105.232, 60.0], ["M7", 105.232, 70.0], ["M7", 105.232, 80.0], ["M7", 105.232, 90.0],
  ["M7", 105.232, 100.0], ["M7", 105.232, 110.0], ["M7", 105.232, 120.0], ["M7", 105.232, 130.0],
  ["M7", 112.400, 10.0], ["M7", 112.400, 20.0], ["M7", 112.400, 30.0], ["M7", 112.400, 40.0],
  ["M7", 112.400, 50.0], ["M7", 112.400, 60.0], ["M7", 112.400, 70.0], ["M7", 112.400, 80.0],
  ["M7", 112.400, 90.0], ["M7", 112.400, 100.0], ["M7", 112.400, 110.0], ["M7", 112.400, 120.0],
  ["M7", 112.400, 130.0], ["M7", 113.232, 10.0], ["M7", 113.232, 20.0], ["M7", 113.232, 30.0],
  ["M7", 113.232, 40.0], ["M7", 113.232, 50.0], ["M7", 113.232, 60.0], ["M7", 113.232, 70.0],
  ["M7", 113.232, 80.0], ["M7", 113.232, 90.0], ["M7", 113.232, 100.0], ["M7", 113.232, 110.0],
  ["M7", 113.232, 120.0], ["M7", 113.232, 130.0], ["M7", 114.000, 10.0], ["M7", 114.000, 20.0],
  ["M7", 114.000, 30.0], ["M7", 114.000, 40.0], ["M7", 114.000, 50.0], ["M7", 114.000, 60.0],
  ["M7", 114.000, 70.0], ["M7", 114.000, 80.0], ["M7", 114.000, 90.0], ["M7", 114.000, 100.0],
  ["M7", 114.000, 110.0], ["M7", 114.000, 120.0], ["M7", 114.000, 130.0], ["M7", 114.832, 10.0],
  ["M7", 114.832, 20.0], ["M7", 114.832, 30.0], ["M7", 114.832, 40.0], ["M7", 114.832, 50.0],
  ["M7", 114.832, 60.0], ["M7", 114.832, 70.0], ["M7", 114.832, 80.0], ["M7", 114.832, 90.0],
  ["M7", 114.832, 100.0], ["M7", 114.832, 110.0], ["M7", 114.832, 120.0], ["M7", 114.832, 130.0],
  ["M7", 122.000, 10.0], ["M7", 122.000, 20.0], ["M7", 122.000, 30.0], ["M7", 122.000, 40.0],
  ["M7", 122.000, 50.0], ["M7", 122.000, 60.0], ["M7", 122.000, 70.0], ["M7", 122.000, 80.0],
  ["M7", 122.000, 90.0], ["M7", 122.000, 100.0], ["M7", 122.000, 110.0], ["M7", 122.000, 120.0],
  ["M7", 122.000, 130.0], ["M7", 122.832, 10.0], ["M7", 122.832, 20.0], ["M7", 122.832, 30.0],
  ["M7", 122.832, 40.0], ["M7", 122.832, 50.0], ["M7", 122.832, 60.0], ["M7", 122.832, 70.0],
  ["M7", 122.832, 80.0], ["M7", 122.832, 90.0], ["M7", 122.832, 100.0], ["M7", 122.832, 110.0],
  ["M7", 122.832, 120.0], ["M7", 122.832, 130.0], ["M7", 123.600, 10.0], ["M7", 123.600, 20.0],
  ["M7", 123.600, 30.0], ["M7", 123.600, 40.0], ["M7", 123.600, 50.0], ["M7", 123.600, 60.0],
  ["M7", 123.600, 70.0], ["M7", 123.600, 80.0], ["M7", 123.600, 90.0], ["M7", 123.600, 100.0],
  ["M7", 123.600, 110.0], ["M7", 123.600, 120.0], ["M7", 123.600, 130.0], ["M7", 124.432, 10.0],
  ["M7", 124.432, 20.0], ["M7", 124.432, 30.0], ["M7", 124.432, 40.0], ["M7", 124.432, 50.0],
  ["M7", 124.432, 60.0], ["M7", 124.432, 70.0], ["M7", 124.432, 80.0], ["M7", 124.432, 90.0],
  ["M7", 124.432, 100.0], ["M7", 124.432, 110.0], ["M7", 124.432, 120.0], ["M7", 124.432, 130.0],
  ["M7", 131.600, 10.0], ["M7", 131.600, 20.0], ["M7", 131.600, 30.0], ["M7", 131.600, 40.0],
  ["M7", 131.600, 50.0], ["M7", 131.600, 60.0], ["M7", 131.600, 70.0], ["M7", 131.600, 80.0],
  ["M7", 131.600, 90.0], ["M7", 131.600, 100.0], ["M7", 131.600, 110.0], ["M7", 131.600, 120.0],
  ["M7", 131.600, 130.0], ["M7", 132.432, 10.0], ["M7", 132.432, 20.0], ["M7", 132.432, 30.0],
  ["M7", 132.432, 40.0], ["M7", 132.432, 50.0], ["M7", 132.432, 60.0], ["M7", 132.432, 70.0],
  ["M7", 132.432, 80.0], ["M7", 132.432, 90.0], ["M7", 132.432, 100.0], ["M7", 132.432, 110.0],
  ["M7", 132.432, 120.0], ["M7", 132.432, 130.0], ["M7", 133.200, 10.0], ["M7", 133.200, 20.0],
  ["M7", 133.200, 30.0], ["M7", 133.200, 40.0], ["M7", 133.200, 50.0], ["M7", 133.200, 60.0],
  ["M7", 133.200, 70.0], ["M7", 133.200, 80.0], ["M7", 133.200, 90.0], ["M7", 133.200, 100.0],
  ["M7", 133.200, 110.0], ["M7", 133.200, 120.0], ["M7", 133.200, 130.0], ["M7", 134.032, 10.0],
  ["M7", 134.032, 20.0], ["M7", 134.032, 30.0], ["M7", 134.032, 40.0], ["M7", 134.032, 50.0],
  ["M7", 134.032, 60.0], ["M7", 134.032, 70.0], ["M7", 134.032, 80.0], ["M7", 134.032, 90.0],
  ["M7", 134.032, 100.0], ["M7", 134.032, 110.0], ["M7", 134.032, 120.0], ["M7", 134.032, 130.0],
  ["M7", 141.200, 10.0], ["M7", 141.200, 20.0], ["M7", 141.200, 30.0], ["M7", 141.200, 40.0],
  ["M7", 141.200, 50.0], ["M7", 141.200, 60.0], ["M7", 141.200, 70.0], ["M7", 141.200, 80.0],
  ["M7", 141.200, 90.0], ["M7", 141.200, 100.0], ["M7", 141.200, 110.0], ["M7", 141.200, 120.0],
  ["M7", 141.200, 130.0], ["M7", 142.032, 10.0], ["M7", 142.032, 20.0], ["M7", 142.032, 30.0],
  ["M7", 142.032, 40.0], ["M7", 142.032, 50.0], ["M7", 142.032, 60.0], ["M7", 142.032, 70.0],
  ["M7", 142.032, 80.0], ["M7", 142.032, 90.0], ["M7", 142.032, 100.0], ["M7", 142.032, 110.0],
  ["M7", 142.032, 120.0], ["M7", 142.032, 130.0], ["M7", 142.800, 10.0], ["M7", 142.800, 20.0],
  ["M7", 142.800, 30.0], ["M7", 142.800, 40.0], ["M7", 142.800, 50.0], ["M7", 142.800, 60.0],
  ["M7", 142.800, 70.0], ["M7", 142.800, 80.0], ["M7", 142.800, 90.0], ["M7", 142.800, 100.0],
  ["M7", 142.800, 110.0], ["M7", 142.800, 120.0], ["M7", 142.800, 130.0], ["M7", 143.632, 10.0],
  ["M7", 143.632, 20.0], ["M7", 143.632, 30.0], ["M7", 143.632, 40.0], ["M7", 143.632, 50.0],
  ["M7", 143.632, 60.0], ["M7", 143.632, 70.0], ["M7", 143.632, 80.0], ["M7", 143.632, 90.0],
  ["M7", 143.632, 100.0], ["M7", 143.632, 110.0], ["M7", 143.632, 120.0], ["M7", 143.632, 130.0],
  ["M7", 150.800, 10.0], ["M7", 150.800, 20.0], ["M7", 150.800, 30.0], ["M7", 150.800, 40.0],
  ["M7", 150.800, 50.0], ["M7", 150.800, 60.0], ["M7", 150.800, 70.0], ["M7", 150.800, 80.0],
  ["M7", 150.800, 90.0], ["M7", 150.800, 100.0], ["M7", 150.800, 110.0], ["M7", 150.800, 120.0],
  ["M7", 150.800, 130.0], ["M7", 151.632, 10.0], ["M7", 151.632, 20.0], ["M7", 151.632, 30.0],
  ["M7", 151.632, 40.0], ["M7", 151.632, 50.0], ["M7", 151.632, 60.0], ["M7", 151.632, 70.0],
  ["M7", 151.632, 80.0], ["M7", 151.632, 90.0], ["M7", 151.632, 100.0], ["M7", 151.632, 110.0],
  ["M7", 151.632, 120.0], ["M7", 151.632, 130.0], ["M7", 152.400, 10.0], ["M7", 152.400, 20.0],
  ["M7", 152.400, 30.0], ["M7", 152.400, 40.0], ["M7", 152.400, 50.0], ["M7", 152.400, 60.0],
  ["M7", 152.400, 70.0], ["M7", 152.400, 80.0], ["M7", 152.400, 90.0], ["M7", 152.400, 100.0],
  ["M7", 152.400, 110.0], ["M7", 152.400, 120.0], ["M7", 152.400, 130.0], ["M7", 153.232, 10.0],
  ["M7", 153.232, 20.0], ["M7", 153.232, 30.0], ["M7", 153.232, 40.0], ["M7", 153.232, 50.0],
  ["M7", 153.232, 60.0], ["M7", 153.232, 70.0], ["M7", 153.232, 80.0], ["M7", 153.232, 90.0],
  ["M7", 153.232, 100.0], ["M7", 153.232, 110.0], ["M7", 153.232, 120.0], ["M7", 153.232, 130.0],
  ["M7", 160.400, 10.0], ["M7", 160.400, 20.0], ["M7", 160.400, 30.0], ["M7", 160.400, 40.0],
  ["M7", 160.400, 50.0], ["M7", 160.400, 60.0], ["M7", 160.400, 70.0], ["M7", 160.400, 80.0],
  ["M7", 160.400, 90.0], ["M7", 160.400, 100.0], ["M7", 160.400, 110.0], ["M7", 160.400, 120.0],
  ["M7", 160.400, 130.0], ["M7", 161.232, 10.0], ["M7", 161.232, 20.0], ["M7", 161.232, 30.0],
  ["M7", 161.232, 40.0], ["M7", 161.232, 50.0], ["M7", 161.232, 60.0], ["M7", 161.232, 70.0],
  ["M7", 161.232, 80.0], ["M7", 161.232, 90.0], ["M7", 161.232, 100.0], ["M7", 161.232, 110.0],
  ["M7", 161.232, 120.0], ["M7", 161.232, 130.0], ["M7", 162.000, 10.0], ["M7", 162.000, 20.0],
  ["M7", 162.000, 30.0], ["M7", 162.000, 40.0], ["M7", 162.000, 50.0], ["M7", 162.000, 60.0],
  ["M7", 162.000, 70.0], ["M7", 162.000, 80.0], ["M7", 162.000, 90.0], ["M7", 162.000, 100.0],
  ["M7", 162.000, 110.0], ["M7", 162.000, 120.0], ["M7", 162.000, 130.0], ["M7", 162.832, 10.0],
  ["M7", 162.832, 20.0], ["M7", 162.832, 30.0], ["M7", 162.832, 40.0], ["M7", 162.832, 50.0],
  ["M7", 162.832, 60.0], ["M7", 162.832, 70.0], ["M7", 162.832, 80.0], ["M7", 162.832, 90.0],
  ["M7", 162.832, 100.0], ["M7", 162.832, 110.0], ["M7", 162.832, 120.0], ["M7", 162.832, 130.0],
  ["M7", 170.000, 10.0], ["M7", 170.000, 20.0], ["M7", 170.000, 30.0], ["M7", 170.000, 40.0],
  ["M7", 170.000, 50.0], ["M7", 170.000, 60.0], ["M7", 170.000, 70.0], ["M7", 170.000, 80.0],
  ["M7", 170.000, 90.0], ["M7", 170.000, 100.0], ["M7", 170.000, 110.0], ["M7", 170.000, 120.0],
  ["M7", 170.000, 130.0], ["M7", 170.832, 10.0], ["M7", 170.832, 20.0], ["M7", 170.832, 30.0],
  ["M7", 170.832, 40.0], ["M7", 170.832, 50.0], ["M7", 170.832, 60.0], ["M7", 170.832, 70.0],
  ["M7", 170.832, 80.0], ["M7", 170.832, 90.0], ["M7", 170.832, 100.0], ["M7", 170.832, 110.0],
  ["M7", 170.832, 120.0], ["M7", 170.832, 130.0], ["M7", 171.600, 10.0], ["M7", 171.600, 20.0],
  ["M7", 171.600, 30.0], ["M7", 171.600, 40.0], ["M7", 171.600, 50.0], ["M7", 171.600, 60.0],
  ["M7", 171.600, 70.0], ["M7", 171.600, 80.0], ["M7", 171.600, 90.0], ["M7", 171.600, 100.0],
  ["M7", 171.600, 110.0], ["M7", 171.600, 120.0], ["M7", 171.600, 130.0], ["M7", 172.432, 10.0],
  ["M7", 172.432, 20.0], ["M7", 172.432, 30.0], ["M7", 172.432, 40.0], ["M7", 172.432, 50.0],
  ["M7", 172.432, 60.0], ["M7", 172.432, 70.0], ["M7", 172.432, 80.0], ["M7", 172.432, 90.0],
  ["M7", 172.432, 100.0], ["M7", 172.432, 110.0], ["M7", 172.432, 120.0], ["M7", 172.432, 130.0],
  ["M7", 179.600, 10.0], ["M7", 179.600, 20.0], ["M7", 179.600, 30.0], ["M7", 179.600, 40.0],
  ["M7", 179.600, 50.0], ["M7", 179.600, 60.0], ["M7", 179.600, 70.0], ["M7", 179.600, 80.0],
  ["M7", 179.600, 90.0], ["M7", 179.600, 100.0], ["M7", 179.600, 110.0], ["M7", 179.600, 120.0],
  ["M7", 179.600, 130.0], ["M7", 180.432, 10.0], ["M7", 180.432, 20.0], ["M7", 180.432, 30.0],
  ["M7", 180.432, 40.0], ["M7", 180.432, 50.0], ["M7", 180.432, 60.0], ["M7", 180.432, 70.0],
  ["M7", 180.432, 80.0], ["M7", 180.432, 90.0], ["M7", 180.432, 100.0], ["M7", 180.432, 110.0],
  ["M7", 180.432, 120.0], ["M7", 180.432, 130.0], ["M7", 181.200, 10.0], ["M7", 181.200, 20.0],
  ["M7", 181.200, 30.0], ["M7", 181.200, 40.0], ["M7", 181.200, 50.0], ["M7", 181.200, 60.0],
  ["M7", 181.200, 70.0], ["M7", 181.200, 80.0], ["M7", 181.200, 90.0], ["M7", 181.200, 100.0],
  ["M7", 181.200, 110.0], ["M7", 181.200, 120.0], ["M7", 181.200, 130.0], ["M7", 182.032, 10.0],
  ["M7", 182.032, 20.0], ["M7", 182.032, 30.0], ["M7", 182.032, 40.0], ["M7", 182.032, 50.0],
  ["M7", 182.032, 60.0], ["M7", 182.032, 70.0], ["M7", 182.032, 80.0], ["M7", 182.032, 90.0],
  ["M7", 182.032, 100.0], ["M7", 182.032, 110.0], ["M7", 182.032, 120.0], ["M7", 182.032, 130.0],
]
