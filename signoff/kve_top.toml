include = "signoff/kve_top.limits.toml"
design = "designs/kve_top.json"
patience = 4

[files]
synth = "build/flow/kve_top/results/1_synth.v"
odb = "build/flow/kve_top/results/6_final.odb"
gds = "build/flow/kve_top/results/6_final.gds"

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
lib = { slow = "build/flow/kve_bank/results/kve_bank_slow.lib", fast = "build/flow/kve_bank/results/kve_bank_fast.lib" }

[[macro]]
name = "kve_merge"
lef = "build/flow/kve_merge/results/kve_merge.lef"
gds = "build/flow/kve_merge/results/6_final.gds"
lib = { slow = "build/flow/kve_merge/results/kve_merge_slow.lib", fast = "build/flow/kve_merge/results/kve_merge_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the physical flow"
