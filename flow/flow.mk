# Physical flow targets

FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CDPD_ROOT := $(abspath $(dir $(FLOW_MK))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CDPD_ROOT)/build/flow
NUM_CORES ?= 8

# The platform's list plus DFFHQx4, which has no scan twin. The platform sets the list with
# '=', so it only holds from the command line. Scan flops and clock gates stay usable, so that
# repair can size them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ENGINE_CONFIG = $(CDPD_ROOT)/flow/cdpd_engine/config.mk
ENGINE_RESULTS = $(FLOW_WORK)/results/asap7/cdpd_engine/base
# The flow's own rules are serial, so it runs outside any parallel make's job server.
ENGINE_FLOW = env -u MAKEFLAGS -u MFLAGS $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ENGINE_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ENGINE_CHECK = $(ENGINE_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/common/check_place.tcl

.PHONY: engine-synth engine-floorplan engine-place engine-check engine-clean
.PHONY: engine-check-flow engine-check-func engine-check-shift engine-check-floorplan
.PHONY: engine-cts engine-grt engine-route engine-final engine-eco engine-eco-route engine-eco-vt engine-views engine-handoff

# Engine stages
engine-synth:
	$(ENGINE_FLOW) synth

engine-floorplan:
	$(ENGINE_FLOW) floorplan

engine-place:
	$(ENGINE_FLOW) place
	$(MAKE) --no-print-directory --output-sync=target -f $(FLOW_MK) -j 4 engine-check

engine-cts:
	$(ENGINE_FLOW) cts

engine-grt:
	$(ENGINE_FLOW) grt

engine-route:
	$(ENGINE_FLOW) route

engine-final:
	$(ENGINE_FLOW) finish

# Engine ECO on the routed database, as the variant eco
# The views and the hand-off read ENGINE_VARIANT: eco_vt (the threshold ECO on the routed ECO,
# below), eco_route, eco, or base for the routed database as it is.
ENGINE_VARIANT ?= eco_vt
ENGINE_ECO_RESULTS = $(FLOW_WORK)/results/asap7/cdpd_engine/eco
ENGINE_ECO_FLOW = $(ENGINE_FLOW) FLOW_VARIANT=eco
engine-eco: engine-final
	$(MAKE) --no-print-directory -f $(FLOW_MK) $(ENGINE_ECO_RESULTS)/6_final.gds

$(ENGINE_ECO_RESULTS)/6_1_fill.odb: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.spef $(CDPD_ROOT)/flow/cdpd_engine/eco.tcl \
  $(CDPD_ROOT)/flow/cdpd_engine/eco_load.tcl
	$(ENGINE_ECO_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/cdpd_engine/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_BASE_RESULTS=$(ENGINE_RESULTS) ECO_HOLD_GUARD=15

$(ENGINE_ECO_RESULTS)/6_final.gds: $(ENGINE_ECO_RESULTS)/6_1_fill.odb
	cp $(ENGINE_ECO_RESULTS)/6_1_fill.sdc $(ENGINE_ECO_RESULTS)/6_final.sdc
	$(ENGINE_ECO_FLOW) do-6_report do-gds

# Routed ECO on the threshold ECO, as the variant eco_route
# It takes two balance buffers out of the port registers' clock branches and delays the input
# paths short of the hold margin, then routes the changed nets (eco_route.tcl). It is the
# engine of record (runs/engine_eco_route.rst).
ENGINE_ROUTE_RESULTS = $(FLOW_WORK)/results/asap7/cdpd_engine/eco_route
ENGINE_ROUTE_FLOW = $(ENGINE_FLOW) FLOW_VARIANT=eco_route
ENGINE_CLOCK_BYPASS = delaybuf_65_core_clk delaybuf_38_core_clk
# The router found no access to these nets' pins (scan enables in the egress and the ingest,
# a scan input and a data input of two FFT stages) until their wires were routed again
# (runs E7 route and E7 route 2)
ENGINE_ECO_FREE_NETS = net923 net962 _007514_ u_fft.g_stage\[5\].u_stage.sum_path\[15\]
engine-eco-route: engine-eco
	$(MAKE) --no-print-directory -f $(FLOW_MK) $(ENGINE_ROUTE_RESULTS)/6_final.gds

$(ENGINE_ROUTE_RESULTS)/6_1_fill.odb: $(ENGINE_ECO_RESULTS)/6_final.gds $(CDPD_ROOT)/flow/cdpd_engine/eco_route.tcl \
  $(CDPD_ROOT)/flow/cdpd_engine/eco_load.tcl
	$(ENGINE_ROUTE_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/cdpd_engine/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  ECO_BASE_RESULTS=$(ENGINE_ECO_RESULTS) ECO_CLOCK_BYPASS="$(ENGINE_CLOCK_BYPASS)" ECO_HOLD_MARGIN=12 \
	  ECO_FREE_NETS="$(ENGINE_ECO_FREE_NETS)" ECO_FREE_REACH_UM=1

$(ENGINE_ROUTE_RESULTS)/6_final.gds: $(ENGINE_ROUTE_RESULTS)/6_1_fill.odb
	cp $(ENGINE_ROUTE_RESULTS)/6_1_fill.sdc $(ENGINE_ROUTE_RESULTS)/6_final.sdc
	$(ENGINE_ROUTE_FLOW) do-6_report do-gds

# Threshold ECO on the routed ECO, as the variant eco_vt
# E7 route 3 missed setup at SS by up to 119.1 ps on 8 ingest input paths, whose hold buffers'
# nets the router had detoured, with 50 to 107 ps of hold slack at FF. eco.tcl swaps the cells
# of the input paths within 40 ps of failing to SLVT, the hold buffers included, keeping each
# cell's hold slack at FF above 20 ps; outlines and wires stay as they are
# (runs/engine_eco_route.rst).
ENGINE_VT_RESULTS = $(FLOW_WORK)/results/asap7/cdpd_engine/eco_vt
ENGINE_VT_FLOW = $(ENGINE_FLOW) FLOW_VARIANT=eco_vt
engine-eco-vt: engine-eco-route
	$(MAKE) --no-print-directory -f $(FLOW_MK) $(ENGINE_VT_RESULTS)/6_final.gds

$(ENGINE_VT_RESULTS)/6_1_fill.odb: $(ENGINE_ROUTE_RESULTS)/6_final.gds $(CDPD_ROOT)/flow/cdpd_engine/eco.tcl \
  $(CDPD_ROOT)/flow/cdpd_engine/eco_load.tcl
	$(ENGINE_VT_FLOW) run RUN_SCRIPT=$(CDPD_ROOT)/flow/cdpd_engine/eco.tcl RUN_LOG_NAME_STEM=6_eco_vt \
	  ECO_BASE_RESULTS=$(ENGINE_ROUTE_RESULTS) ECO_HOLD_GUARD=20 ECO_SETUP_MARGIN=40 ECO_SETUP_FROM_INPUTS=1 \
	  ECO_SWAP_HOLD_BUFFERS=1

$(ENGINE_VT_RESULTS)/6_final.gds: $(ENGINE_VT_RESULTS)/6_1_fill.odb
	cp $(ENGINE_VT_RESULTS)/6_1_fill.sdc $(ENGINE_VT_RESULTS)/6_final.sdc
	$(ENGINE_VT_FLOW) do-6_report do-gds

# Engine timing views and abstract, one corner a session
# The views are files of their own, remade in a second make after the flow, when the routed
# database, the SDC, the script or the variant is newer. The top's flow depends on the abstract,
# so views written again from an unchanged database would rebuild the top from its synthesis.
ENGINE_VIEWS_DIR = $(FLOW_WORK)/views
ENGINE_VIEW_SDC = $(CDPD_ROOT)/constraints/cdpd_engine_flow.sdc
ENGINE_VIEW = $(ENGINE_FLOW) FLOW_VARIANT=$(ENGINE_VARIANT) run RUN_SCRIPT=$(CDPD_ROOT)/flow/common/write_views.tcl \
  VIEW_SDC=$(ENGINE_VIEW_SDC) VIEW_DIR=$(ENGINE_VIEWS_DIR)
ENGINE_LAST = $(if $(filter eco,$(ENGINE_VARIANT)),engine-eco,$(if $(filter eco_route,$(ENGINE_VARIANT)),engine-eco-route,$(if $(filter eco_vt,$(ENGINE_VARIANT)),engine-eco-vt,engine-final)))
ENGINE_FINAL_RESULTS = $(FLOW_WORK)/results/asap7/cdpd_engine/$(ENGINE_VARIANT)
ENGINE_VIEW_FILES = $(ENGINE_VIEWS_DIR)/cdpd_engine.lef $(ENGINE_VIEWS_DIR)/cdpd_engine_slow.lib \
  $(ENGINE_VIEWS_DIR)/cdpd_engine_typical.lib $(ENGINE_VIEWS_DIR)/cdpd_engine_fast.lib
ENGINE_VIEW_INPUTS = $(ENGINE_FINAL_RESULTS)/6_final.odb $(ENGINE_FINAL_RESULTS)/6_final.spef $(ENGINE_VIEW_SDC) \
  $(CDPD_ROOT)/flow/common/write_views.tcl $(ENGINE_VIEWS_DIR)/cdpd_engine.variant

# Record the variant, and write the record only when the variant changes
engine-views: $(ENGINE_LAST)
	mkdir -p $(ENGINE_VIEWS_DIR)
	echo $(ENGINE_VARIANT) | cmp -s - $(ENGINE_VIEWS_DIR)/cdpd_engine.variant || \
	  echo $(ENGINE_VARIANT) > $(ENGINE_VIEWS_DIR)/cdpd_engine.variant
	$(MAKE) --no-print-directory -f $(FLOW_MK) $(ENGINE_VIEW_FILES)

# Inputs that only the flow and the recipe above write, so that a dry run can go on without them
$(ENGINE_FINAL_RESULTS)/6_final.odb $(ENGINE_FINAL_RESULTS)/6_final.spef $(ENGINE_VIEWS_DIR)/cdpd_engine.variant: ;

# The slow session writes the abstract too
$(ENGINE_VIEWS_DIR)/cdpd_engine_slow.lib $(ENGINE_VIEWS_DIR)/cdpd_engine.lef &: $(ENGINE_VIEW_INPUTS)
	$(ENGINE_VIEW) RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow VIEW_LEF=1

$(ENGINE_VIEWS_DIR)/cdpd_engine_typical.lib: $(ENGINE_VIEW_INPUTS)
	$(ENGINE_VIEW) RUN_LOG_NAME_STEM=7_views_typical CORNERS=typical

$(ENGINE_VIEWS_DIR)/cdpd_engine_fast.lib: $(ENGINE_VIEW_INPUTS)
	$(ENGINE_VIEW) RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast

# Hand-off views of the engine
ENGINE_HANDOFF = $(CDPD_ROOT)/build/handoff/cdpd_engine
HANDOFF_CHECK ?= $(or $(PYTHON_EXE),python3) $(CDPD_ROOT)/scripts/check_handoff.py

engine-handoff: engine-views
	rm -rf $(ENGINE_HANDOFF)
	mkdir -p $(ENGINE_HANDOFF)
	cp $(ENGINE_FINAL_RESULTS)/6_final.gds $(ENGINE_HANDOFF)/cdpd_engine.gds
	cp $(ENGINE_FINAL_RESULTS)/6_final.v $(ENGINE_HANDOFF)/cdpd_engine.v
	cp $(ENGINE_FINAL_RESULTS)/6_final.spef $(ENGINE_HANDOFF)/cdpd_engine.spef
	cp $(ENGINE_VIEW_FILES) $(ENGINE_HANDOFF)/
	cp $(CDPD_ROOT)/constraints/cdpd_engine_func.sdc $(CDPD_ROOT)/constraints/cdpd_engine_shift.sdc $(ENGINE_HANDOFF)/
	$(HANDOFF_CHECK) --level cdpd_engine --dir $(ENGINE_HANDOFF)

# Engine checks on the placed database, one session for each SDC
engine-check: engine-check-flow engine-check-func engine-check-shift engine-check-floorplan

engine-check-flow:
	$(ENGINE_CHECK) RUN_LOG_NAME_STEM=3_check_flow CHECK_LAYOUT=1 \
	  CHECK_SDC=$(CDPD_ROOT)/constraints/cdpd_engine_flow.sdc

engine-check-func:
	$(ENGINE_CHECK) RUN_LOG_NAME_STEM=3_check_func \
	  CHECK_SDC=$(CDPD_ROOT)/constraints/cdpd_engine_func.sdc

engine-check-shift:
	$(ENGINE_CHECK) RUN_LOG_NAME_STEM=3_check_shift CHECK_GATED_SHIFT=1 \
	  CHECK_SDC=$(CDPD_ROOT)/constraints/cdpd_engine_shift.sdc

engine-check-floorplan:
	python3 $(CDPD_ROOT)/scripts/check_floorplan.py --config $(ENGINE_CONFIG) \
	  --results $(ENGINE_RESULTS)

engine-clean:
	$(ENGINE_FLOW) clean_all
