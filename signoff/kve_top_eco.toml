include = "signoff/kve_top.limits.toml"
design = "designs/kve_top_eco.json"
patience = 4

# Both clocks come from one source outside the block, axi_clk rising on every other rising edge of
# clk (the specification, Clocks and resets), so every path between them is timed as synchronous.
related_clocks = [["axi_clk", "clk"]]

# The top with merge's ECO (make kve_top-first-tokens): the top's own netlist and final database as
# the flow wrote them, unchanged, and its GDS streamed again with the ECO's merge GDS. There is no
# [frozen] table: its start would be this same database, which the check refuses.
[files]
synth = "build/flow/kve_top/results/1_synth.v"
odb = "build/flow/kve_top/results/6_final.odb"
gds = "build/eco/kve_top/results/6_final.gds"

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
lef = "build/eco/kve_merge/results/kve_merge.lef"
gds = "build/eco/kve_merge/results/6_final.gds"
lib = { slow = "build/eco/kve_merge/results/kve_merge_slow.lib", typical = "build/eco/kve_merge/results/kve_merge_typical.lib", fast = "build/eco/kve_merge/results/kve_merge_fast.lib" }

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


# The AXI responses are always OKAY, and the read data bits that no register and no bit of the ID
# word sets read as zero (the interface description, AXI4-Lite registers).
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]", "s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "AXI responses are always OKAY and these read data bits are zero in every register"

# Registers are 32-bit words at word addresses, and no register field lies above bit 15.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word addresses ignore the byte offset, and no writable field lies above bit 15"
