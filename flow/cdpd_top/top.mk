# Top flow targets, through placement

FLOW_HOME ?= /opt/orfs/flow
CDPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK ?= $(CDPD_ROOT)/build/cdpd_top
TOP_NUM_CORES ?= 6
TOP_ROUTE_CORES ?= 13
TOP_CONFIG = $(CDPD_ROOT)/flow/cdpd_top/config.mk
TOP_RESULTS = $(TOP_WORK)/results/asap7/cdpd_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/cdpd_top/base

# The platform's list plus DFFHQx4, which has no scan twin, as for the engine
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

TOP_FLOW = env -u MAKEFLAGS -u MFLAGS $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

# One engine's floorplan, for the flat utilization at the start
ENGINE_ODB ?= $(CDPD_ROOT)/build/flow/results/asap7/cdpd_engine/base/2_floorplan.odb

.PHONY: top-synth top-floorplan top-place top-check top-floorplan-check top-ir-early top-clean
.PHONY: top-netlist top-views top-cts top-grt top-route top-final top-eco-vt top-handoff

# Top stages
# The synthesized netlist alone needs no engine abstract.
top-netlist:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

top-cts:
	$(TOP_FLOW) cts

top-grt:
	$(TOP_FLOW) grt

# Detailed routing runs at TOP_ROUTE_CORES threads (13 in run T9), the other stages at
# TOP_NUM_CORES (6, as in run T28); the router's result depends on its thread count, so both stay fixed.
top-route:
	$(TOP_FLOW) grt
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) route

top-final: top-route
	$(TOP_FLOW) finish

# Top repair on the routed database, routed again as the variant eco (see eco.tcl)
# The stage's output is the variant's 4_cts.odb, and the variant's own steps route and finish
# it; they are called by name, since the variant has no earlier stages to depend on.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/cdpd_top/eco
TOP_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco
TOP_ECO_REPAIR_HOLD ?= 0

$(TOP_ECO_RESULTS)/4_cts.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(CDPD_ROOT)/flow/cdpd_top/eco.tcl
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/cdpd_top/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_RESULTS=$(TOP_RESULTS) ECO_REPAIR_HOLD=$(TOP_ECO_REPAIR_HOLD)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/4_cts.odb
	$(TOP_ECO_FLOW) do-5_1_grt
	$(TOP_ECO_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ECO_FLOW) do-finish do-gds

top-eco: top-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_ECO_RESULTS)/6_final.gds

# Threshold ECO on the routed top, as the variant eco_vt
# Paths within ECO_SETUP_MARGIN ps of failing setup get faster cells, and paths within
# ECO_HOLD_MARGIN ps of failing hold get slower ones, each swap guarded by the other check's
# slack; no cell moves and no wire changes (eco_vt.tcl). The views, the hand-off and the
# sign-off read TOP_VARIANT: eco_vt, or base for the routed top as it is.
TOP_VARIANT ?= eco_vt
TOP_VT_RESULTS = $(TOP_WORK)/results/asap7/cdpd_top/eco_vt
TOP_VT_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco_vt

