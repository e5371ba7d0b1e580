include = ["signoff/auriga_sch.limits.toml", "signoff/grades/auriga_sch_$grade.toml"]

# Speed grade of sched_clk: 893 MHz, or 950 MHz with -D grade=950
[vars]
grade = "893"
# Folder that the design and built files are read from: empty for the checkout, or an ECO's
# folder with its slash (flow/eco/eco.mk)
root = ""

# Scan ports, both modes: the tester's side of the chains takes 450 ps
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Functional ports during shift keep their functional budgets
[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

[[timing.port]]
name = "nic_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "pbus_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[mode]]
name = "func"
sdc = ["constraints/auriga_sch_func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/auriga_sch_shift.sdc"]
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

[[crossing]]
scheme = "reset"
from = ["sched_rst_n"]
modes = ["func"]
reason = "the scheduler reset is asynchronous at the pin and enters only the two-flop synchronizer"

# Bumps 50 um apart on each rail, each feeding the M9 straps under its 16 um pad
# (flow/scripts/power_sources.py)
[power]
sources.VDD = [
  ["M9", 31.68, 10.0],
  ["M9", 31.68, 16.0],
  ["M9", 31.68, 22.0],
  ["M9", 31.68, 60.0],
  ["M9", 31.68, 66.0],
  ["M9", 31.68, 72.0],
  ["M9", 31.68, 110.0],
  ["M9", 31.68, 116.0],
  ["M9", 31.68, 122.0],
  ["M9", 31.68, 160.0],
  ["M9", 31.68, 166.0],
  ["M9", 31.68, 172.0],
  ["M9", 74.88, 10.0],
  ["M9", 74.88, 16.0],
  ["M9", 74.88, 22.0],
  ["M9", 74.88, 60.0],
  ["M9", 74.88, 66.0],
  ["M9", 74.88, 72.0],
  ["M9", 74.88, 110.0],
  ["M9", 74.88, 116.0],
  ["M9", 74.88, 122.0],
  ["M9", 74.88, 160.0],
  ["M9", 74.88, 166.0],
  ["M9", 74.88, 172.0],
  ["M9", 85.68, 10.0],
  ["M9", 85.68, 16.0],
  ["M9", 85.68, 22.0],
  ["M9", 85.68, 60.0],
  ["M9", 85.68, 66.0],
  ["M9", 85.68, 72.0],
  ["M9", 85.68, 110.0],
  ["M9", 85.68, 116.0],
  ["M9", 85.68, 122.0],
  ["M9", 85.68, 160.0],
  ["M9", 85.68, 166.0],
  ["M9", 85.68, 172.0],
  ["M9", 128.88, 10.0],
  ["M9", 128.88, 16.0],
  ["M9", 128.88, 22.0],
  ["M9", 128.88, 60.0],
  ["M9", 128.88, 66.0],
  ["M9", 128.88, 72.0],
  ["M9", 128.88, 110.0],
  ["M9", 128.88, 116.0],
  ["M9", 128.88, 122.0],
  ["M9", 128.88, 160.0],
  ["M9", 128.88, 166.0],
  ["M9", 128.88, 172.0],
  ["M9", 139.68, 10.0],
  ["M9", 139.68, 16.0],
  ["M9", 139.68, 22.0],
  ["M9", 139.68, 60.0],
  ["M9", 139.68, 66.0],
  ["M9", 139.68, 72.0],
  ["M9", 139.68, 110.0],
  ["M9", 139.68, 116.0],
  ["M9", 139.68, 122.0],
  ["M9", 139.68, 160.0],
  ["M9", 139.68, 166.0],
  ["M9", 139.68, 172.0],
  ["M9", 182.88, 10.0],
  ["M9", 182.88, 16.0],
  ["M9", 182.88, 22.0],
  ["M9", 182.88, 60.0],
  ["M9", 182.88, 66.0],
  ["M9", 182.88, 72.0],
  ["M9", 182.88, 110.0],
  ["M9", 182.88, 116.0],
  ["M9", 182.88, 122.0],
  ["M9", 182.88, 160.0],
  ["M9", 182.88, 166.0],
  ["M9", 182.88, 172.0],
  ["M9", 226.08, 10.0],
  ["M9", 226.08, 16.0],
  ["M9", 226.08, 22.0],
  ["M9", 226.08, 60.0],
  ["M9", 226.08, 66.0],
  ["M9", 226.08, 72.0],
  ["M9", 226.08, 110.0],
  ["M9", 226.08, 116.0],
  ["M9", 226.08, 122.0],
  ["M9", 226.08, 160.0],
  ["M9", 226.08, 166.0],
  ["M9", 226.08, 172.0],
  ["M9", 236.88, 10.0],
  ["M9", 236.88, 16.0],
  ["M9", 236.88, 22.0],
  ["M9", 236.88, 60.0],
  ["M9", 236.88, 66.0],
  ["M9", 236.88, 72.0],
  ["M9", 236.88, 110.0],
  ["M9", 236.88, 116.0],
  ["M9", 236.88, 122.0],
  ["M9", 236.88, 160.0],
  ["M9", 236.88, 166.0],
  ["M9", 236.88, 172.0],
  ["M9", 280.08, 10.0],
  ["M9", 280.08, 16.0],
  ["M9", 280.08, 22.0],
  ["M9", 280.08, 60.0],
  ["M9", 280.08, 66.0],
  ["M9", 280.08, 72.0],
  ["M9", 280.08, 110.0],
  ["M9", 280.08, 116.0],
  ["M9", 280.08, 122.0],
  ["M9", 280.08, 160.0],
  ["M9", 280.08, 166.0],
  ["M9", 280.08, 172.0],
  ["M9", 334.08, 10.0],
  ["M9", 334.08, 16.0],
  ["M9", 334.08, 22.0],
  ["M9", 334.08, 60.0],
  ["M9", 334.08, 66.0],
  ["M9", 334.08, 72.0],
  ["M9", 334.08, 110.0],
  ["M9", 334.08, 116.0],
  ["M9", 334.08, 122.0],
  ["M9", 334.08, 160.0],
  ["M9", 334.08, 166.0],
  ["M9", 334.08, 172.0],
]
sources.VSS = [
  ["M9", 26.68, 35.0],
  ["M9", 26.68, 41.0],
  ["M9", 26.68, 47.0],
  ["M9", 26.68, 85.0],
  ["M9", 26.68, 91.0],
  ["M9", 26.68, 97.0],
  ["M9", 26.68, 135.0],
  ["M9", 26.68, 141.0],
  ["M9", 26.68, 147.0],
  ["M9", 37.48, 35.0],
  ["M9", 37.48, 41.0],
  ["M9", 37.48, 47.0],
  ["M9", 37.48, 85.0],
  ["M9", 37.48, 91.0],
  ["M9", 37.48, 97.0],
  ["M9", 37.48, 135.0],
  ["M9", 37.48, 141.0],
  ["M9", 37.48, 147.0],
  ["M9", 80.68, 35.0],
  ["M9", 80.68, 41.0],
  ["M9", 80.68, 47.0],
  ["M9", 80.68, 85.0],
  ["M9", 80.68, 91.0],
  ["M9", 80.68, 97.0],
  ["M9", 80.68, 135.0],
  ["M9", 80.68, 141.0],
  ["M9", 80.68, 147.0],
  ["M9", 134.68, 35.0],
  ["M9", 134.68, 41.0],
  ["M9", 134.68, 47.0],
  ["M9", 134.68, 85.0],
  ["M9", 134.68, 91.0],
  ["M9", 134.68, 97.0],
  ["M9", 134.68, 135.0],
  ["M9", 134.68, 141.0],
  ["M9", 134.68, 147.0],
  ["M9", 177.88, 35.0],
  ["M9", 177.88, 41.0],
  ["M9", 177.88, 47.0],
  ["M9", 177.88, 85.0],
  ["M9", 177.88, 91.0],
  ["M9", 177.88, 97.0],
  ["M9", 177.88, 135.0],
  ["M9", 177.88, 141.0],
  ["M9", 177.88, 147.0],
  ["M9", 188.68, 35.0],
  ["M9", 188.68, 41.0],
  ["M9", 188.68, 47.0],
  ["M9", 188.68, 85.0],
  ["M9", 188.68, 91.0],
  ["M9", 188.68, 97.0],
  ["M9", 188.68, 135.0],
  ["M9", 188.68, 141.0],
  ["M9", 188.68, 147.0],
  ["M9", 231.88, 35.0],
  ["M9", 231.88, 41.0],
  ["M9", 231.88, 47.0],
  ["M9", 231.88, 85.0],
  ["M9", 231.88, 91.0],
  ["M9", 231.88, 97.0],
  ["M9", 231.88, 135.0],
  ["M9", 231.88, 141.0],
  ["M9", 231.88, 147.0],
  ["M9", 275.08, 35.0],
  ["M9", 275.08, 41.0],
  ["M9", 275.08, 47.0],
  ["M9", 275.08, 85.0],
  ["M9", 275.08, 91.0],
  ["M9", 275.08, 97.0],
  ["M9", 275.08, 135.0],
  ["M9", 275.08, 141.0],
  ["M9", 275.08, 147.0],
  ["M9", 285.88, 35.0],
  ["M9", 285.88, 41.0],
  ["M9", 285.88, 47.0],
  ["M9", 285.88, 85.0],
  ["M9", 285.88, 91.0],
  ["M9", 285.88, 97.0],
  ["M9", 285.88, 135.0],
  ["M9", 285.88, 141.0],
  ["M9", 285.88, 147.0],
  ["M9", 329.08, 35.0],
  ["M9", 329.08, 41.0],
  ["M9", 329.08, 47.0],
  ["M9", 329.08, 85.0],
  ["M9", 329.08, 91.0],
  ["M9", 329.08, 97.0],
  ["M9", 329.08, 135.0],
  ["M9", 329.08, 141.0],
  ["M9", 329.08, 147.0],
  ["M9", 339.88, 35.0],
  ["M9", 339.88, 41.0],
  ["M9", 339.88, 47.0],
  ["M9", 339.88, 85.0],
  ["M9", 339.88, 91.0],
  ["M9", 339.88, 97.0],
  ["M9", 339.88, 135.0],
  ["M9", 339.88, 141.0],
  ["M9", 339.88, 147.0],
]

