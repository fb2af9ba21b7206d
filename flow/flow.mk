# Physical flow targets

FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
CDPD_ROOT := $(abspath $(dir $(FLOW_MK))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CDPD_ROOT)/build/flow
NUM_CORES ?= 4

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

# Engine stages
engine-synth:
	$(ENGINE_FLOW) synth

engine-floorplan:
	$(ENGINE_FLOW) floorplan

engine-place:
	$(ENGINE_FLOW) place
	$(MAKE) --no-print-directory --output-sync=target -f $(FLOW_MK) -j 4 engine-check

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
