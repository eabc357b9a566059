include = "signoff/kve_merge.limits.toml"
design = "designs/kve_merge.json"

# the flow's build folder, which -D flow=... points elsewhere for a trial run
[vars]
flow = "build/flow"

[files]
synth = "$flow/kve_merge/results/1_synth.v"
odb = "$flow/kve_merge/results/6_final.odb"
gds = "$flow/kve_merge/results/6_final.gds"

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
files = ["tests/unit/merge/kve_merge_unit_tb.sv"]
plusargs = ["+seed=1"]

# The four result streams arrive aligned, so merge takes the beat kind from bank 3 alone. The
# other kinds are compared with it only by the aligned_streams assertion of the RTL.
[[allow]]
what = "unread_input"
names = ["res0_kind", "res1_kind", "res2_kind"]
reason = "the banks' result streams are aligned beat for beat, so the kind of bank 3 stands for all four; the assertion aligned_streams compares them in simulation"
