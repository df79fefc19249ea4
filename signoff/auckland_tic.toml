include = "signoff/auckland_tic.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/auckland_tic/base/1_synth.v"
odb = "build/flow/results/asap7/auckland_tic/base/6_final.odb"
gds = "build/flow/results/asap7/auckland_tic/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/auckland_tic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/auckland_tic_shift.sdc"]

# macro views are the kit's; the behavioural models are ours
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after floorplan and global placement"

[power]
mode = "func"
workload = "test=workload"
