include = "signoff/kirkbean_scm_dense_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/synth.v"
odb = "build/dense/eco1/flow_back/6_final.odb"
gds = "build/dense/eco1/flow_back/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/tb/macros/fakeram7_256x32.sv"]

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
names = [
  "axi_awprot", "axi_arprot", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]",
  "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]",
  "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]",
  "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]",
  "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]",
  "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
  "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "AXI4-Lite protection attributes are accepted and not used, the descriptor's reserved bits 127:95 are ignored, and no register has a writable bit above 15, so the upper two bytes of write data and their strobes are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "flit_hdr[61]", "flit_hdr[63]"]
reason = "responses are OKAY or SLVERR only, the top context bit is 0 with 20 contexts, and header bit 63 is spare"

[[allow]]
what = "latch"
names = ["scan_lockup_5"]
reason = "the lockup latch that joins the register-domain scan segment to the core flops"

# Both resets enter two-flop synchronizers, with no bypass in test
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_rst_sync.first_stage"]
reason = "asynchronous core reset at the pin"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_clock_reset.u_reg_rst_core_sync.first_stage", "u_clock_reset.u_reg_rst_sync.first_stage"]
reason = "asynchronous register reset at the pin, synchronized into the register domain and into the core domain"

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

# ECO 1 against the released layout
[frozen]
start = "build/dense/flow_back/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []

# The ECO's own targets, twice the estimates of the specification's section ECO 1
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 1950

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 15000
