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
# y = 5 + 10 q and VSS at y = 10 + 10 q. The M7 pins lie at
# x = 4.816 + 9.6 p (VDD) and x = 8.016 + 9.6 p (VSS) on the die of
# 189.972 x 135.0 um, so these points move with the outline.
[power]
macro_mw.fakeram7_64x28  = 2.0
macro_mw.fakeram7_128x64 = 5.0
sources.VDD = [
  ["M7", 4.816, 5.0], ["M7", 4.816, 15.0], ["M7", 4.816, 25.0], ["M7", 4.816, 35.0],
  ["M7", 4.816, 45.0], ["M7", 4.816, 55.0], ["M7", 4.816, 65.0], ["M7", 4.816, 75.0],
  ["M7", 4.816, 85.0], ["M7", 4.816, 95.0], ["M7", 4.816, 105.0], ["M7", 4.816, 115.0],
  ["M7", 4.816, 125.0], ["M7", 14.416, 5.0], ["M7", 14.416, 15.0], ["M7", 14.416, 25.0],
  ["M7", 14.416, 35.0], ["M7", 14.416, 45.0], ["M7", 14.416, 55.0], ["M7", 14.416, 65.0],
  ["M7", 14.416, 75.0], ["M7", 14.416, 85.0], ["M7", 14.416, 95.0], ["M7", 14.416, 105.0],
  ["M7", 14.416, 115.0], ["M7", 14.416, 125.0], ["M7", 24.016, 5.0], ["M7", 24.016, 15.0],
  ["M7", 24.016, 25.0], ["M7", 24.016, 35.0], ["M7", 24.016, 45.0], ["M7", 24.016, 55.0],
  ["M7", 24.016, 65.0], ["M7", 24.016, 75.0], ["M7", 24.016, 85.0], ["M7", 24.016, 95.0],
  ["M7", 24.016, 105.0], ["M7", 24.016, 115.0], ["M7", 24.016, 125.0], ["M7", 33.616, 5.0],
  ["M7", 33.616, 15.0], ["M7", 33.616, 25.0], ["M7", 33.616, 35.0], ["M7", 33.616, 45.0],
  ["M7", 33.616, 55.0], ["M7", 33.616, 65.0], ["M7", 33.616, 75.0], ["M7", 33.616, 85.0],
  ["M7", 33.616, 95.0], ["M7", 33.616, 105.0], ["M7", 33.616, 115.0], ["M7", 33.616, 125.0],
  ["M7", 43.216, 5.0], ["M7", 43.216, 15.0], ["M7", 43.216, 25.0], ["M7", 43.216, 35.0],
  ["M7", 43.216, 45.0], ["M7", 43.216, 55.0], ["M7", 43.216, 65.0], ["M7", 43.216, 75.0],
  ["M7", 43.216, 85.0], ["M7", 43.216, 95.0], ["M7", 43.216, 105.0], ["M7", 43.216, 115.0],
  ["M7", 43.216, 125.0], ["M7", 52.816, 5.0], ["M7", 52.816, 15.0], ["M7", 52.816, 25.0],
  ["M7", 52.816, 35.0], ["M7", 52.816, 45.0], ["M7", 52.816, 55.0], ["M7", 52.816, 65.0],
  ["M7", 52.816, 75.0], ["M7", 52.816, 85.0], ["M7", 52.816, 95.0], ["M7", 52.816, 105.0],
  ["M7", 52.816, 115.0], ["M7", 52.816, 125.0], ["M7", 62.416, 5.0], ["M7", 62.416, 15.0],
  ["M7", 62.416, 25.0], ["M7", 62.416, 35.0], ["M7", 62.416, 45.0], ["M7", 62.416, 55.0],
  ["M7", 62.416, 65.0], ["M7", 62.416, 75.0], ["M7", 62.416, 85.0], ["M7", 62.416, 95.0],
  ["M7", 62.416, 105.0], ["M7", 62.416, 115.0], ["M7", 62.416, 125.0], ["M7", 72.016, 5.0],
  ["M7", 72.016, 15.0], ["M7", 72.016, 25.0], ["M7", 72.016, 35.0], ["M7", 72.016, 45.0],
  ["M7", 72.016, 55.0], ["M7", 72.016, 65.0], ["M7", 72.016, 75.0], ["M7", 72.016, 85.0],
  ["M7", 72.016, 95.0], ["M7", 72.016, 105.0], ["M7", 72.016, 115.0], ["M7", 72.016, 125.0],
  ["M7", 81.616, 5.0], ["M7", 81.616, 15.0], ["M7", 81.616, 25.0], ["M7", 81.616, 35.0],
  ["M7", 81.616, 45.0], ["M7", 81.616, 55.0], ["M7", 81.616, 65.0], ["M7", 81.616, 75.0],
  ["M7", 81.616, 85.0], ["M7", 81.616, 95.0], ["M7", 81.616, 105.0], ["M7", 81.616, 115.0],
  ["M7", 81.616, 125.0], ["M7", 91.216, 5.0], ["M7", 91.216, 15.0], ["M7", 91.216, 25.0],
  ["M7", 91.216, 35.0], ["M7", 91.216, 45.0], ["M7", 91.216, 55.0], ["M7", 91.216, 65.0],
  ["M7", 91.216, 75.0], ["M7", 91.216, 85.0], ["M7", 91.216, 95.0], ["M7", 91.216, 105.0],
  ["M7", 91.216, 115.0], ["M7", 91.216, 125.0], ["M7", 100.816, 5.0], ["M7", 100.816, 15.0],
  ["M7", 100.816, 25.0], ["M7", 100.816, 35.0], ["M7", 100.816, 45.0], ["M7", 100.816, 55.0],
  ["M7", 100.816, 65.0], ["M7", 100.816, 75.0], ["M7", 100.816, 85.0], ["M7", 100.816, 95.0],
  ["M7", 100.816, 105.0], ["M7", 100.816, 115.0], ["M7", 100.816, 125.0], ["M7", 110.416, 5.0],
  ["M7", 110.416, 15.0], ["M7", 110.416, 25.0], ["M7", 110.416, 35.0], ["M7", 110.416, 45.0],
  ["M7", 110.416, 55.0], ["M7", 110.416, 65.0], ["M7", 110.416, 75.0], ["M7", 110.416, 85.0],
  ["M7", 110.416, 95.0], ["M7", 110.416, 105.0], ["M7", 110.416, 115.0], ["M7", 110.416, 125.0],
  ["M7", 120.016, 5.0], ["M7", 120.016, 15.0], ["M7", 120.016, 25.0], ["M7", 120.016, 35.0],
  ["M7", 120.016, 45.0], ["M7", 120.016, 55.0], ["M7", 120.016, 65.0], ["M7", 120.016, 75.0],
  ["M7", 120.016, 85.0], ["M7", 120.016, 95.0], ["M7", 120.016, 105.0], ["M7", 120.016, 115.0],
  ["M7", 120.016, 125.0], ["M7", 129.616, 5.0], ["M7", 129.616, 15.0], ["M7", 129.616, 25.0],
  ["M7", 129.616, 35.0], ["M7", 129.616, 45.0], ["M7", 129.616, 55.0], ["M7", 129.616, 65.0],
  ["M7", 129.616, 75.0], ["M7", 129.616, 85.0], ["M7", 129.616, 95.0], ["M7", 129.616, 105.0],
  ["M7", 129.616, 115.0], ["M7", 129.616, 125.0], ["M7", 139.216, 5.0], ["M7", 139.216, 15.0],
  ["M7", 139.216, 25.0], ["M7", 139.216, 35.0], ["M7", 139.216, 45.0], ["M7", 139.216, 55.0],
  ["M7", 139.216, 65.0], ["M7", 139.216, 75.0], ["M7", 139.216, 85.0], ["M7", 139.216, 95.0],
  ["M7", 139.216, 105.0], ["M7", 139.216, 115.0], ["M7", 139.216, 125.0], ["M7", 148.816, 5.0],
  ["M7", 148.816, 15.0], ["M7", 148.816, 25.0], ["M7", 148.816, 35.0], ["M7", 148.816, 45.0],
  ["M7", 148.816, 55.0], ["M7", 148.816, 65.0], ["M7", 148.816, 75.0], ["M7", 148.816, 85.0],
  ["M7", 148.816, 95.0], ["M7", 148.816, 105.0], ["M7", 148.816, 115.0], ["M7", 148.816, 125.0],
  ["M7", 158.416, 5.0], ["M7", 158.416, 15.0], ["M7", 158.416, 25.0], ["M7", 158.416, 35.0],
  ["M7", 158.416, 45.0], ["M7", 158.416, 55.0], ["M7", 158.416, 65.0], ["M7", 158.416, 75.0],
  ["M7", 158.416, 85.0], ["M7", 158.416, 95.0], ["M7", 158.416, 105.0], ["M7", 158.416, 115.0],
  ["M7", 158.416, 125.0], ["M7", 168.016, 5.0], ["M7", 168.016, 15.0], ["M7", 168.016, 25.0],
  ["M7", 168.016, 35.0], ["M7", 168.016, 45.0], ["M7", 168.016, 55.0], ["M7", 168.016, 65.0],
  ["M7", 168.016, 75.0], ["M7", 168.016, 85.0], ["M7", 168.016, 95.0], ["M7", 168.016, 105.0],
  ["M7", 168.016, 115.0], ["M7", 168.016, 125.0], ["M7", 177.616, 5.0], ["M7", 177.616, 15.0],
  ["M7", 177.616, 25.0], ["M7", 177.616, 35.0], ["M7", 177.616, 45.0], ["M7", 177.616, 55.0],
  ["M7", 177.616, 65.0], ["M7", 177.616, 75.0], ["M7", 177.616, 85.0], ["M7", 177.616, 95.0],
  ["M7", 177.616, 105.0], ["M7", 177.616, 115.0], ["M7", 177.616, 125.0], ["M7", 187.216, 5.0],
  ["M7", 187.216, 15.0], ["M7", 187.216, 25.0], ["M7", 187.216, 35.0], ["M7", 187.216, 45.0],
  ["M7", 187.216, 55.0], ["M7", 187.216, 65.0], ["M7", 187.216, 75.0], ["M7", 187.216, 85.0],
  ["M7", 187.216, 95.0], ["M7", 187.216, 105.0], ["M7", 187.216, 115.0], ["M7", 187.216, 125.0],
]
sources.VSS = [
  ["M7", 8.016, 10.0], ["M7", 8.016, 20.0], ["M7", 8.016, 30.0], ["M7", 8.016, 40.0],
  ["M7", 8.016, 50.0], ["M7", 8.016, 60.0], ["M7", 8.016, 70.0], ["M7", 8.016, 80.0],
  ["M7", 8.016, 90.0], ["M7", 8.016, 100.0], ["M7", 8.016, 110.0], ["M7", 8.016, 120.0],
  ["M7", 8.016, 130.0], ["M7", 17.616, 10.0], ["M7", 17.616, 20.0], ["M7", 17.616, 30.0],
  ["M7", 17.616, 40.0], ["M7", 17.616, 50.0], ["M7", 17.616, 60.0], ["M7", 17.616, 70.0],
  ["M7", 17.616, 80.0], ["M7", 17.616, 90.0], ["M7", 17.616, 100.0], ["M7", 17.616, 110.0],
  ["M7", 17.616, 120.0], ["M7", 17.616, 130.0], ["M7", 27.216, 10.0], ["M7", 27.216, 20.0],
  ["M7", 27.216, 30.0], ["M7", 27.216, 40.0], ["M7", 27.216, 50.0], ["M7", 27.216, 60.0],
  ["M7", 27.216, 70.0], ["M7", 27.216, 80.0], ["M7", 27.216, 90.0], ["M7", 27.216, 100.0],
  ["M7", 27.216, 110.0], ["M7", 27.216, 120.0], ["M7", 27.216, 130.0], ["M7", 36.816, 10.0],
  ["M7", 36.816, 20.0], ["M7", 36.816, 30.0], ["M7", 36.816, 40.0], ["M7", 36.816, 50.0],
  ["M7", 36.816, 60.0], ["M7", 36.816, 70.0], ["M7", 36.816, 80.0], ["M7", 36.816, 90.0],
  ["M7", 36.816, 100.0], ["M7", 36.816, 110.0], ["M7", 36.816, 120.0], ["M7", 36.816, 130.0],
  ["M7", 46.416, 10.0], ["M7", 46.416, 20.0], ["M7", 46.416, 30.0], ["M7", 46.416, 40.0],
  ["M7", 46.416, 50.0], ["M7", 46.416, 60.0], ["M7", 46.416, 70.0], ["M7", 46.416, 80.0],
  ["M7", 46.416, 90.0], ["M7", 46.416, 100.0], ["M7", 46.416, 110.0], ["M7", 46.416, 120.0],
  ["M7", 46.416, 130.0], ["M7", 56.016, 10.0], ["M7", 56.016, 20.0], ["M7", 56.016, 30.0],
  ["M7", 56.016, 40.0], ["M7", 56.016, 50.0], ["M7", 56.016, 60.0], ["M7", 56.016, 70.0],
  ["M7", 56.016, 80.0], ["M7", 56.016, 90.0], ["M7", 56.016, 100.0], ["M7", 56.016, 110.0],
  ["M7", 56.016, 120.0], ["M7", 56.016, 130.0], ["M7", 65.616, 10.0], ["M7", 65.616, 20.0],
  ["M7", 65.616, 30.0], ["M7", 65.616, 40.0], ["M7", 65.616, 50.0], ["M7", 65.616, 60.0],
  ["M7", 65.616, 70.0], ["M7", 65.616, 80.0], ["M7", 65.616, 90.0], ["M7", 65.616, 100.0],
  ["M7", 65.616, 110.0], ["M7", 65.616, 120.0], ["M7", 65.616, 130.0], ["M7", 75.216, 10.0],
  ["M7", 75.216, 20.0], ["M7", 75.216, 30.0], ["M7", 75.216, 40.0], ["M7", 75.216, 50.0],
  ["M7", 75.216, 60.0], ["M7", 75.216, 70.0], ["M7", 75.216, 80.0], ["M7", 75.216, 90.0],
  ["M7", 75.216, 100.0], ["M7", 75.216, 110.0], ["M7", 75.216, 120.0], ["M7", 75.216, 130.0],
  ["M7", 84.816, 10.0], ["M7", 84.816, 20.0], ["M7", 84.816, 30.0], ["M7", 84.816, 40.0],
  ["M7", 84.816, 50.0], ["M7", 84.816, 60.0], ["M7", 84.816, 70.0], ["M7", 84.816, 80.0],
  ["M7", 84.816, 90.0], ["M7", 84.816, 100.0], ["M7", 84.816, 110.0], ["M7", 84.816, 120.0],
  ["M7", 84.816, 130.0], ["M7", 94.416, 10.0], ["M7", 94.416, 20.0], ["M7", 94.416, 30.0],
  ["M7", 94.416, 40.0], ["M7", 94.416, 50.0], ["M7", 94.416, 60.0], ["M7", 94.416, 70.0],
  ["M7", 94.416, 80.0], ["M7", 94.416, 90.0], ["M7", 94.416, 100.0], ["M7", 94.416, 110.0],
  ["M7", 94.416, 120.0], ["M7", 94.416, 130.0], ["M7", 104.016, 10.0], ["M7", 104.016, 20.0],
  ["M7", 104.016, 30.0], ["M7", 104.016, 40.0], ["M7", 104.016, 50.0], ["M7", 104.016, 60.0],
  ["M7", 104.016, 70.0], ["M7", 104.016, 80.0], ["M7", 104.016, 90.0], ["M7", 104.016, 100.0],
  ["M7", 104.016, 110.0], ["M7", 104.016, 120.0], ["M7", 104.016, 130.0], ["M7", 113.616, 10.0],
  ["M7", 113.616, 20.0], ["M7", 113.616, 30.0], ["M7", 113.616, 40.0], ["M7", 113.616, 50.0],
  ["M7", 113.616, 60.0], ["M7", 113.616, 70.0], ["M7", 113.616, 80.0], ["M7", 113.616, 90.0],
  ["M7", 113.616, 100.0], ["M7", 113.616, 110.0], ["M7", 113.616, 120.0], ["M7", 113.616, 130.0],
  ["M7", 123.216, 10.0], ["M7", 123.216, 20.0], ["M7", 123.216, 30.0], ["M7", 123.216, 40.0],
  ["M7", 123.216, 50.0], ["M7", 123.216, 60.0], ["M7", 123.216, 70.0], ["M7", 123.216, 80.0],
  ["M7", 123.216, 90.0], ["M7", 123.216, 100.0], ["M7", 123.216, 110.0], ["M7", 123.216, 120.0],
  ["M7", 123.216, 130.0], ["M7", 132.816, 10.0], ["M7", 132.816, 20.0], ["M7", 132.816, 30.0],
  ["M7", 132.816, 40.0], ["M7", 132.816, 50.0], ["M7", 132.816, 60.0], ["M7", 132.816, 70.0],
  ["M7", 132.816, 80.0], ["M7", 132.816, 90.0], ["M7", 132.816, 100.0], ["M7", 132.816, 110.0],
  ["M7", 132.816, 120.0], ["M7", 132.816, 130.0], ["M7", 142.416, 10.0], ["M7", 142.416, 20.0],
  ["M7", 142.416, 30.0], ["M7", 142.416, 40.0], ["M7", 142.416, 50.0], ["M7", 142.416, 60.0],
  ["M7", 142.416, 70.0], ["M7", 142.416, 80.0], ["M7", 142.416, 90.0], ["M7", 142.416, 100.0],
  ["M7", 142.416, 110.0], ["M7", 142.416, 120.0], ["M7", 142.416, 130.0], ["M7", 152.016, 10.0],
  ["M7", 152.016, 20.0], ["M7", 152.016, 30.0], ["M7", 152.016, 40.0], ["M7", 152.016, 50.0],
  ["M7", 152.016, 60.0], ["M7", 152.016, 70.0], ["M7", 152.016, 80.0], ["M7", 152.016, 90.0],
  ["M7", 152.016, 100.0], ["M7", 152.016, 110.0], ["M7", 152.016, 120.0], ["M7", 152.016, 130.0],
  ["M7", 161.616, 10.0], ["M7", 161.616, 20.0], ["M7", 161.616, 30.0], ["M7", 161.616, 40.0],
  ["M7", 161.616, 50.0], ["M7", 161.616, 60.0], ["M7", 161.616, 70.0], ["M7", 161.616, 80.0],
  ["M7", 161.616, 90.0], ["M7", 161.616, 100.0], ["M7", 161.616, 110.0], ["M7", 161.616, 120.0],
  ["M7", 161.616, 130.0], ["M7", 171.216, 10.0], ["M7", 171.216, 20.0], ["M7", 171.216, 30.0],
  ["M7", 171.216, 40.0], ["M7", 171.216, 50.0], ["M7", 171.216, 60.0], ["M7", 171.216, 70.0],
  ["M7", 171.216, 80.0], ["M7", 171.216, 90.0], ["M7", 171.216, 100.0], ["M7", 171.216, 110.0],
  ["M7", 171.216, 120.0], ["M7", 171.216, 130.0], ["M7", 180.816, 10.0], ["M7", 180.816, 20.0],
  ["M7", 180.816, 30.0], ["M7", 180.816, 40.0], ["M7", 180.816, 50.0], ["M7", 180.816, 60.0],
  ["M7", 180.816, 70.0], ["M7", 180.816, 80.0], ["M7", 180.816, 90.0], ["M7", 180.816, 100.0],
  ["M7", 180.816, 110.0], ["M7", 180.816, 120.0], ["M7", 180.816, 130.0],
]
