include = "signoff/kve_top.limits.toml"
design = "designs/kve_top.json"
patience = 4

[files]
synth = "build/flow/kve_top/results/1_synth.v"
odb = "build/flow/kve_top/results/6_final.odb"
gds = "build/flow/kve_top/results/6_final.gds"

# resets and scan ports in functional mode, and every port in shift mode
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.411]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/kve_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kve_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "kve_bank"
lef = "build/flow/kve_bank/results/kve_bank.lef"
gds = "build/flow/kve_bank/results/6_final.gds"
lib = { slow = "build/flow/kve_bank/results/kve_bank_slow.lib", typical = "build/flow/kve_bank/results/kve_bank_typical.lib", fast = "build/flow/kve_bank/results/kve_bank_fast.lib" }

[[macro]]
name = "kve_merge"
lef = "build/flow/kve_merge/results/kve_merge.lef"
gds = "build/flow/kve_merge/results/6_final.gds"
lib = { slow = "build/flow/kve_merge/results/kve_merge_slow.lib", typical = "build/flow/kve_merge/results/kve_merge_typical.lib", fast = "build/flow/kve_merge/results/kve_merge_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the physical flow"
