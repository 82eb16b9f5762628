include = ["signoff/upt.limits.toml", "signoff/upt.bumps.toml"]
design = "design.json"

# 136,000 cells and ten SRAMs: every tool gets three times its usual time
patience = 3

[files]
synth = "build/upt/synth/upt_synth.v"
odb = "build/upt/final/upt.odb"
gds = "build/upt/final/upt.gds"

[[mode]]
name = "func"
sdc = ["flow/upt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/upt_shift.sdc"]

# clock pin, both modes
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# reset, south: comes from a register of the chip's reset synchronizer
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan enable: held by case analysis in both modes (0 in func, 1 in shift), so it has no delay
[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan data in shift mode, at 100 MHz from the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan data in func mode: no functional path, half a cycle like the reset
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dmp_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Release 1.1 outline, fixed at its RTL freeze: 56% utilization at 3:2 for the
# frozen netlist, die 285.930 x 192.240 um (54,967 um2). The goal is the area
# recovery's, at least 10% under release 1.0's die.
[[goal]]
figure = "die_area_um2"
max = 55000

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# the bump feed points follow the power grid
[[rebuilt]]
built = "build/upt/pdn/upt.bumps.toml"
committed = "signoff/upt.bumps.toml"

# Bits 43 to 33 of a record are zero in both record kinds, and the kind in bits
# 63 to 60 is 1 or 2, so bits 63 and 62 are zero too (interface specification,
# Records).
[[allow]]
what = "constant_output"
names = ["mac_data[33]", "mac_data[34]", "mac_data[35]", "mac_data[36]", "mac_data[37]",
  "mac_data[38]", "mac_data[39]", "mac_data[40]", "mac_data[41]", "mac_data[42]",
  "mac_data[43]", "mac_data[62]", "mac_data[63]"]
reason = "record bits that the specification holds at zero"
