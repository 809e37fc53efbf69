include = "signoff/cull_unit.limits.toml"
design = "design.json"

# The top's layout is 2.7 times the slice's with four slices' GDS inside, and
# its unfinished routing leaves many markers: every tool gets three times its
# time-out.
patience = 3

# Slice views: the routed partition's abstract and timing views, one corner a
# session. Before they exist, -D slice_views=build/cull_unit/slice_views names
# the top's provisional ones (budget timing, the partition's floorplan outline).
[vars]
slice_views = "build/cull_slice/views"

[files]
synth = "build/cull_unit/results/asap7/cull_unit/base/1_2_yosys.v"
odb = "build/cull_unit/results/asap7/cull_unit/scan/6_final.odb"
gds = "build/cull_unit/results/asap7/cull_unit/scan/6_final.gds"

# Scan
# Every top register becomes its SDFH twin under its own name, and each chain
# runs from its slice's scan output through a band of top registers to the
# scan output, which the RTL ties low. Lockup latches sit where a chain leaves
# a slice and where it crosses between the core and control clocks. All of it
# is added to the placed layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and their buffers are added after placement"

# Clock gates that synthesis infers
# Synthesis puts a clock gate on each register group with a common enable
# (eight registers or more) and ties its test enable to test_mode, which
# opens the gate in test. The RTL's enables have no such input, so the
# comparison holds test_mode at its functional value.
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "synthesis"
reason = "synthesis ties the test enable of every clock gate it infers to test_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) of the scan chains, open while the clock is low, where a chain changes clock branch"

# The control registers answer every access OKAY, take word addresses, hold
# at most six bits and are written whole (byte strobe 0 alone); the RTL
# gathers the unread bits in control_regs' unused_bits.
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access is answered OKAY"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
         "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
         "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "word addresses, registers of at most six bits written whole: address bits 1:0, data bits 31:6 and byte strobes 3:1 are not read"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.v"]

[[macro]]
name = "cull_slice"
lef = "$slice_views/cull_slice.lef"
gds = "build/cull_slice/results/asap7/cull_slice/scan/6_final.gds"
lib = { slow = "$slice_views/cull_slice_slow.lib", typical = "$slice_views/cull_slice_typical.lib", fast = "$slice_views/cull_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cull_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cull_unit_shift.sdc"]

