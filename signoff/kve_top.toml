include = "signoff/kve_top.limits.toml"
design = "designs/kve_top.json"
patience = 4

# Both clocks come from one source outside the block, axi_clk rising on every other rising edge of
# clk (the specification, Clocks and resets), so every path between them is timed as synchronous.
related_clocks = [["axi_clk", "clk"]]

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

# The func SDC excludes the setup of paths from scan_in (the flow description, Exceptions), so the
# ports count as asynchronous there. With scan_en held at 0 every scan flop captures D: a scan input
# reaches only the SI pins of the chains' first flops, here behind the partitions' scan_in pins,
# and no register takes its value. Shift mode times the same paths.
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only unselected SI pins with scan_en held at 0; timed in shift mode"

