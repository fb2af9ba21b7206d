include = "signoff/cdpd_top.limits.toml"
design = "design.json"
patience = 8
# axi_clk is virtual and times only the AXI and monitor ports, whose registers run on core_clk
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/cdpd_top/results/asap7/cdpd_top/base/1_2_yosys.v"
odb = "build/cdpd_top/results/asap7/cdpd_top/eco_vt/6_final.odb"
gds = "build/cdpd_top/results/asap7/cdpd_top/eco_vt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdpd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdpd_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "cdpd_engine"
lef = "build/flow/views/cdpd_engine.lef"
gds = "build/flow/results/asap7/cdpd_engine/eco_vt/6_final.gds"
lib = { slow = "build/flow/views/cdpd_engine_slow.lib", typical = "build/flow/views/cdpd_engine_typical.lib", fast = "build/flow/views/cdpd_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan and global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both reset inputs are asynchronous at the pins and enter flop chains on core_clk, the AXI reset's behind the clock gate that axi_phase opens at axi_clk's edges"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_engine[*].u_engine.scan_in"]
modes = ["func"]
reason = "the functional SDC holds scan_en at 0 and leaves scan_in untimed, so no scan flop selects it; it moves only while the chains shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, as the interface gives, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words and the interface ignores address bits [1:0]"

[[fault]]
patch = "tests/faults/mean_valid_freeze.patch"
fails = "bench:run/test=loop"
