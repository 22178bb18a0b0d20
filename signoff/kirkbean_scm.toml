include = "signoff/kirkbean_scm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow_back/6_final.odb"
gds = "build/flow_back/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan capture runs at the shift rate
[[timing.clock]]
name = ["capture_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "desc_data[95]"]
reason = "AXI4-Lite protection attributes are accepted and not used, and the descriptor's reserved bits are ignored"

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# reg_phase is sampled by the AXI master beside the west edge
[[timing.port]]
name = ["reg_phase"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Scan data is idle in func and gets the north budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# The tester drives and strobes every pin with 30% of the 10 ns test period outside
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