# Slew, setup and hold repair on the routed top, as the variant eco_route, ahead of the threshold ECO
# On the extracted wires of the routed top, the drivers of the nets over TOP_ECO_SLEW_LIMIT_PS
# at SS are sized up within their family, the nets that sizing leaves over
# TOP_ECO_SPLIT_SLEW_PS get a buffer for their far loads, and the clock leaves with more than
# TOP_ECO_CLOCK_SLEW_PS at a clock pin at SS are split by copies of their buffer, the long
# wires of the setup paths get a repeater and the hold paths under TOP_ECO_HOLD_MARGIN_PS a
# buffer ahead of their endpoint; the changed
# cells are legalized and their nets, with those of their neighbours and the nets named in
# TOP_ECO_FREE_NETS, routed again (eco_route.tcl). Its first form, the resizer's repair of
# each net, buffered the long nets and made T32 worse (197 pins over the limit at SS against
# 91, runs/top_channel_repeaters.rst). TOP_ROUTE_ECO = 0 gives the threshold ECO the routed top
# itself. The clock limit: T32's worst clock pin read 73.3 ps at SS and 62.8 at TT, where the
# sign-off allows 60 at TT.
TOP_ROUTE_ECO ?= 1
TOP_ROUTE_RESULTS = $(TOP_WORK)/results/asap7/cdpd_top/eco_route
TOP_ROUTE_FLOW = $(TOP_FLOW) FLOW_VARIANT=eco_route
# T37 again's first routed ECO sized at 260 ps (170 drivers), freed the cells within 3 um of each
# change and the nets within 1 um of it, and moved 1,497 cells and 10,448 nets; its incremental
# global route ended congested and the detailed route read 64,370 violations after its first
# pass, so it was stopped. At 300 ps about 70 drivers are sized, and only the changed cells
# and those that touch them move and route again.
TOP_ECO_SLEW_LIMIT_PS ?= 300
# 0 leaves the routed tree alone. T36's routed top read at most 42.0 ps at a clock pin at SS and
# 33.5 at TT (func, one corner a session); its leaf cut at 62 ps (18 copies of 6 leaves) took
# the ECO's two-corner hold reading from -10.7 to -49.5 ps on 655 endpoints, the cut leaves'
# old nets keeping their whole extracted wire while the new ones stood on estimates.
TOP_ECO_CLOCK_SLEW_PS ?= 0
TOP_ECO_SPLIT_SLEW_PS ?= 260
TOP_ECO_SPLIT_BUFFER ?= BUFx6f_ASAP7_75t_R
# Hold paths under TOP_ECO_HOLD_MARGIN_PS in the flow's reading (both corners) get a buffer ahead
# of their endpoint when their setup slack is at least TOP_ECO_HOLD_SETUP_GUARD_PS; more than
# TOP_ECO_HOLD_MAX endpoints stop the stage, since that is a repair for the tree's stage.
# At 8 ps (T35 ECO) the step put 1,096 buffers on the routed top, where one corner at FF read
# 3 endpoints under 0, and the ECO's 24,240 nets to route again did not finish detailed
# routing in 2 h 35 min; the threshold ECO after it keeps 5 ps of hold margin of its own.
# The nets of the setup paths under TOP_ECO_SETUP_MARGIN_PS whose slew at the path's load is over
# TOP_ECO_REPEAT_SLEW_PS get a TOP_ECO_REPEAT_BUFFER halfway to their far loads; more than
# TOP_ECO_REPEAT_MAX such nets stop the stage.
TOP_ECO_SETUP_MARGIN_PS ?= 10
TOP_ECO_REPEAT_SLEW_PS ?= 110
TOP_ECO_REPEAT_BUFFER ?= BUFx12f_ASAP7_75t_SL
TOP_ECO_REPEAT_MAX ?= 0
TOP_ECO_HOLD_MARGIN_PS ?= 2
# Registers whose data input misses TOP_ECO_SETUP_MARGIN_PS of setup while their outputs have
# slack get TOP_ECO_SKEW_BUFFER cells ahead of their clock pin, one for each TOP_ECO_SKEW_STEP_PS
# missed, keeping TOP_ECO_SKEW_GUARD_PS of setup at their outputs and of hold at their input, in
# up to TOP_ECO_SKEW_ROUNDS rounds; then the cells of the paths still under the margin are sized
# up, in up to TOP_ECO_SIZE_ROUNDS rounds (eco_route.tcl).
TOP_ECO_SKEW_BUFFER ?= BUFx2_ASAP7_75t_R
# Legalization leaves free the cells within each reach (um) of a new or resized cell, tried in
# turn, and locks the rest (eco_route.tcl); the nets of the cells within TOP_ECO_FREE_REACH_UM
# of a changed cell are routed again with its own. A reach of 0 takes the cells that touch it.
TOP_ECO_LEGAL_REACH_UM ?= 0 3 8 20
TOP_ECO_FREE_REACH_UM ?= 0
TOP_ECO_SKEW_STEP_PS ?= 25
TOP_ECO_SKEW_GUARD_PS ?= 30
# T37 again's threshold ECO met setup and hold on its own (+6.0 and 0.0 ps in the flow's reading),
# so the skew, size, hold and repeat steps are off (0 rounds, no repeaters), and the routed ECO
# sizes for slew and applies the patches alone. T35 and T36 used 4, 2, 5 and 300.
TOP_ECO_SKEW_ROUNDS ?= 0
TOP_ECO_SIZE_ROUNDS ?= 0
TOP_ECO_HOLD_ROUNDS ?= 0
TOP_ECO_HOLD_SETUP_GUARD_PS ?= 40
TOP_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
TOP_ECO_HOLD_MAX ?= 1500
# Nets whose wires the sign-off's rule deck marked on the routed top, to be routed again. T32's
# net1414 (an M3 corner spacing with a clock net that the detailed router did not count) was
# one; a new routed top starts with none.
TOP_ECO_FREE_NETS ?=
# RTL repairs made on the routed top, as scripts on its database (eco_route.tcl sources each).
# mean_valid_patch.tcl keeps the drive loop's mean-valid flag while a reading that passed the
# freeze bit is in step 1; the routed base was synthesized before that repair.
TOP_ECO_PATCHES ?= $(CDPD_ROOT)/flow/cdpd_top/mean_valid_patch.tcl
# The threshold ECO's slew step swaps the drivers of the nets over the cells' own limit (320 ps
# at SS) to faster twins; its hold rounds leave a cell whose output net reads over
# TOP_VT_HOLD_SLEW_CEILING_PS (about four fifths of that limit), since a slower twin drives its
# wire more slowly and the rounds do not time the net again after a swap. Its last
# step times up to TOP_VT_HOLD_TRIALS swaps on the endpoints still under TOP_VT_TRIAL_HOLD_PS of
# hold, each kept with TOP_VT_TRIAL_SETUP_FLOOR_PS of setup at the cell (eco_vt.tcl). T37 ECO's
# first sign-off read in_data[236] at -0.5 ps of hold at FF, where the flow's two-corner reading
# after trials aimed at zero had every endpoint over it.
TOP_VT_HOLD_SLEW_CEILING_PS ?= 250
TOP_VT_TRIAL_SETUP_FLOOR_PS ?= 5
TOP_VT_HOLD_TRIALS ?= 16
TOP_VT_TRIAL_HOLD_PS ?= 2
TOP_VT_BASE = $(if $(filter 1,$(TOP_ROUTE_ECO)),$(TOP_ROUTE_RESULTS),$(TOP_RESULTS))

