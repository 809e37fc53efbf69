include = "signoff/cull_slice.limits.toml"
design = "designs/cull_slice.json"

[files]
synth = "build/cull_slice/results/asap7/cull_slice/base/1_2_yosys.v"
odb = "build/cull_slice/results/asap7/cull_slice/scan/6_final.odb"
gds = "build/cull_slice/results/asap7/cull_slice/scan/6_final.gds"

# Scan
# Every register becomes its SDFH twin under its own name, scan_en drives the
# scan enables through a buffer tree, and buffers join the scan ports to the
# chains. All of it is added to the placed layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their buffers are added after placement"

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

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.v"]

# The top's own memories, which the slice's bench simulates around it
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/cull_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cull_slice_shift.sdc"]

# Activity from the workload run in its own order, one of the four runs whose
# names hold "workload"
[power]
workload = "test=workload"

# Port budgets
# Both ends of every slice link are registers, so the slice and the top each
# take half the cycle of the wire between them.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]", "rec_data[58]",
         "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[62]", "rec_data[63]"]
reason = "order queue word bits 63:53 are zero by the interface"

[[allow]]
what = "unread_input"
names = ["idx_first"]
reason = "the slice counts triangle numbers itself at its issue stage, which the interface allows"
