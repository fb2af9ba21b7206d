# Top flow

CDPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CDPD_CONSTRAINTS = $(CDPD_ROOT)/constraints
export CDPD_FLOW = $(CDPD_ROOT)/flow
TOP_FLOW := $(CDPD_FLOW)/cdpd_top

# Design
export PLATFORM = asap7
export DESIGN_NAME = cdpd_top
export DESIGN_NICKNAME = cdpd_top
ifeq ($(origin VERILOG_FILES),undefined)
  export VERILOG_FILES := $(addprefix $(CDPD_ROOT)/,$(shell python3 -c \
    "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
    $(CDPD_ROOT)/design.json))
endif
export SDC_FILE ?= $(CDPD_CONSTRAINTS)/cdpd_top_flow.sdc
export CDPD_FLOW_SDC = $(SDC_FILE)

# Engine
# Synthesis reads the engine's RTL and keeps the engine a black box, with the SRAM's Liberty
# making the SRAM one inside it, so that the top's netlist needs no routed engine. The later
# stages take the engine's abstract from its own run.
export SYNTH_BLACKBOXES = cdpd_engine
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
ENGINE_VIEWS ?= $(CDPD_ROOT)/build/flow/views
export ENGINE_LEF ?= $(ENGINE_VIEWS)/cdpd_engine.lef
export ENGINE_SLOW_LIB ?= $(ENGINE_VIEWS)/cdpd_engine_slow.lib
export ENGINE_FAST_LIB ?= $(ENGINE_VIEWS)/cdpd_engine_fast.lib
export ADDITIONAL_LEFS = $(ENGINE_LEF)
ifeq ($(findstring yosys,$(MAKECMDGOALS))$(filter clean%,$(MAKECMDGOALS)),)
  ifneq ($(words $(wildcard $(ENGINE_LEF) $(ENGINE_SLOW_LIB) $(ENGINE_FAST_LIB))),3)
    $(error The engine abstract is missing under $(ENGINE_VIEWS): build it first, or set ENGINE_VIEWS)
  endif
endif

# Stream the engine's layout into the top's GDS. Its SRAM has no layout of its own.
export ENGINE_GDS ?= $(CDPD_ROOT)/build/flow/results/asap7/cdpd_engine/eco_vt/6_final.gds
export ADDITIONAL_GDS = $(ENGINE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners, as in the engine
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/cdpd_engine_typical.lib
export LAYER_PARASITICS_FILE = $(CDPD_FLOW)/common/set_rc.tcl
# Wire estimates calibrated against the global routes. On T25's first global routes, against
# the placement estimates of the same netlist, nets estimated at 10 to 40 fF had a median of
# 1.31 to 1.38 times the capacitance and 1.15 to 1.17 times the resistance, and the clock nets
# of 5 to 40 fF 1.22 to 1.41 and 0.97 to 1.25 times (the routes detour around the engines and
# through the band). Repair and the tree estimated the platform's signal values (0.0323 kohm
# and 0.173 fF a micron) and M5 for the clock (0.0193 and 0.172), and the repaired top read
# setup 300 ps worse on its routes (T25, T26). These are those values times 1.2 and 1.35 for
# signals, and 1.1 and 1.3 for the clock (scripts/spef_compare.py, runs/top_congestion.rst, T25).
export WIRE_RC_SIGNAL ?= 0.0388 0.234
export WIRE_RC_CLOCK ?= 0.0212 0.223

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CDPD_FLOW)/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 888.889
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The outline is built from the engine's size and the top's own cells, bands at TOP_UTIL.
# The engines stand in one line with their pins on the south band (TOP_LAYOUT = line), or in two
# rows facing a spine (rows). The channels between them carry no cells. At 3.456 um (8 x 0.432)
# six tall engines and a south band of 42.39 um give a die of about 532.2 x 293.5 um, within
# the outline goal, at about 53.3% counted flat.
export TOP_LAYOUT ?= line
# The global router takes every layer over an engine, M7 too, so wires between a north band and
# the south band had to cross in the channels, jogging along a north band 2.7 um deep; its
# overflow held T15 to T17 in the router's extra iterations. With no north band, the north pins
# stand over the three channels nearest the centre and run straight down to the south band.
export TOP_NORTH_BAND ?= 0
export TOP_NORTH_CHANNELS ?= 3
# The reset synchronizers keep their plain flops and stay off the chains.
export TOP_UTIL ?= 53
export TOP_CHANNEL_UM ?= 3.456
# The south band carries the engines' buses, the distributor's spine and the collector's
# groups along its length on M2, M4 and M6: 42.39 um gives it about 1,300 horizontal tracks
# (run T16 against T15's 26 um). The narrow channels keep the die within the outline goal, and
# each still has about 220 vertical tracks for the north pins' wires.
export TOP_SOUTH_MIN_UM ?= 42.39
export TOP_DIE_MARGIN_UM ?= 2.16
export SCAN_EXCLUDE = *u_core_reset.* *u_axi_reset.*
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
# South pins at ten M5 tracks, 115 um of shaper pins and 92 um of DAC pins about the centre.
# At five tracks (T18) the first global route left an overflow of 608 in the band's middle,
# at ten (T19) 230.
export TOP_SOUTH_PIN_PITCH_UM ?= 0.48

