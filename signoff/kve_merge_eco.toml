include = "signoff/kve_merge.limits.toml"
design = "designs/kve_merge_eco.json"

# the ECO's build folder and the flow's, whose final database the ECO starts from
[vars]
eco = "build/eco"
flow = "build/flow"

[files]
synth = "$eco/kve_merge/results/1_synth.v"
odb = "$eco/kve_merge/results/6_final.odb"
gds = "$eco/kve_merge/results/6_final.gds"

# Outline, pins and ports stay for the top, and no placed cell of the frozen database moves.
[frozen]
start = "$flow/kve_merge/results/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement", "logic"]
except = ["u_eligibility.eligible"]
reason = "the late change: slots 0 to 3 are never eligible, so the register's next state is also held low while slot[10:2] is zero"

# partition port budgets, derived in the flow document
[[timing.port]]
name = "*"
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/kve_merge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kve_merge_shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the physical flow"

# merge's own ports: normalization beats, outputs and lists from crafted statistics and increments
[[extra_bench]]
top = "kve_merge_unit_tb"
files = ["build/eco/src/tests/unit/merge/kve_merge_unit_tb.sv"]
plusargs = ["+seed=1 +vectors=build/eco/src/tests/cases/merge"]

# The four result streams arrive aligned, so merge takes the beat kind from bank 3 alone. The
# other kinds are compared with it only by the aligned_streams assertion of the RTL.
[[allow]]
what = "unread_input"
names = ["res0_kind", "res1_kind", "res2_kind"]
reason = "the banks' result streams are aligned beat for beat, so the kind of bank 3 stands for all four; the assertion aligned_streams compares them in simulation"
