# Engine partition flow

CDPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CDPD_CONSTRAINTS = $(CDPD_ROOT)/constraints
export CDPD_FLOW = $(CDPD_ROOT)/flow

# Design
export PLATFORM = asap7
export DESIGN_NAME = cdpd_engine
export DESIGN_NICKNAME = cdpd_engine
ifeq ($(origin VERILOG_FILES),undefined)
  export VERILOG_FILES := $(addprefix $(CDPD_ROOT)/,$(shell python3 -c \
    "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    $(CDPD_ROOT)/designs/cdpd_engine.json))
endif
export SDC_FILE = $(CDPD_CONSTRAINTS)/cdpd_engine_flow.sdc
export CDPD_FLOW_SDC = $(SDC_FILE)

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so that flops and clock buffers are LVT. Repair sees the slow and the
# fast corner, each with the SRAM's only (typical) view.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(CDPD_FLOW)/common/set_rc.tcl

# Synthesis
# The stock adder map (FAx1, HAxp5) and ABC's generic pass give slow multipliers at this
# clock, so both are left out.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CDPD_FLOW)/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.889
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The engines stand in one line on the top's south band, pins south, so an engine is tall and
# narrow: 85 x 242.5 um, its core at 62%. Six such engines with their channels and the band
# make the top's 53% outline. The SRAMs stand halfway up, where the data turns back south.
export PRE_FLOORPLAN_TCL = $(CDPD_FLOW)/common/scan_swap.tcl
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 2.9
export CORE_MARGIN = 1.08
export ENGINE_SRAM_ROW = 0.5
export FOOTPRINT_TCL = $(CDPD_FLOW)/cdpd_engine/pins.tcl
export MACRO_PLACEMENT_TCL = $(CDPD_FLOW)/cdpd_engine/macros.tcl
# Rows stop 4 um beside each SRAM, where the wires reach its pin edge, and 2 um below it.
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CDPD_FLOW)/cdpd_engine/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# Timing-driven global placement spent 27 minutes of its virtual repair on this engine,
# against 3.5 minutes for the whole placement without it. Timing is repaired after resizing.
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(CDPD_FLOW)/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk core_clk
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(CDPD_FLOW)/common/repair_placed.tcl
# Slew and capacitance are repaired with a fifth in hand. E6 met them on placement estimates,
# and one 102 um net from a scan flop then read 7.5 ps over the slew limit at sign-off.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CDPD_FLOW)/cdpd_engine/pre_cts.tcl
export POST_CTS_TCL = $(CDPD_FLOW)/common/post_cts.tcl
# Hold is repaired to 10 ps at both corners. On the tall engine a 20 ps margin took 11,109 hold
# buffers and stopped short (RSZ-0064), since the delay lines' register-to-register paths carry
# no logic.
export HOLD_SLACK_MARGIN = 10
# The tree runs on SLVT BUFx12 alone, and the clock gates are SLVT x2 (pre_cts.tcl). On the
# placed tall engine the registers' clock arrived at 461 ps (median, slow corner) with LVT
# buffers and RVT x1 gates, 80 ps between the 10th and 90th percentile, and at 345 ps, 26 ps
# apart, with these; the top's tree carries the engine's insertion on every branch.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# Timing views
# The typical view serves the top's power analysis.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
