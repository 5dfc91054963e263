# ------------------------------------------------------------------
# cfr.toml : sign-off configuration of the cfr macro
# ------------------------------------------------------------------

include = "signoff/cfr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
# Power
# ------------------------------------------------------------------

# The chip feeds each rail only where its M8 straps cross the macro's
# M7 pins. The M8 straps are taken every 10 um per net, VDD at
# y = 5 + 10 q and VSS at y = 10 + 10 q. The M7 pins are centred at
# x = 7.744 + 9.6 p (VDD) and x = 4.544 + 9.6 p (VSS) on the die of
# 189.972 x 135.0 um. The tables are printed by flow/power_sources.py.
[power]
macro_mw.fakeram7_64x28  = 2.0
macro_mw.fakeram7_128x64 = 5.0
sources.VDD = [
  ["M7", 7.744, 5.0], ["M7", 7.744, 15.0], ["M7", 7.744, 25.0], ["M7", 7.744, 35.0],
  ["M7", 7.744, 45.0], ["M7", 7.744, 55.0], ["M7", 7.744, 65.0], ["M7", 7.744, 75.0],
  ["M7", 7.744, 85.0], ["M7", 7.744, 95.0], ["M7", 7.744, 105.0], ["M7", 7.744, 115.0],
  ["M7", 7.744, 125.0], ["M7", 17.344, 5.0], ["M7", 17.344, 15.0], ["M7", 17.344, 25.0],
  ["M7", 17.344, 35.0], ["M7", 17.344, 45.0], ["M7", 17.344, 55.0], ["M7", 17.344, 65.0],
  ["M7", 17.344, 75.0], ["M7", 17.344, 85.0], ["M7", 17.344, 95.0], ["M7", 17.344, 105.0],
  ["M7", 17.344, 115.0], ["M7", 17.344, 125.0], ["M7", 26.944, 5.0], ["M7", 26.944, 15.0],
  ["M7", 26.944, 25.0], ["M7", 26.944, 35.0], ["M7", 26.944, 45.0], ["M7", 26.944, 55.0],
  ["M7", 26.944, 65.0], ["M7", 26.944, 75.0], ["M7", 26.944, 85.0], ["M7", 26.944, 95.0],
  ["M7", 26.944, 105.0], ["M7", 26.944, 115.0], ["M7", 26.944, 125.0], ["M7", 36.544, 5.0],
  ["M7", 36.544, 15.0], ["M7", 36.544, 25.0], ["M7", 36.544, 35.0], ["M7", 36.544, 45.0],
  ["M7", 36.544, 55.0], ["M7", 36.544, 65.0], ["M7", 36.544, 75.0], ["M7", 36.544, 85.0],
  ["M7", 36.544, 95.0], ["M7", 36.544, 105.0], ["M7", 36.544, 115.0], ["M7", 36.544, 125.0],
  ["M7", 46.144, 5.0], ["M7", 46.144, 15.0], ["M7", 46.144, 25.0], ["M7", 46.144, 35.0],
  ["M7", 46.144, 45.0], ["M7", 46.144, 55.0], ["M7", 46.144, 65.0], ["M7", 46.144, 75.0],
  ["M7", 46.144, 85.0], ["M7", 46.144, 95.0], ["M7", 46.144, 105.0], ["M7", 46.144, 115.0],
  ["M7", 46.144, 125.0], ["M7", 55.744, 5.0], ["M7", 55.744, 15.0], ["M7", 55.744, 25.0],
  ["M7", 55.744, 35.0], ["M7", 55.744, 45.0], ["M7", 55.744, 55.0], ["M7", 55.744, 65.0],
  ["M7", 55.744, 75.0], ["M7", 55.744, 85.0], ["M7", 55.744, 95.0], ["M7", 55.744, 105.0],
  ["M7", 55.744, 115.0], ["M7", 55.744, 125.0], ["M7", 65.344, 5.0], ["M7", 65.344, 15.0],
  ["M7", 65.344, 25.0], ["M7", 65.344, 35.0], ["M7", 65.344, 45.0], ["M7", 65.344, 55.0],
  ["M7", 65.344, 65.0], ["M7", 65.344, 75.0], ["M7", 65.344, 85.0], ["M7", 65.344, 95.0],
  ["M7", 65.344, 105.0], ["M7", 65.344, 115.0], ["M7", 65.344, 125.0], ["M7", 74.944, 5.0],
  ["M7", 74.944, 15.0], ["M7", 74.944, 25.0], ["M7", 74.944, 35.0], ["M7", 74.944, 45.0],
  ["M7", 74.944, 55.0], ["M7", 74.944, 65.0], ["M7", 74.944, 75.0], ["M7", 74.944, 85.0],
  ["M7", 74.944, 95.0], ["M7", 74.944, 105.0], ["M7", 74.944, 115.0], ["M7", 74.944, 125.0],
  ["M7", 84.544, 5.0], ["M7", 84.544, 15.0], ["M7", 84.544, 25.0], ["M7", 84.544, 35.0],
  ["M7", 84.544, 45.0], ["M7", 84.544, 55.0], ["M7", 84.544, 65.0], ["M7", 84.544, 75.0],
  ["M7", 84.544, 85.0], ["M7", 84.544, 95.0], ["M7", 84.544, 105.0], ["M7", 84.544, 115.0],
  ["M7", 84.544, 125.0], ["M7", 94.144, 5.0], ["M7", 94.144, 15.0], ["M7", 94.144, 25.0],
  ["M7", 94.144, 35.0], ["M7", 94.144, 45.0], ["M7", 94.144, 55.0], ["M7", 94.144, 65.0],
  ["M7", 94.144, 75.0], ["M7", 94.144, 85.0], ["M7", 94.144, 95.0], ["M7", 94.144, 105.0],
  ["M7", 94.144, 115.0], ["M7", 94.144, 125.0], ["M7", 103.744, 5.0], ["M7", 103.744, 15.0],
  ["M7", 103.744, 25.0], ["M7", 103.744, 35.0], ["M7", 103.744, 45.0], ["M7", 103.744, 55.0],
  ["M7", 103.744, 65.0], ["M7", 103.744, 75.0], ["M7", 103.744, 85.0], ["M7", 103.744, 95.0],
  ["M7", 103.744, 105.0], ["M7", 103.744, 115.0], ["M7", 103.744, 125.0], ["M7", 113.344, 5.0],
  ["M7", 113.344, 15.0], ["M7", 113.344, 25.0], ["M7", 113.344, 35.0], ["M7", 113.344, 45.0],
  ["M7", 113.344, 55.0], ["M7", 113.344, 65.0], ["M7", 113.344, 75.0], ["M7", 113.344, 85.0],
  ["M7", 113.344, 95.0], ["M7", 113.344, 105.0], ["M7", 113.344, 115.0], ["M7", 113.344, 125.0],
  ["M7", 122.944, 5.0], ["M7", 122.944, 15.0], ["M7", 122.944, 25.0], ["M7", 122.944, 35.0],
  ["M7", 122.944, 45.0], ["M7", 122.944, 55.0], ["M7", 122.944, 65.0], ["M7", 122.944, 75.0],
  ["M7", 122.944, 85.0], ["M7", 122.944, 95.0], ["M7", 122.944, 105.0], ["M7", 122.944, 115.0],
  ["M7", 122.944, 125.0], ["M7", 132.544, 5.0], ["M7", 132.544, 15.0], ["M7", 132.544, 25.0],
  ["M7", 132.544, 35.0], ["M7", 132.544, 45.0], ["M7", 132.544, 55.0], ["M7", 132.544, 65.0],
  ["M7", 132.544, 75.0], ["M7", 132.544, 85.0], ["M7", 132.544, 95.0], ["M7", 132.544, 105.0],
  ["M7", 132.544, 115.0], ["M7", 132.544, 125.0], ["M7", 142.144, 5.0], ["M7", 142.144, 15.0],
  ["M7", 142.144, 25.0], ["M7", 142.144, 35.0], ["M7", 142.144, 45.0], ["M7", 142.144, 55.0],
  ["M7", 142.144, 65.0], ["M7", 142.144, 75.0], ["M7", 142.144, 85.0], ["M7", 142.144, 95.0],
  ["M7", 142.144, 105.0], ["M7", 142.144, 115.0], ["M7", 142.144, 125.0], ["M7", 151.744, 5.0],
  ["M7", 151.744, 15.0], ["M7", 151.744, 25.0], ["M7", 151.744, 35.0], ["M7", 151.744, 45.0],
  ["M7", 151.744, 55.0], ["M7", 151.744, 65.0], ["M7", 151.744, 75.0], ["M7", 151.744, 85.0],
  ["M7", 151.744, 95.0], ["M7", 151.744, 105.0], ["M7", 151.744, 115.0], ["M7", 151.744, 125.0],
  ["M7", 161.344, 5.0], ["M7", 161.344, 15.0], ["M7", 161.344, 25.0], ["M7", 161.344, 35.0],
  ["M7", 161.344, 45.0], ["M7", 161.344, 55.0], ["M7", 161.344, 65.0], ["M7", 161.344, 75.0],
  ["M7", 161.344, 85.0], ["M7", 161.344, 95.0], ["M7", 161.344, 105.0], ["M7", 161.344, 115.0],
  ["M7", 161.344, 125.0], ["M7", 170.944, 5.0], ["M7", 170.944, 15.0], ["M7", 170.944, 25.0],
  ["M7", 170.944, 35.0], ["M7", 170.944, 45.0], ["M7", 170.944, 55.0], ["M7", 170.944, 65.0],
  ["M7", 170.944, 75.0], ["M7", 170.944, 85.0], ["M7", 170.944, 95.0], ["M7", 170.944, 105.0],
  ["M7", 170.944, 115.0], ["M7", 170.944, 125.0], ["M7", 180.544, 5.0], ["M7", 180.544, 15.0],
  ["M7", 180.544, 25.0], ["M7", 180.544, 35.0], ["M7", 180.544, 45.0], ["M7", 180.544, 55.0],
  ["M7", 180.544, 65.0], ["M7", 180.544, 75.0], ["M7", 180.544, 85.0], ["M7", 180.544, 95.0],
  ["M7", 180.544, 105.0], ["M7", 180.544, 115.0], ["M7", 180.544, 125.0],
]
sources.VSS = [
  ["M7", 4.544, 10.0], ["M7", 4.544, 20.0], ["M7", 4.544, 30.0], ["M7", 4.544, 40.0],
  ["M7", 4.544, 50.0], ["M7", 4.544, 60.0], ["M7", 4.544, 70.0], ["M7", 4.544, 80.0],
  ["M7", 4.544, 90.0], ["M7", 4.544, 100.0], ["M7", 4.544, 110.0], ["M7", 4.544, 120.0],
  ["M7", 4.544, 130.0], ["M7", 14.144, 10.0], ["M7", 14.144, 20.0], ["M7", 14.144, 30.0],
  ["M7", 14.144, 40.0], ["M7", 14.144, 50.0], ["M7", 14.144, 60.0], ["M7", 14.144, 70.0],
  ["M7", 14.144, 80.0], ["M7", 14.144, 90.0], ["M7", 14.144, 100.0], ["M7", 14.144, 110.0],
  ["M7", 14.144, 120.0], ["M7", 14.144, 130.0], ["M7", 23.744, 10.0], ["M7", 23.744, 20.0],
  ["M7", 23.744, 30.0], ["M7", 23.744, 40.0], ["M7", 23.744, 50.0], ["M7", 23.744, 60.0],
  ["M7", 23.744, 70.0], ["M7", 23.744, 80.0], ["M7", 23.744, 90.0], ["M7", 23.744, 100.0],
  ["M7", 23.744, 110.0], ["M7", 23.744, 120.0], ["M7", 23.744, 130.0], ["M7", 33.344, 10.0],
  ["M7", 33.344, 20.0], ["M7", 33.344, 30.0], ["M7", 33.344, 40.0], ["M7", 33.344, 50.0],
  ["M7", 33.344, 60.0], ["M7", 33.344, 70.0], ["M7", 33.344, 80.0], ["M7", 33.344, 90.0],
  ["M7", 33.344, 100.0], ["M7", 33.344, 110.0], ["M7", 33.344, 120.0], ["M7", 33.344, 130.0],
  ["M7", 42.944, 10.0], ["M7", 42.944, 20.0], ["M7", 42.944, 30.0], ["M7", 42.944, 40.0],
  ["M7", 42.944, 50.0], ["M7", 42.944, 60.0], ["M7", 42.944, 70.0], ["M7", 42.944, 80.0],
  ["M7", 42.944, 90.0], ["M7", 42.944, 100.0], ["M7", 42.944, 110.0], ["M7", 42.944, 120.0],
  ["M7", 42.944, 130.0], ["M7", 52.544, 10.0], ["M7", 52.544, 20.0], ["M7", 52.544, 30.0],
  ["M7", 52.544, 40.0], ["M7", 52.544, 50.0], ["M7", 52.544, 60.0], ["M7", 52.544, 70.0],
  ["M7", 52.544, 80.0], ["M7", 52.544, 90.0], ["M7", 52.544, 100.0], ["M7", 52.544, 110.0],
  ["M7", 52.544, 120.0], ["M7", 52.544, 130.0], ["M7", 62.144, 10.0], ["M7", 62.144, 20.0],
  ["M7", 62.144, 30.0], ["M7", 62.144, 40.0], ["M7", 62.144, 50.0], ["M7", 62.144, 60.0],
  ["M7", 62.144, 70.0], ["M7", 62.144, 80.0], ["M7", 62.144, 90.0], ["M7", 62.144, 100.0],
  ["M7", 62.144, 110.0], ["M7", 62.144, 120.0], ["M7", 62.144, 130.0], ["M7", 71.744, 10.0],
  ["M7", 71.744, 20.0], ["M7", 71.744, 30.0], ["M7", 71.744, 40.0], ["M7", 71.744, 50.0],
  ["M7", 71.744, 60.0], ["M7", 71.744, 70.0], ["M7", 71.744, 80.0], ["M7", 71.744, 90.0],
  ["M7", 71.744, 100.0], ["M7", 71.744, 110.0], ["M7", 71.744, 120.0], ["M7", 71.744, 130.0],
  ["M7", 81.344, 10.0], ["M7", 81.344, 20.0], ["M7", 81.344, 30.0], ["M7", 81.344, 40.0],
  ["M7", 81.344, 50.0], ["M7", 81.344, 60.0], ["M7", 81.344, 70.0], ["M7", 81.344, 80.0],
  ["M7", 81.344, 90.0], ["M7", 81.344, 100.0], ["M7", 81.344, 110.0], ["M7", 81.344, 120.0],
  ["M7", 81.344, 130.0], ["M7", 90.944, 10.0], ["M7", 90.944, 20.0], ["M7", 90.944, 30.0],
  ["M7", 90.944, 40.0], ["M7", 90.944, 50.0], ["M7", 90.944, 60.0], ["M7", 90.944, 70.0],
  ["M7", 90.944, 80.0], ["M7", 90.944, 90.0], ["M7", 90.944, 100.0], ["M7", 90.944, 110.0],
  ["M7", 90.944, 120.0], ["M7", 90.944, 130.0], ["M7", 100.544, 10.0], ["M7", 100.544, 20.0],
  ["M7", 100.544, 30.0], ["M7", 100.544, 40.0], ["M7", 100.544, 50.0], ["M7", 100.544, 60.0],
  ["M7", 100.544, 70.0], ["M7", 100.544, 80.0], ["M7", 100.544, 90.0], ["M7", 100.544, 100.0],
  ["M7", 100.544, 110.0], ["M7", 100.544, 120.0], ["M7", 100.544, 130.0], ["M7", 110.144, 10.0],
  ["M7", 110.144, 20.0], ["M7", 110.144, 30.0], ["M7", 110.144, 40.0], ["M7", 110.144, 50.0],
  ["M7", 110.144, 60.0], ["M7", 110.144, 70.0], ["M7", 110.144, 80.0], ["M7", 110.144, 90.0],
  ["M7", 110.144, 100.0], ["M7", 110.144, 110.0], ["M7", 110.144, 120.0], ["M7", 110.144, 130.0],
  ["M7", 119.744, 10.0], ["M7", 119.744, 20.0], ["M7", 119.744, 30.0], ["M7", 119.744, 40.0],
  ["M7", 119.744, 50.0], ["M7", 119.744, 60.0], ["M7", 119.744, 70.0], ["M7", 119.744, 80.0],
  ["M7", 119.744, 90.0], ["M7", 119.744, 100.0], ["M7", 119.744, 110.0], ["M7", 119.744, 120.0],
  ["M7", 119.744, 130.0], ["M7", 129.344, 10.0], ["M7", 129.344, 20.0], ["M7", 129.344, 30.0],
  ["M7", 129.344, 40.0], ["M7", 129.344, 50.0], ["M7", 129.344, 60.0], ["M7", 129.344, 70.0],
  ["M7", 129.344, 80.0], ["M7", 129.344, 90.0], ["M7", 129.344, 100.0], ["M7", 129.344, 110.0],
  ["M7", 129.344, 120.0], ["M7", 129.344, 130.0], ["M7", 138.944, 10.0], ["M7", 138.944, 20.0],
  ["M7", 138.944, 30.0], ["M7", 138.944, 40.0], ["M7", 138.944, 50.0], ["M7", 138.944, 60.0],
  ["M7", 138.944, 70.0], ["M7", 138.944, 80.0], ["M7", 138.944, 90.0], ["M7", 138.944, 100.0],
  ["M7", 138.944, 110.0], ["M7", 138.944, 120.0], ["M7", 138.944, 130.0], ["M7", 148.544, 10.0],
  ["M7", 148.544, 20.0], ["M7", 148.544, 30.0], ["M7", 148.544, 40.0], ["M7", 148.544, 50.0],
  ["M7", 148.544, 60.0], ["M7", 148.544, 70.0], ["M7", 148.544, 80.0], ["M7", 148.544, 90.0],
  ["M7", 148.544, 100.0], ["M7", 148.544, 110.0], ["M7", 148.544, 120.0], ["M7", 148.544, 130.0],
  ["M7", 158.144, 10.0], ["M7", 158.144, 20.0], ["M7", 158.144, 30.0], ["M7", 158.144, 40.0],
  ["M7", 158.144, 50.0], ["M7", 158.144, 60.0], ["M7", 158.144, 70.0], ["M7", 158.144, 80.0],
  ["M7", 158.144, 90.0], ["M7", 158.144, 100.0], ["M7", 158.144, 110.0], ["M7", 158.144, 120.0],
  ["M7", 158.144, 130.0], ["M7", 167.744, 10.0], ["M7", 167.744, 20.0], ["M7", 167.744, 30.0],
  ["M7", 167.744, 40.0], ["M7", 167.744, 50.0], ["M7", 167.744, 60.0], ["M7", 167.744, 70.0],
  ["M7", 167.744, 80.0], ["M7", 167.744, 90.0], ["M7", 167.744, 100.0], ["M7", 167.744, 110.0],
  ["M7", 167.744, 120.0], ["M7", 167.744, 130.0], ["M7", 177.344, 10.0], ["M7", 177.344, 20.0],
  ["M7", 177.344, 30.0], ["M7", 177.344, 40.0], ["M7", 177.344, 50.0], ["M7", 177.344, 60.0],
  ["M7", 177.344, 70.0], ["M7", 177.344, 80.0], ["M7", 177.344, 90.0], ["M7", 177.344, 100.0],
  ["M7", 177.344, 110.0], ["M7", 177.344, 120.0], ["M7", 177.344, 130.0], ["M7", 186.944, 10.0],
  ["M7", 186.944, 20.0], ["M7", 186.944, 30.0], ["M7", 186.944, 40.0], ["M7", 186.944, 50.0],
  ["M7", 186.944, 60.0], ["M7", 186.944, 70.0], ["M7", 186.944, 80.0], ["M7", 186.944, 90.0],
  ["M7", 186.944, 100.0], ["M7", 186.944, 110.0], ["M7", 186.944, 120.0], ["M7", 186.944, 130.0],
]
