include = "signoff/cdpd_engine.limits.toml"
design = "designs/cdpd_engine.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cdpd_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cdpd_engine/base/6_final.odb"
gds = "build/flow/results/asap7/cdpd_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdpd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdpd_engine_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan and global placement"