$(TOP_ROUTE_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
  $(CDPD_ROOT)/flow/cdpd_top/eco_route.tcl $(CDPD_ROOT)/flow/cdpd_top/rule_repair.tcl \
  $(CDPD_ROOT)/flow/cdpd_top/clock_leaves.tcl $(CDPD_ROOT)/flow/cdpd_top/eco_common.tcl $(TOP_ECO_PATCHES)
	$(TOP_ROUTE_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(CDPD_ROOT)/flow/cdpd_top/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_route ECO_BASE_RESULTS=$(TOP_RESULTS) ECO_FREE_REACH_UM=$(TOP_ECO_FREE_REACH_UM) \
	  TOP_ECO_SLEW_LIMIT_PS=$(TOP_ECO_SLEW_LIMIT_PS) TOP_ECO_CLOCK_SLEW_PS=$(TOP_ECO_CLOCK_SLEW_PS) \
	  TOP_ECO_SPLIT_SLEW_PS=$(TOP_ECO_SPLIT_SLEW_PS) TOP_ECO_SPLIT_BUFFER=$(TOP_ECO_SPLIT_BUFFER) \
	  TOP_ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) TOP_ECO_REPEAT_SLEW_PS=$(TOP_ECO_REPEAT_SLEW_PS) \
	  TOP_ECO_REPEAT_BUFFER=$(TOP_ECO_REPEAT_BUFFER) TOP_ECO_REPEAT_MAX=$(TOP_ECO_REPEAT_MAX) \
	  TOP_ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) TOP_ECO_HOLD_ROUNDS=$(TOP_ECO_HOLD_ROUNDS) TOP_ECO_HOLD_SETUP_GUARD_PS=$(TOP_ECO_HOLD_SETUP_GUARD_PS) \
	  TOP_ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) TOP_ECO_HOLD_MAX=$(TOP_ECO_HOLD_MAX) \
	  TOP_ECO_SKEW_BUFFER=$(TOP_ECO_SKEW_BUFFER) TOP_ECO_SKEW_STEP_PS=$(TOP_ECO_SKEW_STEP_PS) \
	  TOP_ECO_SKEW_GUARD_PS=$(TOP_ECO_SKEW_GUARD_PS) TOP_ECO_SKEW_ROUNDS=$(TOP_ECO_SKEW_ROUNDS) \
	  TOP_ECO_SIZE_ROUNDS=$(TOP_ECO_SIZE_ROUNDS) TOP_ECO_LEGAL_REACH_UM="$(TOP_ECO_LEGAL_REACH_UM)" \
	  ECO_FREE_NETS="$(TOP_ECO_FREE_NETS)" TOP_ECO_PATCHES="$(TOP_ECO_PATCHES)"