# Rows keep 2.16 um from an engine's edge and never enter a channel
export TOP_ROW_HALO_UM = 2.16
export MACRO_ROWS_HALO_Y = $(TOP_ROW_HALO_UM)
export MACRO_ROWS_HALO_X = $(shell awk "BEGIN { print $(TOP_CHANNEL_UM) / 2 + 0.5 }")
# Above the engines, whose north edge has no pins, rows start two rows from the edge. The six
# rows left up to the core's edge hold the north ports' buffers: in T19 those ports drove
# their 250 um channel wires into the band unbuffered, 708 pins over the slew limit.
export TOP_NORTH_ROWS_HALO_UM ?= 0.54
# The north ports' buffers, their channel repeaters and foot buffers are BUFx6f: as BUFx4 (and
# BUFx2 at the port) they took 90 to 100 ps a stage with 113 to 170 ps of slew at the next
# input, and the monitor's mon_valid read -49.7 ps of setup at SS on T35's routes.
export TOP_CHANNEL_FOOT_BUFFER ?= BUFx6f_ASAP7_75t_R
export TOP_NORTH_PORT_BUFFER ?= BUFx6f_ASAP7_75t_R
# Repeater rows in the channels, at a third and two thirds of the engines' height, for the north
# ports' wires (bands.tcl): T31's unbuffered channel wires broke the slew limit at 431 pins,
# up to 1.03 ns at sign-off. Each window takes one repeater for each of its channel's 48 wires
# in 22 rows of about 42 sites, three BUFx6f (10 sites) a row between the rows' tap cells: 66
# places for 48 repeaters (18 rows of five BUFx4 until T35).
export TOP_CHANNEL_REPEATER_ROWS ?= 22
export TOP_CHANNEL_REPEATER_AT ?= 0.33 0.67
export TOP_CHANNEL_ROW_INSET_UM ?= 0.6
export TOP_CHANNEL_REPEATER_BUFFER ?= BUFx6f_ASAP7_75t_R
export TOP_PORT_BUFFER ?= BUFx2_ASAP7_75t_R
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Routing layers
# The engines own M1 to M6 under their outlines, the top routes to M7, and M8 and M9 carry
# power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Global placement fences each band's cells into its rows. Ports are buffered ahead of the
# placer, and the north ports' buffers are fenced into the rows above the engines. The placement
# is not timing-driven: buffers added inside the placer would join no fence, and with the south
# band left unfenced for them the placer diverged (GPL-0307, run T15). Timing is repaired after
# placement, after the tree and on the global routes.
# The band's cells fill about a third of its rows. At a density of 0.65 the placer gathered
# them in the band's middle, where the first global routes overflowed (T18, T19), so they
# spread at 0.5.
export PLACE_DENSITY ?= 0.5
export GPL_TIMING_DRIVEN = 0
# With the taller south band the routability mode diverged twice (GPL-0307, run T16); the
# congestion is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_start.tcl
# Registers that drive engine pins and sit more than TOP_PULL_UM from them after global
# placement are stood under those pins, packed into the TOP_PULL_ROWS rows nearest the engines,
# and the placer runs again around them (bands.tcl; 0 turns it off, as until T35). Chains of
# up to two one-input cells are followed back from the pins over nets of at most
# TOP_PULL_FANOUT pins.
export TOP_PULL_UM ?= 50
# The pulled registers stand this fraction of the way from their pins back to their first place.
export TOP_PULL_FRACTION ?= 0.5
export TOP_PULL_ROWS ?= 16
export TOP_PULL_FANOUT ?= 8
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_global.tcl
export SCAN_CHAIN_CLOCKS = core_clk core_clk
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(CDPD_FLOW)/common/repair_placed.tcl
# Slew and capacitance are repaired with a fifth in hand, at placement and after the tree: T9's
# band nets, buffered to the limits on placement estimates and not repaired after global
# routing, came to 1,344 pins over the slew limit at sign-off (runs/top_route.rst).
# TOP_REPAIR_MARGIN = 0 and TOP_CTS_REPAIR_DESIGN = 0 give T9's flow, for comparison.
TOP_REPAIR_MARGIN ?= 20
export SLEW_MARGIN = $(TOP_REPAIR_MARGIN)
export CAP_MARGIN = $(TOP_REPAIR_MARGIN)
export TOP_CTS_REPAIR_DESIGN ?= 1

