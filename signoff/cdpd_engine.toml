include = "signoff/cdpd_engine.limits.toml"
design = "designs/cdpd_engine.json"
patience = 4

[files]
synth = "build/flow/results/asap7/cdpd_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cdpd_engine/eco_vt/6_final.odb"
gds = "build/flow/results/asap7/cdpd_engine/eco_vt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdpd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdpd_engine_shift.sdc"]

# Port budgets of the partition, from the top's share of the core period: the top
# drives every engine input from a flop in the spine and captures every output in
# the collector, so it keeps 533 ps of the 888.9 ps period on either side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Tester budget in scan shift, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan and global placement"