$(TOP_ROUTE_RESULTS)/6_final.gds: $(TOP_ROUTE_RESULTS)/6_1_fill.odb
	cp $(TOP_ROUTE_RESULTS)/6_1_fill.sdc $(TOP_ROUTE_RESULTS)/6_final.sdc
	$(TOP_ROUTE_FLOW) do-6_report do-gds

$(TOP_VT_RESULTS)/6_1_fill.odb: $(TOP_VT_BASE)/6_final.gds $(CDPD_ROOT)/flow/cdpd_top/eco_vt.tcl \
  $(CDPD_ROOT)/flow/cdpd_top/eco_common.tcl $(CDPD_ROOT)/flow/cdpd_top/rule_repair.tcl
	$(TOP_VT_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/cdpd_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt \
	  ECO_BASE_RESULTS=$(TOP_VT_BASE) ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_HOLD_GUARD=10 \
	  ECO_SETUP_GUARD=20 ECO_HOLD_SLEW_CEILING=$(TOP_VT_HOLD_SLEW_CEILING_PS) \
	  ECO_TRIAL_SETUP_FLOOR=$(TOP_VT_TRIAL_SETUP_FLOOR_PS) ECO_HOLD_TRIALS=$(TOP_VT_HOLD_TRIALS) \
	  ECO_TRIAL_HOLD=$(TOP_VT_TRIAL_HOLD_PS)

$(TOP_VT_RESULTS)/6_final.gds: $(TOP_VT_RESULTS)/6_1_fill.odb
	cp $(TOP_VT_RESULTS)/6_1_fill.sdc $(TOP_VT_RESULTS)/6_final.sdc
	$(TOP_VT_FLOW) do-6_report do-gds

$(TOP_RESULTS)/6_final.gds: ;

top-eco-vt: top-final
	$(MAKE) --no-print-directory -f $(TOP_MK) $(TOP_VT_RESULTS)/6_final.gds

# Top timing views and abstract, one corner a session
# As for the engine, the views are files of their own, remade in a second make after the flow
# when the routed database, the constraints or the script is newer.
TOP_VIEWS_DIR = $(TOP_WORK)/views
TOP_VIEW_SDC = $(CDPD_ROOT)/flow/common/top_views.sdc
TOP_VIEW = $(TOP_FLOW) FLOW_VARIANT=$(TOP_VARIANT) run RUN_SCRIPT=$(CDPD_ROOT)/flow/common/write_views.tcl \
  VIEW_SDC=$(TOP_VIEW_SDC) VIEW_DIR=$(TOP_VIEWS_DIR)
TOP_VIEW_FILES = $(TOP_VIEWS_DIR)/cdpd_top.lef $(TOP_VIEWS_DIR)/cdpd_top_slow.lib \
  $(TOP_VIEWS_DIR)/cdpd_top_typical.lib $(TOP_VIEWS_DIR)/cdpd_top_fast.lib
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/cdpd_top/$(TOP_VARIANT)
TOP_LAST = $(if $(filter eco_vt,$(TOP_VARIANT)),top-eco-vt,top-final)
TOP_VIEW_INPUTS = $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_VIEW_SDC) \
  $(CDPD_ROOT)/constraints/cdpd_top_flow.sdc $(CDPD_ROOT)/constraints/cdpd_top_func.sdc \
  $(CDPD_ROOT)/flow/common/write_views.tcl