[[allow]]
what = "unread_input"
names = ["nic_data[86]", "nic_data[87]", "nic_data[88]", "nic_data[89]", "nic_data[90]", "nic_data[91]", "nic_data[92]", "nic_data[93]", "nic_data[94]", "nic_data[95]", "nic_data[96]", "nic_data[97]", "nic_data[98]", "nic_data[99]", "nic_data[100]", "nic_data[101]", "nic_data[102]", "nic_data[103]", "nic_data[104]", "nic_data[105]", "nic_data[106]", "nic_data[107]", "nic_data[108]", "nic_data[109]", "nic_data[110]", "nic_data[111]", "nic_data[112]", "nic_data[113]", "nic_data[114]", "nic_data[115]", "nic_data[116]", "nic_data[117]", "nic_data[118]", "nic_data[119]", "nic_data[120]", "nic_data[121]", "nic_data[122]", "nic_data[123]", "nic_data[124]", "nic_data[125]", "nic_data[214]", "nic_data[215]", "nic_data[216]", "nic_data[217]", "nic_data[218]", "nic_data[219]", "nic_data[220]", "nic_data[221]", "nic_data[222]", "nic_data[223]", "nic_data[224]", "nic_data[225]", "nic_data[226]", "nic_data[227]", "nic_data[228]", "nic_data[229]", "nic_data[230]", "nic_data[231]", "nic_data[232]", "nic_data[233]", "nic_data[234]", "nic_data[235]", "nic_data[236]", "nic_data[237]", "nic_data[238]", "nic_data[239]", "nic_data[240]", "nic_data[241]", "nic_data[242]", "nic_data[243]", "nic_data[244]", "nic_data[245]", "nic_data[246]", "nic_data[247]", "nic_data[248]", "nic_data[249]", "nic_data[250]", "nic_data[251]", "nic_data[252]", "nic_data[253]"]
reason = "bits 125 to 86 of each ingress word are reserved and ignored by every operation code"