# Clock tree and repair
# The engines' clock pins stay on the tree, which starts each one early by the insertion
# delay that its timing view gives, so that the engines' port flops see the top's clock. As in
# the engine, the tree runs on SLVT BUFx12 and the clock gates are swapped to SLVT x2, so that
# the top's registers sit as few picoseconds as possible past the engines' flops.
export PRE_CTS_TCL = $(CDPD_FLOW)/common/clock_gate_swap.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# The port registers' groups are brought to within TOP_PORT_CLOCK_TOLERANCE ps of the mean
# arrival at all of TOP_PORT_CLOCK's registers after the tree (port_clock.tcl): early groups
# get a delay buffer a round, and late ones lose the tree buffers under their tree pin. On
# T32's tree the port registers came to -21.6 to +34.8 ps of that mean at SS, against 44.4 ps.
# Leaves with more than TOP_CLOCK_LEAF_SLEW ps of slew at a clock pin after the tree are cut
# into runs of TOP_CLOCK_LEAF_SPAN um, each with a buffer (port_clock.tcl). On T29's tree this
# took the clock pins over 60 ps of slew at TT from 106 to none.
# TOP_CLOCK_LEAF_MODE = x cuts the leaves along x alone, once, after the tree (T32); box cuts
# them into boxes of TOP_CLOCK_LEAF_SPAN um a side, takes the tree builder's dummy loads off
# them, and splits again after the port step, whose late groups lose their tree buffers and
# hang on one leaf (T33: the port registers' clock pins at most 43.7 ps of slew at SS in the
# flow's estimate, against 107.9 ps in its first start, whose second split cut along x alone and
# kept the dummy loads).
export TOP_CLOCK_LEAF_MODE ?= box
export TOP_CLOCK_LEAF_SLEW ?= 45
export TOP_CLOCK_LEAF_SPAN ?= 40
export TOP_CLOCK_LEAF_BUFFER ?= BUFx8_ASAP7_75t_SL
export TOP_PORT_CLOCK ?= core_clk
export TOP_PORT_CLOCK_TOLERANCE ?= 15
export TOP_PORT_CLOCK_ROUNDS ?= 6
# Delay buffers for groups of up to eight registers and for larger ones
export TOP_PORT_CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 10

# Global routing
# Layers are assigned by resistance. On T8's tree the stock assignment left long band nets
# with up to 2.9 ns of slew and read setup at -1,227 ps and hold at -319 ps on the global
# routes; assigned by resistance, the same tree read -228 ps and -49 ps. The flow's own repair
# after global routing uses the incremental router, which stopped with GRT-0183 on this design;
# post_grt.tcl repairs on the routes and routes the whole design again instead, for
# TOP_GRT_REPAIR_ROUNDS rounds. T28's two rounds took setup from -26.6 ps on the first routes
# to -8.9 and -8.4 ps. In T31 the first round took it from -40.7 to -11.6 ps, but the routes
# after the second ended with an overflow of 2 and 5% more wire, at -127.8 ps, so one round
# is the default (runs/top_port_clock.rst).
export ENABLE_RESISTANCE_AWARE = 1
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_GRT_REPAIR_ROUNDS ?= 1
# The first global route of T18 came down to an overflow of 620 after 15 extra iterations and
# rose again to 1,162 after 30, all of it in the middle of the south band, so the route stops
# after 15 and goes on with what is left (pre_grt.tcl).
export TOP_GRT_ALLOW_CONGESTION ?= 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose \
  $(if $(filter 1,$(TOP_GRT_ALLOW_CONGESTION)),-allow_congestion)
# With overflow left, the antenna repair after global routing (which found no violation on T18d)
# left no routes for the parasitics that follow (EST-0005), so it is skipped then. The checks
# after detailed routing still count antennas.
ifeq ($(TOP_GRT_ALLOW_CONGESTION),1)
  export SKIP_ANTENNA_REPAIR = 1
endif
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
export TOP_CHANNEL_M3_ADJUSTMENT ?= 1.0
# Nets over the slew or capacitance limit on the global routes are repaired one at a time
# (nets) or by the whole-design repair (design), see post_grt.tcl
export TOP_GRT_RULE_REPAIR ?= nets
# The nets' repair holds them to TOP_GRT_SLEW_LIMIT_PS, and restores the cells' own limit of
# TOP_SLEW_LIMIT_PS after it (post_grt.tcl)
export TOP_GRT_SLEW_LIMIT_PS ?= 230
export TOP_SLEW_LIMIT_PS ?= 320
export TOP_GRT_INCREMENTAL ?= 1
# Repair reads the first routes' parasitics back as SPEF, with the resizer on placement
# estimates (spef), or the routes' own parasitics (routes), see post_grt.tcl
export TOP_GRT_REPAIR_PARASITICS ?= spef
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