top-views: $(TOP_LAST)
	$(MAKE) --no-print-directory -f $(TOP_MK) $(TOP_VIEW_FILES)

# Inputs that only the flow writes, so that a dry run can go on without them
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef: ;
$(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef: ;

# The slow session writes the abstract too
$(TOP_VIEWS_DIR)/cdpd_top_slow.lib $(TOP_VIEWS_DIR)/cdpd_top.lef &: $(TOP_VIEW_INPUTS)
	$(TOP_VIEW) RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow VIEW_LEF=1

$(TOP_VIEWS_DIR)/cdpd_top_typical.lib: $(TOP_VIEW_INPUTS)
	$(TOP_VIEW) RUN_LOG_NAME_STEM=7_views_typical CORNERS=typical

$(TOP_VIEWS_DIR)/cdpd_top_fast.lib: $(TOP_VIEW_INPUTS)
	$(TOP_VIEW) RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast

# Hand-off views of the top
# The check compares the engine cell in the top's GDS with the engine layout that the top's
# flow streams in (ENGINE_GDS, as in the top's configuration).
TOP_HANDOFF = $(CDPD_ROOT)/build/handoff/cdpd_top
ENGINE_GDS ?= $(CDPD_ROOT)/build/flow/results/asap7/cdpd_engine/eco_vt/6_final.gds
HANDOFF_CHECK ?= $(or $(PYTHON_EXE),python3) $(CDPD_ROOT)/scripts/check_handoff.py

top-handoff: top-views
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_HANDOFF)/cdpd_top.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(TOP_HANDOFF)/cdpd_top.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_HANDOFF)/cdpd_top.spef
	cp $(TOP_VIEW_FILES) $(TOP_HANDOFF)/
	cp $(CDPD_ROOT)/constraints/cdpd_top_func.sdc $(CDPD_ROOT)/constraints/cdpd_top_shift.sdc $(TOP_HANDOFF)/
	$(HANDOFF_CHECK) --level cdpd_top --dir $(TOP_HANDOFF) --engine-gds $(ENGINE_GDS)

# Constraints, placement, supplies and placement timing on the placed top
top-check:
	$(TOP_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_flow \
	  CHECK_SDC=$(CDPD_ROOT)/constraints/cdpd_top_flow.sdc CHECK_LAYOUT=1
	$(TOP_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_func \
	  CHECK_SDC=$(CDPD_ROOT)/constraints/cdpd_top_func.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=3_check_shift \
	  CHECK_SDC=$(CDPD_ROOT)/constraints/cdpd_top_shift.sdc CHECK_GATED_SHIFT=1

# Floorplan rules on the placed top
top-floorplan-check:
	python3 $(CDPD_ROOT)/scripts/check_top_floorplan.py --odb $(TOP_RESULTS)/3_place.odb \
	  --config $(TOP_CONFIG) --engine-odb $(ENGINE_ODB)

# Early static IR drop on the placed top, with estimated power
top-ir-early:
	$(TOP_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/scripts/ir_early.tcl RUN_LOG_NAME_STEM=3_ir_early \
	  IR_ODB=$(TOP_RESULTS)/3_place.odb IR_DIR=$(TOP_REPORTS)/ir_early

top-clean:
	$(TOP_FLOW) clean_all
