# Camborne-CDPD build and test

PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

include flow/flow.mk
include flow/cdpd_top/top.mk

ENGINE_SIGNOFF = signoff/cdpd_engine.toml
TOP_SIGNOFF = signoff/cdpd_top.toml
ENGINE_PLACED = build/flow/results/asap7/cdpd_engine/base/3_place.odb
TOP_SYNTH = build/cdpd_top/results/asap7/cdpd_top/base/1_2_yosys.v

ENGINE_PICTURE = runs/engine_place.png

.PHONY: layout-picture ci test model-test units vectors bench function-signoff early-signoff signoff clean
.PHONY: signoff-engine signoff-top own-checks handoff
.PHONY: units-datapath units-engine units-top function-engine function-top mutant-proofs
.PHONY: ci-engine-place ci-engine-check ci-top-netlist early-engine early-top

# Continuous integration
# Each step runs through .ci/step, which keeps its output in build/ci/STEP.log and prints
# that log if the step fails. The engine's flow through global placement, its checks and its
# early sign-off set the run's length, so they start first. The other steps run at a lower
# priority, so that the engine keeps its cores while everything runs side by side.
CI_LOGS = build/ci
STEP = .ci/step $(CI_LOGS)
LOW = nice -n 10
FUNCTION_CHECKS = lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 6

ci: ci-engine-check early-signoff function-signoff units model-test mutant-proofs

test: ci

# Reference model and generated vectors
model-test:
	$(STEP) $@ $(LOW) $(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) tests/cases/gen_vectors.py

# Formal runs on the top's surviving mutants, each with a control that must fail
mutant-proofs:
	$(STEP) $@ $(LOW) $(PYTHON) formal/run_proofs.py

# Unit testbenches of the RTL owners
units: units-datapath units-engine units-top

units-datapath:
	$(STEP) $@ $(LOW) $(MAKE) --no-print-directory -C tb/units

units-engine:
	$(STEP) $@ $(LOW) $(PYTHON) tb/units/engine_units.py

units-top:
	$(STEP) $@ $(LOW) $(PYTHON) tb/units/top_units.py

# Sign-off function checks at both levels
# Write beside the default folders, which keep each level's last whole run.
function-signoff: function-engine function-top

function-engine:
	$(STEP) $@ $(LOW) $(SIGNOFF) run $(ENGINE_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/cdpd_engine.function

function-top:
	$(STEP) $@ $(LOW) $(SIGNOFF) run $(TOP_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) \
	  --out build/signoff/cdpd_top.function

# Engine through global placement, then its checks beside its early sign-off
ci-engine-place:
	$(STEP) $@ $(ENGINE_FLOW) place

ci-engine-check: ci-engine-place
	$(STEP) $@ $(MAKE) --no-print-directory --output-sync=target engine-check

ci-top-netlist:
	$(STEP) $@ $(LOW) $(MAKE) --no-print-directory top-netlist

# Constraints and taps before routing: the placed engine and the synthesized top
early-signoff: early-engine early-top

early-engine: ci-engine-place
	$(STEP) $@ $(SIGNOFF) run $(ENGINE_SIGNOFF) -j $(SIGNOFF_CORES) --early $(ENGINE_PLACED) \
	  --out build/signoff/cdpd_engine.early

early-top: ci-top-netlist
	$(STEP) $@ $(LOW) $(SIGNOFF) run $(TOP_SIGNOFF) -j $(SIGNOFF_CORES) --early $(TOP_SYNTH) \
	  --out build/signoff/cdpd_top.early

# Full sign-off: both levels to GDS, the command at each level, then the project's own checks.
# It takes hours and runs outside CI; run it with -k to see every failure.
signoff: signoff-engine signoff-top own-checks

# The project's own checks on the final netlists of both levels
ENGINE_FINAL = build/flow/results/asap7/cdpd_engine/eco_vt/6_final
TOP_FINAL = build/cdpd_top/results/asap7/cdpd_top/eco_vt/6_final
OWN_CHECKS = own-scan-shift own-mbist own-four-state own-flat-timing own-cell-shares own-flat-utilization \
  own-power own-ir
.PHONY: $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

own-scan-shift: engine-handoff top-handoff
	$(PYTHON) scripts/scan_shift.py --level cdpd_engine --netlist $(ENGINE_FINAL).v
	$(PYTHON) scripts/scan_shift.py --level cdpd_top --netlist $(TOP_FINAL).v --block-netlist $(ENGINE_FINAL).v

own-mbist: engine-handoff
	$(PYTHON) scripts/mbist_sim.py --netlist $(ENGINE_FINAL).v

own-four-state: engine-handoff top-handoff
	$(PYTHON) scripts/four_state_reset.py --netlist $(TOP_FINAL).v $(ENGINE_FINAL).v

own-flat-timing: engine-handoff top-handoff
	$(PYTHON) scripts/flat_timing.py

own-cell-shares: engine-handoff top-handoff
	$(PYTHON) scripts/cell_shares.py

own-flat-utilization: engine-handoff top-handoff
	$(PYTHON) scripts/flat_utilization.py

own-power: engine-handoff top-handoff
	$(PYTHON) scripts/power_ratios.py

# The IR reading needs both levels' sign-off runs
own-ir: signoff-engine signoff-top
	$(PYTHON) scripts/lane_ir_drop.py

signoff-engine: engine-handoff
	$(SIGNOFF) run $(ENGINE_SIGNOFF) --record

# The top's levels check reads the engine's report from the engine's run in its default folder,
# so the top runs after it. An engine run that fails (not one that is open) stops the top's run,
# whose levels check would fail with it.
signoff-top: top-handoff signoff-engine
	$(SIGNOFF) run $(TOP_SIGNOFF) --record

# Layout picture of the placed engine, committed under runs/
layout-picture:
	PICTURE_ODB=$(ENGINE_PLACED) PICTURE_PNG=$(ENGINE_PICTURE) PICTURE_PIXELS=460 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl

# Hand-off views of both levels
# The top's flow reads the engine's views and layout, so the engine's hand-off is made first,
# also under -j.
handoff:
	$(MAKE) --no-print-directory engine-handoff
	$(MAKE) --no-print-directory top-handoff

clean:
	rm -rf build/flow build/cdpd_top build/signoff build/handoff build/ci
