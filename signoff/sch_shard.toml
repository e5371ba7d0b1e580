include = ["signoff/sch_shard.limits.toml", "signoff/grades/sch_shard_$grade.toml"]

# Speed grade of sched_clk: 893 MHz, or 950 MHz with -D grade=950
[vars]
grade = "893"
# Folder that the design and built files are read from: empty for the checkout, or an ECO's
# folder with its slash (flow/eco/eco.mk)
root = ""

[[mode]]
name = "func"
sdc = ["constraints/sch_shard_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/sch_shard_shift.sdc"]
vars = { GRADE = "$grade" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Fed where the top's via stacks land on the M5 straps, as placed over u_shard0
# (flow/scripts/power_sources.py)
[power]
sources.VDD = [
  ["M5", 2.472, 1.672],
  ["M5", 2.472, 7.072],
  ["M5", 2.472, 12.472],
  ["M5", 2.472, 17.872],
  ["M5", 2.472, 23.272],
  ["M5", 2.472, 28.672],
  ["M5", 2.472, 34.072],
  ["M5", 2.472, 39.472],
  ["M5", 2.472, 44.872],
  ["M5", 2.472, 50.272],
  ["M5", 2.472, 55.672],
  ["M5", 2.472, 61.072],
  ["M5", 2.472, 66.472],
  ["M5", 2.472, 71.872],
  ["M5", 2.472, 77.272],
  ["M5", 2.472, 82.672],
  ["M5", 2.472, 88.072],
  ["M5", 2.472, 93.472],
  ["M5", 2.472, 98.872],
  ["M5", 2.472, 104.272],
  ["M5", 2.472, 109.672],
  ["M5", 2.472, 115.072],
  ["M5", 2.472, 120.472],
  ["M5", 2.472, 125.872],
  ["M5", 2.472, 131.272],
  ["M5", 2.472, 136.672],
  ["M5", 2.472, 142.072],
  ["M5", 2.472, 147.472],
  ["M5", 2.472, 152.872],
  ["M5", 7.872, 1.672],
  ["M5", 7.872, 7.072],
  ["M5", 7.872, 12.472],
  ["M5", 7.872, 17.872],
  ["M5", 7.872, 23.272],
  ["M5", 7.872, 28.672],
  ["M5", 7.872, 34.072],
  ["M5", 7.872, 39.472],
  ["M5", 7.872, 44.872],
  ["M5", 7.872, 50.272],
  ["M5", 7.872, 55.672],
  ["M5", 7.872, 61.072],
  ["M5", 7.872, 66.472],
  ["M5", 7.872, 71.872],
  ["M5", 7.872, 77.272],
  ["M5", 7.872, 82.672],
  ["M5", 7.872, 88.072],
  ["M5", 7.872, 93.472],
  ["M5", 7.872, 98.872],
  ["M5", 7.872, 104.272],
  ["M5", 7.872, 109.672],
  ["M5", 7.872, 115.072],
  ["M5", 7.872, 120.472],
  ["M5", 7.872, 125.872],
  ["M5", 7.872, 131.272],
  ["M5", 7.872, 136.672],
  ["M5", 7.872, 142.072],
  ["M5", 7.872, 147.472],
  ["M5", 7.872, 152.872],
  ["M5", 13.272, 1.672],
  ["M5", 13.272, 7.072],
  ["M5", 13.272, 12.472],
  ["M5", 13.272, 17.872],
  ["M5", 13.272, 23.272],
  ["M5", 13.272, 28.672],
  ["M5", 13.272, 34.072],
  ["M5", 13.272, 39.472],
  ["M5", 13.272, 44.872],
  ["M5", 13.272, 50.272],
  ["M5", 13.272, 55.672],
  ["M5", 13.272, 61.072],
  ["M5", 13.272, 66.472],
  ["M5", 13.272, 71.872],
  ["M5", 13.272, 77.272],
  ["M5", 13.272, 82.672],
  ["M5", 13.272, 88.072],
  ["M5", 13.272, 93.472],
  ["M5", 13.272, 98.872],
  ["M5", 13.272, 104.272],
  ["M5", 13.272, 109.672],
  ["M5", 13.272, 115.072],
  ["M5", 13.272, 120.472],
  ["M5", 13.272, 125.872],
  ["M5", 13.272, 131.272],
  ["M5", 13.272, 136.672],
  ["M5", 13.272, 142.072],
  ["M5", 13.272, 147.472],
  ["M5", 13.272, 152.872],
  ["M5", 18.672, 1.672],
  ["M5", 18.672, 7.072],
  ["M5", 18.672, 12.472],
  ["M5", 18.672, 17.872],
  ["M5", 18.672, 23.272],
  ["M5", 18.672, 28.672],
  ["M5", 18.672, 34.072],
  ["M5", 18.672, 39.472],
  ["M5", 18.672, 44.872],
  ["M5", 18.672, 50.272],
  ["M5", 18.672, 55.672],
  ["M5", 18.672, 61.072],
  ["M5", 18.672, 66.472],
  ["M5", 18.672, 71.872],
  ["M5", 18.672, 77.272],
  ["M5", 18.672, 82.672],
  ["M5", 18.672, 88.072],
  ["M5", 18.672, 93.472],
  ["M5", 18.672, 98.872],
  ["M5", 18.672, 104.272],
  ["M5", 18.672, 109.672],
  ["M5", 18.672, 115.072],
  ["M5", 18.672, 120.472],
  ["M5", 18.672, 125.872],
  ["M5", 18.672, 131.272],
  ["M5", 18.672, 136.672],
  ["M5", 18.672, 142.072],
  ["M5", 18.672, 147.472],
  ["M5", 18.672, 152.872],
  ["M5", 24.072, 1.672],
  ["M5", 24.072, 7.072],
  ["M5", 24.072, 12.472],
  ["M5", 24.072, 17.872],
  ["M5", 24.072, 23.272],
  ["M5", 24.072, 28.672],
  ["M5", 24.072, 34.072],
  ["M5", 24.072, 39.472],
  ["M5", 24.072, 44.872],
  ["M5", 24.072, 50.272],
  ["M5", 24.072, 55.672],
  ["M5", 24.072, 61.072],
  ["M5", 24.072, 66.472],
  ["M5", 24.072, 71.872],
  ["M5", 24.072, 77.272],
  ["M5", 24.072, 82.672],
  ["M5", 24.072, 88.072],
  ["M5", 24.072, 93.472],
  ["M5", 24.072, 98.872],
  ["M5", 24.072, 104.272],
  ["M5", 24.072, 109.672],
  ["M5", 24.072, 115.072],
  ["M5", 24.072, 120.472],
  ["M5", 24.072, 125.872],
  ["M5", 24.072, 131.272],
  ["M5", 24.072, 136.672],
  ["M5", 24.072, 142.072],
  ["M5", 24.072, 147.472],
  ["M5", 24.072, 152.872],
  ["M5", 29.472, 1.672],
  ["M5", 29.472, 7.072],
  ["M5", 29.472, 12.472],
  ["M5", 29.472, 17.872],
  ["M5", 29.472, 23.272],
  ["M5", 29.472, 28.672],
  ["M5", 29.472, 34.072],
  ["M5", 29.472, 39.472],
  ["M5", 29.472, 44.872],
  ["M5", 29.472, 50.272],
  ["M5", 29.472, 55.672],
  ["M5", 29.472, 61.072],
  ["M5", 29.472, 66.472],
  ["M5", 29.472, 71.872],
  ["M5", 29.472, 77.272],
  ["M5", 29.472, 82.672],
  ["M5", 29.472, 88.072],
  ["M5", 29.472, 93.472],
  ["M5", 29.472, 98.872],
  ["M5", 29.472, 104.272],
  ["M5", 29.472, 109.672],
  ["M5", 29.472, 115.072],
  ["M5", 29.472, 120.472],
  ["M5", 29.472, 125.872],
  ["M5", 29.472, 131.272],
  ["M5", 29.472, 136.672],
  ["M5", 29.472, 142.072],
  ["M5", 29.472, 147.472],
  ["M5", 29.472, 152.872],
  ["M5", 34.872, 1.672],
  ["M5", 34.872, 7.072],
  ["M5", 34.872, 12.472],
  ["M5", 34.872, 17.872],
  ["M5", 34.872, 23.272],
  ["M5", 34.872, 28.672],
  ["M5", 34.872, 34.072],
  ["M5", 34.872, 39.472],
  ["M5", 34.872, 44.872],
  ["M5", 34.872, 50.272],
  ["M5", 34.872, 55.672],
  ["M5", 34.872, 61.072],
  ["M5", 34.872, 66.472],
  ["M5", 34.872, 71.872],
  ["M5", 34.872, 77.272],
  ["M5", 34.872, 82.672],
  ["M5", 34.872, 88.072],
  ["M5", 34.872, 93.472],
  ["M5", 34.872, 98.872],
  ["M5", 34.872, 104.272],
  ["M5", 34.872, 109.672],
  ["M5", 34.872, 115.072],
  ["M5", 34.872, 120.472],
  ["M5", 34.872, 125.872],
  ["M5", 34.872, 131.272],
  ["M5", 34.872, 136.672],
  ["M5", 34.872, 142.072],
  ["M5", 34.872, 147.472],
  ["M5", 34.872, 152.872],
  ["M5", 40.272, 1.672],
  ["M5", 40.272, 7.072],
  ["M5", 40.272, 12.472],
  ["M5", 40.272, 17.872],
  ["M5", 40.272, 23.272],
  ["M5", 40.272, 28.672],
  ["M5", 40.272, 34.072],
  ["M5", 40.272, 39.472],
  ["M5", 40.272, 44.872],
  ["M5", 40.272, 50.272],
  ["M5", 40.272, 55.672],
  ["M5", 40.272, 61.072],
  ["M5", 40.272, 66.472],
  ["M5", 40.272, 71.872],
  ["M5", 40.272, 77.272],
  ["M5", 40.272, 82.672],
  ["M5", 40.272, 88.072],
  ["M5", 40.272, 93.472],
  ["M5", 40.272, 98.872],
  ["M5", 40.272, 104.272],
  ["M5", 40.272, 109.672],
  ["M5", 40.272, 115.072],
  ["M5", 40.272, 120.472],
  ["M5", 40.272, 125.872],
  ["M5", 40.272, 131.272],
  ["M5", 40.272, 136.672],
  ["M5", 40.272, 142.072],
  ["M5", 40.272, 147.472],
  ["M5", 40.272, 152.872],
  ["M5", 45.672, 1.672],
  ["M5", 45.672, 7.072],
  ["M5", 45.672, 12.472],
  ["M5", 45.672, 17.872],
  ["M5", 45.672, 23.272],
  ["M5", 45.672, 28.672],
  ["M5", 45.672, 34.072],
  ["M5", 45.672, 39.472],
  ["M5", 45.672, 44.872],
  ["M5", 45.672, 50.272],
  ["M5", 45.672, 55.672],
  ["M5", 45.672, 61.072],
  ["M5", 45.672, 66.472],
  ["M5", 45.672, 71.872],
  ["M5", 45.672, 77.272],
  ["M5", 45.672, 82.672],
  ["M5", 45.672, 88.072],
  ["M5", 45.672, 93.472],
  ["M5", 45.672, 98.872],
  ["M5", 45.672, 104.272],
  ["M5", 45.672, 109.672],
  ["M5", 45.672, 115.072],
  ["M5", 45.672, 120.472],
  ["M5", 45.672, 125.872],
  ["M5", 45.672, 131.272],
  ["M5", 45.672, 136.672],
  ["M5", 45.672, 142.072],
  ["M5", 45.672, 147.472],
  ["M5", 45.672, 152.872],
  ["M5", 51.072, 1.672],
  ["M5", 51.072, 7.072],
  ["M5", 51.072, 12.472],
  ["M5", 51.072, 17.872],
  ["M5", 51.072, 23.272],
  ["M5", 51.072, 28.672],
  ["M5", 51.072, 34.072],
  ["M5", 51.072, 39.472],
  ["M5", 51.072, 44.872],
  ["M5", 51.072, 50.272],
  ["M5", 51.072, 55.672],
  ["M5", 51.072, 61.072],
  ["M5", 51.072, 66.472],
  ["M5", 51.072, 71.872],
  ["M5", 51.072, 77.272],
  ["M5", 51.072, 82.672],
  ["M5", 51.072, 88.072],
  ["M5", 51.072, 93.472],
  ["M5", 51.072, 98.872],
  ["M5", 51.072, 104.272],
  ["M5", 51.072, 109.672],
  ["M5", 51.072, 115.072],
  ["M5", 51.072, 120.472],
  ["M5", 51.072, 125.872],
  ["M5", 51.072, 131.272],
  ["M5", 51.072, 136.672],
  ["M5", 51.072, 142.072],
  ["M5", 51.072, 147.472],
  ["M5", 51.072, 152.872],
  ["M5", 56.472, 1.672],
  ["M5", 56.472, 7.072],
  ["M5", 56.472, 12.472],
  ["M5", 56.472, 17.872],
  ["M5", 56.472, 23.272],
  ["M5", 56.472, 28.672],
  ["M5", 56.472, 34.072],
  ["M5", 56.472, 39.472],
  ["M5", 56.472, 44.872],
  ["M5", 56.472, 50.272],
  ["M5", 56.472, 55.672],
  ["M5", 56.472, 61.072],
  ["M5", 56.472, 66.472],
  ["M5", 56.472, 71.872],
  ["M5", 56.472, 77.272],
  ["M5", 56.472, 82.672],
  ["M5", 56.472, 88.072],
  ["M5", 56.472, 93.472],
  ["M5", 56.472, 98.872],
  ["M5", 56.472, 104.272],
  ["M5", 56.472, 109.672],
  ["M5", 56.472, 115.072],
  ["M5", 56.472, 120.472],
  ["M5", 56.472, 125.872],
  ["M5", 56.472, 131.272],
  ["M5", 56.472, 136.672],
  ["M5", 56.472, 142.072],
  ["M5", 56.472, 147.472],
  ["M5", 56.472, 152.872],
  ["M5", 59.532, 109.914],
  ["M5", 59.532, 115.072],
  ["M5", 59.532, 120.472],
  ["M5", 59.532, 125.872],
  ["M5", 59.532, 131.272],
  ["M5", 59.532, 136.672],
  ["M5", 61.872, 1.672],
  ["M5", 61.872, 7.072],
  ["M5", 61.872, 12.472],
  ["M5", 61.872, 17.872],
  ["M5", 61.872, 23.272],
  ["M5", 61.872, 28.672],
  ["M5", 61.872, 34.072],
  ["M5", 61.872, 39.472],
  ["M5", 61.872, 44.872],
  ["M5", 61.872, 50.272],
  ["M5", 61.872, 55.672],
  ["M5", 61.872, 61.072],
  ["M5", 61.872, 66.472],
  ["M5", 61.872, 71.872],
  ["M5", 61.872, 77.272],
  ["M5", 61.872, 82.672],
  ["M5", 61.872, 88.072],
  ["M5", 61.872, 93.472],
  ["M5", 61.872, 98.872],
  ["M5", 61.872, 104.272],
  ["M5", 61.872, 109.672],
  ["M5", 61.872, 115.072],
  ["M5", 61.872, 120.472],
  ["M5", 61.872, 125.872],
  ["M5", 61.872, 131.272],
  ["M5", 61.872, 136.672],
  ["M5", 61.872, 142.072],
  ["M5", 61.872, 147.472],
  ["M5", 61.872, 152.872],
  ["M5", 67.272, 1.672],
  ["M5", 67.272, 7.072],
  ["M5", 67.272, 12.472],
  ["M5", 67.272, 17.872],
  ["M5", 67.272, 23.272],
  ["M5", 67.272, 28.672],
  ["M5", 67.272, 34.072],
  ["M5", 67.272, 39.472],
  ["M5", 67.272, 44.872],
  ["M5", 67.272, 50.272],
  ["M5", 67.272, 55.672],
  ["M5", 67.272, 61.072],
  ["M5", 67.272, 66.472],
  ["M5", 67.272, 71.872],
  ["M5", 67.272, 77.272],
  ["M5", 67.272, 82.672],
  ["M5", 67.272, 88.072],
  ["M5", 67.272, 93.472],
  ["M5", 67.272, 98.872],
  ["M5", 67.272, 104.272],
  ["M5", 67.272, 109.672],
  ["M5", 67.272, 115.072],
  ["M5", 67.272, 120.472],
  ["M5", 67.272, 125.872],
  ["M5", 67.272, 131.272],
  ["M5", 67.272, 136.672],
  ["M5", 67.272, 142.072],
  ["M5", 67.272, 147.472],
  ["M5", 67.272, 152.872],
]
sources.VSS = [
  ["M5", 2.28, 1.173],
  ["M5", 2.28, 6.4],
  ["M5", 2.28, 11.8],
  ["M5", 2.28, 17.2],
  ["M5", 2.28, 22.6],
  ["M5", 2.28, 28.0],
  ["M5", 2.28, 33.4],
  ["M5", 2.28, 38.8],
  ["M5", 2.28, 44.2],
  ["M5", 2.28, 49.6],
  ["M5", 2.28, 55.0],
  ["M5", 2.28, 60.4],
  ["M5", 2.28, 65.8],
  ["M5", 2.28, 71.2],
  ["M5", 2.28, 76.6],
  ["M5", 2.28, 82.0],
  ["M5", 2.28, 87.4],
  ["M5", 2.28, 92.8],
  ["M5", 2.28, 98.2],
  ["M5", 2.28, 103.6],
  ["M5", 2.28, 109.0],
  ["M5", 2.28, 114.4],
  ["M5", 2.28, 119.8],
  ["M5", 2.28, 125.2],
  ["M5", 2.28, 130.6],
  ["M5", 2.28, 136.0],
  ["M5", 2.28, 141.4],
  ["M5", 2.28, 146.8],
  ["M5", 2.28, 152.2],
  ["M5", 7.68, 1.173],
  ["M5", 7.68, 6.4],
  ["M5", 7.68, 11.8],
  ["M5", 7.68, 17.2],
  ["M5", 7.68, 22.6],
  ["M5", 7.68, 28.0],
  ["M5", 7.68, 33.4],
  ["M5", 7.68, 38.8],
  ["M5", 7.68, 44.2],
  ["M5", 7.68, 49.6],
  ["M5", 7.68, 55.0],
  ["M5", 7.68, 60.4],
  ["M5", 7.68, 65.8],
  ["M5", 7.68, 71.2],
  ["M5", 7.68, 76.6],
  ["M5", 7.68, 82.0],
  ["M5", 7.68, 87.4],
  ["M5", 7.68, 92.8],
  ["M5", 7.68, 98.2],
  ["M5", 7.68, 103.6],
  ["M5", 7.68, 109.0],
  ["M5", 7.68, 114.4],
  ["M5", 7.68, 119.8],
  ["M5", 7.68, 125.2],
  ["M5", 7.68, 130.6],
  ["M5", 7.68, 136.0],
  ["M5", 7.68, 141.4],
  ["M5", 7.68, 146.8],
  ["M5", 7.68, 152.2],
  ["M5", 13.08, 1.173],
  ["M5", 13.08, 6.4],
  ["M5", 13.08, 11.8],
  ["M5", 13.08, 17.2],
  ["M5", 13.08, 22.6],
  ["M5", 13.08, 28.0],
  ["M5", 13.08, 33.4],
  ["M5", 13.08, 38.8],
  ["M5", 13.08, 44.2],
  ["M5", 13.08, 49.6],
  ["M5", 13.08, 55.0],
  ["M5", 13.08, 60.4],
  ["M5", 13.08, 65.8],
  ["M5", 13.08, 71.2],
  ["M5", 13.08, 76.6],
  ["M5", 13.08, 82.0],
  ["M5", 13.08, 87.4],
  ["M5", 13.08, 92.8],
  ["M5", 13.08, 98.2],
  ["M5", 13.08, 103.6],
  ["M5", 13.08, 109.0],
  ["M5", 13.08, 114.4],
  ["M5", 13.08, 119.8],
  ["M5", 13.08, 125.2],
  ["M5", 13.08, 130.6],
  ["M5", 13.08, 136.0],
  ["M5", 13.08, 141.4],
  ["M5", 13.08, 146.8],
  ["M5", 13.08, 152.2],
  ["M5", 18.48, 1.173],
  ["M5", 18.48, 6.4],
  ["M5", 18.48, 11.8],
  ["M5", 18.48, 17.2],
  ["M5", 18.48, 22.6],
  ["M5", 18.48, 28.0],
  ["M5", 18.48, 33.4],
  ["M5", 18.48, 38.8],
  ["M5", 18.48, 44.2],
  ["M5", 18.48, 49.6],
  ["M5", 18.48, 55.0],
  ["M5", 18.48, 60.4],
  ["M5", 18.48, 65.8],
  ["M5", 18.48, 71.2],
  ["M5", 18.48, 76.6],
  ["M5", 18.48, 82.0],
  ["M5", 18.48, 87.4],
  ["M5", 18.48, 92.8],
  ["M5", 18.48, 98.2],
  ["M5", 18.48, 103.6],
  ["M5", 18.48, 109.0],
  ["M5", 18.48, 114.4],
  ["M5", 18.48, 119.8],
  ["M5", 18.48, 125.2],
  ["M5", 18.48, 130.6],
  ["M5", 18.48, 136.0],
  ["M5", 18.48, 141.4],
  ["M5", 18.48, 146.8],
  ["M5", 18.48, 152.2],
  ["M5", 23.88, 1.173],
  ["M5", 23.88, 6.4],
  ["M5", 23.88, 11.8],
  ["M5", 23.88, 17.2],
  ["M5", 23.88, 22.6],
  ["M5", 23.88, 28.0],
  ["M5", 23.88, 33.4],
  ["M5", 23.88, 38.8],
  ["M5", 23.88, 44.2],
  ["M5", 23.88, 49.6],
  ["M5", 23.88, 55.0],
  ["M5", 23.88, 60.4],
  ["M5", 23.88, 65.8],
  ["M5", 23.88, 71.2],
  ["M5", 23.88, 76.6],
  ["M5", 23.88, 82.0],
  ["M5", 23.88, 87.4],
  ["M5", 23.88, 92.8],
  ["M5", 23.88, 98.2],
  ["M5", 23.88, 103.6],
  ["M5", 23.88, 109.0],
  ["M5", 23.88, 114.4],
  ["M5", 23.88, 119.8],
  ["M5", 23.88, 125.2],
  ["M5", 23.88, 130.6],
  ["M5", 23.88, 136.0],
  ["M5", 23.88, 141.4],
  ["M5", 23.88, 146.8],
  ["M5", 23.88, 152.2],
  ["M5", 29.28, 1.173],
  ["M5", 29.28, 6.4],
  ["M5", 29.28, 11.8],
  ["M5", 29.28, 17.2],
  ["M5", 29.28, 22.6],
  ["M5", 29.28, 28.0],
  ["M5", 29.28, 33.4],
  ["M5", 29.28, 38.8],
  ["M5", 29.28, 44.2],
  ["M5", 29.28, 49.6],
  ["M5", 29.28, 55.0],
  ["M5", 29.28, 60.4],
  ["M5", 29.28, 65.8],
  ["M5", 29.28, 71.2],
  ["M5", 29.28, 76.6],
  ["M5", 29.28, 82.0],
  ["M5", 29.28, 87.4],
  ["M5", 29.28, 92.8],
  ["M5", 29.28, 98.2],
  ["M5", 29.28, 103.6],
  ["M5", 29.28, 109.0],
  ["M5", 29.28, 114.4],
  ["M5", 29.28, 119.8],
  ["M5", 29.28, 125.2],
  ["M5", 29.28, 130.6],
  ["M5", 29.28, 136.0],
  ["M5", 29.28, 141.4],
  ["M5", 29.28, 146.8],
  ["M5", 29.28, 152.2],
  ["M5", 34.68, 1.173],
  ["M5", 34.68, 6.4],
  ["M5", 34.68, 11.8],
  ["M5", 34.68, 17.2],
  ["M5", 34.68, 22.6],
  ["M5", 34.68, 28.0],
  ["M5", 34.68, 33.4],
  ["M5", 34.68, 38.8],
  ["M5", 34.68, 44.2],
  ["M5", 34.68, 49.6],
  ["M5", 34.68, 55.0],
  ["M5", 34.68, 60.4],
  ["M5", 34.68, 65.8],
  ["M5", 34.68, 71.2],
  ["M5", 34.68, 76.6],
  ["M5", 34.68, 82.0],
  ["M5", 34.68, 87.4],
  ["M5", 34.68, 92.8],
  ["M5", 34.68, 98.2],
  ["M5", 34.68, 103.6],
  ["M5", 34.68, 109.0],
  ["M5", 34.68, 114.4],
  ["M5", 34.68, 119.8],
  ["M5", 34.68, 125.2],
  ["M5", 34.68, 130.6],
  ["M5", 34.68, 136.0],
  ["M5", 34.68, 141.4],
  ["M5", 34.68, 146.8],
  ["M5", 34.68, 152.2],
  ["M5", 40.08, 1.173],
  ["M5", 40.08, 6.4],
  ["M5", 40.08, 11.8],
  ["M5", 40.08, 17.2],
  ["M5", 40.08, 22.6],
  ["M5", 40.08, 28.0],
  ["M5", 40.08, 33.4],
  ["M5", 40.08, 38.8],
  ["M5", 40.08, 44.2],
  ["M5", 40.08, 49.6],
  ["M5", 40.08, 55.0],
  ["M5", 40.08, 60.4],
  ["M5", 40.08, 65.8],
  ["M5", 40.08, 71.2],
  ["M5", 40.08, 76.6],
  ["M5", 40.08, 82.0],
  ["M5", 40.08, 87.4],
  ["M5", 40.08, 92.8],
  ["M5", 40.08, 98.2],
  ["M5", 40.08, 103.6],
  ["M5", 40.08, 109.0],
  ["M5", 40.08, 114.4],
  ["M5", 40.08, 119.8],
  ["M5", 40.08, 125.2],
  ["M5", 40.08, 130.6],
  ["M5", 40.08, 136.0],
  ["M5", 40.08, 141.4],
  ["M5", 40.08, 146.8],
  ["M5", 40.08, 152.2],
  ["M5", 45.48, 1.173],
  ["M5", 45.48, 6.4],
  ["M5", 45.48, 11.8],
  ["M5", 45.48, 17.2],
  ["M5", 45.48, 22.6],
  ["M5", 45.48, 28.0],
  ["M5", 45.48, 33.4],
  ["M5", 45.48, 38.8],
  ["M5", 45.48, 44.2],
  ["M5", 45.48, 49.6],
  ["M5", 45.48, 55.0],
  ["M5", 45.48, 60.4],
  ["M5", 45.48, 65.8],
  ["M5", 45.48, 71.2],
  ["M5", 45.48, 76.6],
  ["M5", 45.48, 82.0],
  ["M5", 45.48, 87.4],
  ["M5", 45.48, 92.8],
  ["M5", 45.48, 98.2],
  ["M5", 45.48, 103.6],
  ["M5", 45.48, 109.0],
  ["M5", 45.48, 114.4],
  ["M5", 45.48, 119.8],
  ["M5", 45.48, 125.2],
  ["M5", 45.48, 130.6],
  ["M5", 45.48, 136.0],
  ["M5", 45.48, 141.4],
  ["M5", 45.48, 146.8],
  ["M5", 45.48, 152.2],
  ["M5", 50.88, 1.173],
  ["M5", 50.88, 6.4],
  ["M5", 50.88, 11.8],
  ["M5", 50.88, 17.2],
  ["M5", 50.88, 22.6],
  ["M5", 50.88, 28.0],
  ["M5", 50.88, 33.4],
  ["M5", 50.88, 38.8],
  ["M5", 50.88, 44.2],
  ["M5", 50.88, 49.6],
  ["M5", 50.88, 55.0],
  ["M5", 50.88, 60.4],
  ["M5", 50.88, 65.8],
  ["M5", 50.88, 71.2],
  ["M5", 50.88, 76.6],
  ["M5", 50.88, 82.0],
  ["M5", 50.88, 87.4],
  ["M5", 50.88, 92.8],
  ["M5", 50.88, 98.2],
  ["M5", 50.88, 103.6],
  ["M5", 50.88, 109.0],
  ["M5", 50.88, 114.4],
  ["M5", 50.88, 119.8],
  ["M5", 50.88, 125.2],
  ["M5", 50.88, 130.6],
  ["M5", 50.88, 136.0],
  ["M5", 50.88, 141.4],
  ["M5", 50.88, 146.8],
  ["M5", 50.88, 152.2],
  ["M5", 56.28, 1.173],
  ["M5", 56.28, 6.4],
  ["M5", 56.28, 11.8],
  ["M5", 56.28, 17.2],
  ["M5", 56.28, 22.6],
  ["M5", 56.28, 28.0],
  ["M5", 56.28, 33.4],
  ["M5", 56.28, 38.8],
  ["M5", 56.28, 44.2],
  ["M5", 56.28, 49.6],
  ["M5", 56.28, 55.0],
  ["M5", 56.28, 60.4],
  ["M5", 56.28, 65.8],
  ["M5", 56.28, 71.2],
  ["M5", 56.28, 76.6],
  ["M5", 56.28, 82.0],
  ["M5", 56.28, 87.4],
  ["M5", 56.28, 92.8],
  ["M5", 56.28, 98.2],
  ["M5", 56.28, 103.6],
  ["M5", 56.28, 109.0],
  ["M5", 56.28, 114.4],
  ["M5", 56.28, 119.8],
  ["M5", 56.28, 125.2],
  ["M5", 56.28, 130.6],
  ["M5", 56.28, 136.0],
  ["M5", 56.28, 141.4],
  ["M5", 56.28, 146.8],
  ["M5", 56.28, 152.2],
  ["M5", 59.724, 114.4],
  ["M5", 59.724, 119.8],
  ["M5", 59.724, 125.2],
  ["M5", 59.724, 130.6],
  ["M5", 59.724, 136.0],
  ["M5", 61.68, 1.173],
  ["M5", 61.68, 6.4],
  ["M5", 61.68, 11.8],
  ["M5", 61.68, 17.2],
  ["M5", 61.68, 22.6],
  ["M5", 61.68, 28.0],
  ["M5", 61.68, 33.4],
  ["M5", 61.68, 38.8],
  ["M5", 61.68, 44.2],
  ["M5", 61.68, 49.6],
  ["M5", 61.68, 55.0],
  ["M5", 61.68, 60.4],
  ["M5", 61.68, 65.8],
  ["M5", 61.68, 71.2],
  ["M5", 61.68, 76.6],
  ["M5", 61.68, 82.0],
  ["M5", 61.68, 87.4],
  ["M5", 61.68, 92.8],
  ["M5", 61.68, 98.2],
  ["M5", 61.68, 103.6],
  ["M5", 61.68, 109.0],
  ["M5", 61.68, 114.4],
  ["M5", 61.68, 119.8],
  ["M5", 61.68, 125.2],
  ["M5", 61.68, 130.6],
  ["M5", 61.68, 136.0],
  ["M5", 61.68, 141.4],
  ["M5", 61.68, 146.8],
  ["M5", 61.68, 152.2],
  ["M5", 67.08, 1.173],
  ["M5", 67.08, 6.4],
  ["M5", 67.08, 11.8],
  ["M5", 67.08, 17.2],
  ["M5", 67.08, 22.6],
  ["M5", 67.08, 28.0],
  ["M5", 67.08, 33.4],
  ["M5", 67.08, 38.8],
  ["M5", 67.08, 44.2],
  ["M5", 67.08, 49.6],
  ["M5", 67.08, 55.0],
  ["M5", 67.08, 60.4],
  ["M5", 67.08, 65.8],
  ["M5", 67.08, 71.2],
  ["M5", 67.08, 76.6],
  ["M5", 67.08, 82.0],
  ["M5", 67.08, 87.4],
  ["M5", 67.08, 92.8],
  ["M5", 67.08, 98.2],
  ["M5", 67.08, 103.6],
  ["M5", 67.08, 109.0],
  ["M5", 67.08, 114.4],
  ["M5", 67.08, 119.8],
  ["M5", 67.08, 125.2],
  ["M5", 67.08, 130.6],
  ["M5", 67.08, 136.0],
  ["M5", 67.08, 141.4],
  ["M5", 67.08, 146.8],
  ["M5", 67.08, 152.2],
]