# Supply bumps
# 16 um pads, 30 um apart for each rail, VSS offset 15 um from VDD in both
# directions. Each pad feeds its rail's M9 strap (VDD straps span x = 25.2
# to 29.2 + 30k, VSS straps 10.2 to 14.2 + 30k) at three points 6 um apart
# under the pad, on the strap's east edge. Pads stay 8 um inside the die, so
# the easternmost VDD strap has none.
[power]
sources.VDD = [
    ["M9", 29.2, 9.0], ["M9", 29.2, 15.0], ["M9", 29.2, 21.0],
    ["M9", 29.2, 39.0], ["M9", 29.2, 45.0], ["M9", 29.2, 51.0],
    ["M9", 29.2, 69.0], ["M9", 29.2, 75.0], ["M9", 29.2, 81.0],
    ["M9", 29.2, 99.0], ["M9", 29.2, 105.0], ["M9", 29.2, 111.0],
    ["M9", 29.2, 129.0], ["M9", 29.2, 135.0], ["M9", 29.2, 141.0],
    ["M9", 29.2, 159.0], ["M9", 29.2, 165.0], ["M9", 29.2, 171.0],
    ["M9", 29.2, 189.0], ["M9", 29.2, 195.0], ["M9", 29.2, 201.0],
    ["M9", 59.2, 9.0], ["M9", 59.2, 15.0], ["M9", 59.2, 21.0],
    ["M9", 59.2, 39.0], ["M9", 59.2, 45.0], ["M9", 59.2, 51.0],
    ["M9", 59.2, 69.0], ["M9", 59.2, 75.0], ["M9", 59.2, 81.0],
    ["M9", 59.2, 99.0], ["M9", 59.2, 105.0], ["M9", 59.2, 111.0],
    ["M9", 59.2, 129.0], ["M9", 59.2, 135.0], ["M9", 59.2, 141.0],
    ["M9", 59.2, 159.0], ["M9", 59.2, 165.0], ["M9", 59.2, 171.0],
    ["M9", 59.2, 189.0], ["M9", 59.2, 195.0], ["M9", 59.2, 201.0],
    ["M9", 89.2, 9.0], ["M9", 89.2, 15.0], ["M9", 89.2, 21.0],
    ["M9", 89.2, 39.0], ["M9", 89.2, 45.0], ["M9", 89.2, 51.0],
    ["M9", 89.2, 69.0], ["M9", 89.2, 75.0], ["M9", 89.2, 81.0],
    ["M9", 89.2, 99.0], ["M9", 89.2, 105.0], ["M9", 89.2, 111.0],
    ["M9", 89.2, 129.0], ["M9", 89.2, 135.0], ["M9", 89.2, 141.0],
    ["M9", 89.2, 159.0], ["M9", 89.2, 165.0], ["M9", 89.2, 171.0],
    ["M9", 89.2, 189.0], ["M9", 89.2, 195.0], ["M9", 89.2, 201.0],
    ["M9", 119.2, 9.0], ["M9", 119.2, 15.0], ["M9", 119.2, 21.0],
    ["M9", 119.2, 39.0], ["M9", 119.2, 45.0], ["M9", 119.2, 51.0],
    ["M9", 119.2, 69.0], ["M9", 119.2, 75.0], ["M9", 119.2, 81.0],
    ["M9", 119.2, 99.0], ["M9", 119.2, 105.0], ["M9", 119.2, 111.0],
    ["M9", 119.2, 129.0], ["M9", 119.2, 135.0], ["M9", 119.2, 141.0],
    ["M9", 119.2, 159.0], ["M9", 119.2, 165.0], ["M9", 119.2, 171.0],
    ["M9", 119.2, 189.0], ["M9", 119.2, 195.0], ["M9", 119.2, 201.0],
    ["M9", 149.2, 9.0], ["M9", 149.2, 15.0], ["M9", 149.2, 21.0],
    ["M9", 149.2, 39.0], ["M9", 149.2, 45.0], ["M9", 149.2, 51.0],
    ["M9", 149.2, 69.0], ["M9", 149.2, 75.0], ["M9", 149.2, 81.0],
    ["M9", 149.2, 99.0], ["M9", 149.2, 105.0], ["M9", 149.2, 111.0],
    ["M9", 149.2, 129.0], ["M9", 149.2, 135.0], ["M9", 149.2, 141.0],
    ["M9", 149.2, 159.0], ["M9", 149.2, 165.0], ["M9", 149.2, 171.0],
    ["M9", 149.2, 189.0], ["M9", 149.2, 195.0], ["M9", 149.2, 201.0],
    ["M9", 179.2, 9.0], ["M9", 179.2, 15.0], ["M9", 179.2, 21.0],
    ["M9", 179.2, 39.0], ["M9", 179.2, 45.0], ["M9", 179.2, 51.0],
    ["M9", 179.2, 69.0], ["M9", 179.2, 75.0], ["M9", 179.2, 81.0],
    ["M9", 179.2, 99.0], ["M9", 179.2, 105.0], ["M9", 179.2, 111.0],
    ["M9", 179.2, 129.0], ["M9", 179.2, 135.0], ["M9", 179.2, 141.0],
    ["M9", 179.2, 159.0], ["M9", 179.2, 165.0], ["M9", 179.2, 171.0],
    ["M9", 179.2, 189.0], ["M9", 179.2, 195.0], ["M9", 179.2, 201.0],
    ["M9", 209.2, 9.0], ["M9", 209.2, 15.0], ["M9", 209.2, 21.0],
    ["M9", 209.2, 39.0], ["M9", 209.2, 45.0], ["M9", 209.2, 51.0],
    ["M9", 209.2, 69.0], ["M9", 209.2, 75.0], ["M9", 209.2, 81.0],
    ["M9", 209.2, 99.0], ["M9", 209.2, 105.0], ["M9", 209.2, 111.0],
    ["M9", 209.2, 129.0], ["M9", 209.2, 135.0], ["M9", 209.2, 141.0],
    ["M9", 209.2, 159.0], ["M9", 209.2, 165.0], ["M9", 209.2, 171.0],
    ["M9", 209.2, 189.0], ["M9", 209.2, 195.0], ["M9", 209.2, 201.0],
    ["M9", 239.2, 9.0], ["M9", 239.2, 15.0], ["M9", 239.2, 21.0],
    ["M9", 239.2, 39.0], ["M9", 239.2, 45.0], ["M9", 239.2, 51.0],
    ["M9", 239.2, 69.0], ["M9", 239.2, 75.0], ["M9", 239.2, 81.0],
    ["M9", 239.2, 99.0], ["M9", 239.2, 105.0], ["M9", 239.2, 111.0],
    ["M9", 239.2, 129.0], ["M9", 239.2, 135.0], ["M9", 239.2, 141.0],
    ["M9", 239.2, 159.0], ["M9", 239.2, 165.0], ["M9", 239.2, 171.0],
    ["M9", 239.2, 189.0], ["M9", 239.2, 195.0], ["M9", 239.2, 201.0],
    ["M9", 269.2, 9.0], ["M9", 269.2, 15.0], ["M9", 269.2, 21.0],
    ["M9", 269.2, 39.0], ["M9", 269.2, 45.0], ["M9", 269.2, 51.0],
    ["M9", 269.2, 69.0], ["M9", 269.2, 75.0], ["M9", 269.2, 81.0],
    ["M9", 269.2, 99.0], ["M9", 269.2, 105.0], ["M9", 269.2, 111.0],
    ["M9", 269.2, 129.0], ["M9", 269.2, 135.0], ["M9", 269.2, 141.0],
    ["M9", 269.2, 159.0], ["M9", 269.2, 165.0], ["M9", 269.2, 171.0],
    ["M9", 269.2, 189.0], ["M9", 269.2, 195.0], ["M9", 269.2, 201.0],
    ["M9", 299.2, 9.0], ["M9", 299.2, 15.0], ["M9", 299.2, 21.0],
    ["M9", 299.2, 39.0], ["M9", 299.2, 45.0], ["M9", 299.2, 51.0],
    ["M9", 299.2, 69.0], ["M9", 299.2, 75.0], ["M9", 299.2, 81.0],
    ["M9", 299.2, 99.0], ["M9", 299.2, 105.0], ["M9", 299.2, 111.0],
    ["M9", 299.2, 129.0], ["M9", 299.2, 135.0], ["M9", 299.2, 141.0],
    ["M9", 299.2, 159.0], ["M9", 299.2, 165.0], ["M9", 299.2, 171.0],
    ["M9", 299.2, 189.0], ["M9", 299.2, 195.0], ["M9", 299.2, 201.0],
]
sources.VSS = [
    ["M9", 14.2, 24.0], ["M9", 14.2, 30.0], ["M9", 14.2, 36.0],
    ["M9", 14.2, 54.0], ["M9", 14.2, 60.0], ["M9", 14.2, 66.0],
    ["M9", 14.2, 84.0], ["M9", 14.2, 90.0], ["M9", 14.2, 96.0],
    ["M9", 14.2, 114.0], ["M9", 14.2, 120.0], ["M9", 14.2, 126.0],
    ["M9", 14.2, 144.0], ["M9", 14.2, 150.0], ["M9", 14.2, 156.0],
    ["M9", 14.2, 174.0], ["M9", 14.2, 180.0], ["M9", 14.2, 186.0],
    ["M9", 44.2, 24.0], ["M9", 44.2, 30.0], ["M9", 44.2, 36.0],
    ["M9", 44.2, 54.0], ["M9", 44.2, 60.0], ["M9", 44.2, 66.0],
    ["M9", 44.2, 84.0], ["M9", 44.2, 90.0], ["M9", 44.2, 96.0],
    ["M9", 44.2, 114.0], ["M9", 44.2, 120.0], ["M9", 44.2, 126.0],
    ["M9", 44.2, 144.0], ["M9", 44.2, 150.0], ["M9", 44.2, 156.0],
    ["M9", 44.2, 174.0], ["M9", 44.2, 180.0], ["M9", 44.2, 186.0],
    ["M9", 74.2, 24.0], ["M9", 74.2, 30.0], ["M9", 74.2, 36.0],
    ["M9", 74.2, 54.0], ["M9", 74.2, 60.0], ["M9", 74.2, 66.0],
    ["M9", 74.2, 84.0], ["M9", 74.2, 90.0], ["M9", 74.2, 96.0],
    ["M9", 74.2, 114.0], ["M9", 74.2, 120.0], ["M9", 74.2, 126.0],
    ["M9", 74.2, 144.0], ["M9", 74.2, 150.0], ["M9", 74.2, 156.0],
    ["M9", 74.2, 174.0], ["M9", 74.2, 180.0], ["M9", 74.2, 186.0],
    ["M9", 104.2, 24.0], ["M9", 104.2, 30.0], ["M9", 104.2, 36.0],
    ["M9", 104.2, 54.0], ["M9", 104.2, 60.0], ["M9", 104.2, 66.0],
    ["M9", 104.2, 84.0], ["M9", 104.2, 90.0], ["M9", 104.2, 96.0],
    ["M9", 104.2, 114.0], ["M9", 104.2, 120.0], ["M9", 104.2, 126.0],
    ["M9", 104.2, 144.0], ["M9", 104.2, 150.0], ["M9", 104.2, 156.0],
    ["M9", 104.2, 174.0], ["M9", 104.2, 180.0], ["M9", 104.2, 186.0],
    ["M9", 134.2, 24.0], ["M9", 134.2, 30.0], ["M9", 134.2, 36.0],
    ["M9", 134.2, 54.0], ["M9", 134.2, 60.0], ["M9", 134.2, 66.0],
    ["M9", 134.2, 84.0], ["M9", 134.2, 90.0], ["M9", 134.2, 96.0],
    ["M9", 134.2, 114.0], ["M9", 134.2, 120.0], ["M9", 134.2, 126.0],
    ["M9", 134.2, 144.0], ["M9", 134.2, 150.0], ["M9", 134.2, 156.0],
    ["M9", 134.2, 174.0], ["M9", 134.2, 180.0], ["M9", 134.2, 186.0],
    ["M9", 164.2, 24.0], ["M9", 164.2, 30.0], ["M9", 164.2, 36.0],
    ["M9", 164.2, 54.0], ["M9", 164.2, 60.0], ["M9", 164.2, 66.0],
    ["M9", 164.2, 84.0], ["M9", 164.2, 90.0], ["M9", 164.2, 96.0],
    ["M9", 164.2, 114.0], ["M9", 164.2, 120.0], ["M9", 164.2, 126.0],
    ["M9", 164.2, 144.0], ["M9", 164.2, 150.0], ["M9", 164.2, 156.0],
    ["M9", 164.2, 174.0], ["M9", 164.2, 180.0], ["M9", 164.2, 186.0],
    ["M9", 194.2, 24.0], ["M9", 194.2, 30.0], ["M9", 194.2, 36.0],
    ["M9", 194.2, 54.0], ["M9", 194.2, 60.0], ["M9", 194.2, 66.0],
    ["M9", 194.2, 84.0], ["M9", 194.2, 90.0], ["M9", 194.2, 96.0],
    ["M9", 194.2, 114.0], ["M9", 194.2, 120.0], ["M9", 194.2, 126.0],
    ["M9", 194.2, 144.0], ["M9", 194.2, 150.0], ["M9", 194.2, 156.0],
    ["M9", 194.2, 174.0], ["M9", 194.2, 180.0], ["M9", 194.2, 186.0],
    ["M9", 224.2, 24.0], ["M9", 224.2, 30.0], ["M9", 224.2, 36.0],
    ["M9", 224.2, 54.0], ["M9", 224.2, 60.0], ["M9", 224.2, 66.0],
    ["M9", 224.2, 84.0], ["M9", 224.2, 90.0], ["M9", 224.2, 96.0],
    ["M9", 224.2, 114.0], ["M9", 224.2, 120.0], ["M9", 224.2, 126.0],
    ["M9", 224.2, 144.0], ["M9", 224.2, 150.0], ["M9", 224.2, 156.0],
    ["M9", 224.2, 174.0], ["M9", 224.2, 180.0], ["M9", 224.2, 186.0],
    ["M9", 254.2, 24.0], ["M9", 254.2, 30.0], ["M9", 254.2, 36.0],
    ["M9", 254.2, 54.0], ["M9", 254.2, 60.0], ["M9", 254.2, 66.0],
    ["M9", 254.2, 84.0], ["M9", 254.2, 90.0], ["M9", 254.2, 96.0],
    ["M9", 254.2, 114.0], ["M9", 254.2, 120.0], ["M9", 254.2, 126.0],
    ["M9", 254.2, 144.0], ["M9", 254.2, 150.0], ["M9", 254.2, 156.0],
    ["M9", 254.2, 174.0], ["M9", 254.2, 180.0], ["M9", 254.2, 186.0],
    ["M9", 284.2, 24.0], ["M9", 284.2, 30.0], ["M9", 284.2, 36.0],
    ["M9", 284.2, 54.0], ["M9", 284.2, 60.0], ["M9", 284.2, 66.0],
    ["M9", 284.2, 84.0], ["M9", 284.2, 90.0], ["M9", 284.2, 96.0],
    ["M9", 284.2, 114.0], ["M9", 284.2, 120.0], ["M9", 284.2, 126.0],
    ["M9", 284.2, 144.0], ["M9", 284.2, 150.0], ["M9", 284.2, 156.0],
    ["M9", 284.2, 174.0], ["M9", 284.2, 180.0], ["M9", 284.2, 186.0],
    ["M9", 314.2, 24.0], ["M9", 314.2, 30.0], ["M9", 314.2, 36.0],
    ["M9", 314.2, 54.0], ["M9", 314.2, 60.0], ["M9", 314.2, 66.0],
    ["M9", 314.2, 84.0], ["M9", 314.2, 90.0], ["M9", 314.2, 96.0],
    ["M9", 314.2, 114.0], ["M9", 314.2, 120.0], ["M9", 314.2, 126.0],
    ["M9", 314.2, 144.0], ["M9", 314.2, 150.0], ["M9", 314.2, 156.0],
    ["M9", 314.2, 174.0], ["M9", 314.2, 180.0], ["M9", 314.2, 186.0],
]

# Activity from the workload run in its own order, one of the four runs whose
# names hold "workload"
workload = "test=workload"

# Port budgets beyond the specification's
# The clock phase and the resets are registered at the port like the links and
# get half the cycle. Scan ports carry no function in functional mode
# (scan_en is held at 0 and the test controller holds them still), so there
# they get a token 100 ps (a budget must be above zero); every port has 2 ns
# of the 10 ns cycle in shift.
[[timing.port]]
name = ["ctl_phase", "rst_n", "ctl_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
