include = "signoff/lse_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lse_slice/1_synth.v"
odb = "build/lse_slice/6_final.odb"
gds = "build/lse_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lse_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lse_slice.shift.sdc"]

# SHIFT-MODE PORT BUDGETS
# The tester drives and samples every port at 100 MHz; 2 ns in and out is a fifth of the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# FUNCTIONAL-MODE TEST AND CLOCK PORTS
# Scan ports keep 20% of their clock's period in functional mode too, as in the SDC.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# The resets are asynchronous pins bounded by set_max_delay, so they carry a driver and no budget.
[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by location after placement"
