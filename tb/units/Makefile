# Datapath unit testbenches

ROOT      := $(abspath ../..)
RTL       ?= $(ROOT)/rtl
BUILD     ?= $(ROOT)/build/units/datapath
FLOW_HOME ?= /opt/orfs/flow
CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PYTHON    ?= python3 -B

VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
             --timescale 1ns/1ps -j 2

ARITHMETIC := cdpd_datapath_pkg cdpd_booth_encoder cdpd_booth_product cdpd_complex_mult cdpd_clock_gate
FFT_RTL    := $(ARITHMETIC) cdpd_butterfly cdpd_delay_line cdpd_commutator cdpd_twiddle_table cdpd_fft_stage \
              cdpd_fft64
REORDER_RTL := cdpd_datapath_pkg cdpd_clock_gate cdpd_reorder
COEF_RTL    := $(ARITHMETIC) cdpd_coef_mult

sources = $(foreach module,$(1),$(RTL)/$(module).sv) $(CELLS)

# Generate vectors, build, run and look for the PASS line: name, top, RTL, vector options, parameters
define bench
	@echo "[$(1)] vectors"
	@mkdir -p $(BUILD)/$(1)
	@$(PYTHON) $(4) --out $(BUILD)/$(1)/vectors
	@echo "[$(1)] building $(2)"
	@$(VERILATOR) --Mdir $(BUILD)/$(1)/obj --top-module $(2) $(5) $(call sources,$(3)) $(2).sv \
	    > $(BUILD)/$(1)/build.log 2>&1 || (tail -n 20 $(BUILD)/$(1)/build.log; echo "FAIL $(1): build"; exit 1)
	@echo "[$(1)] running"
	@$(BUILD)/$(1)/obj/V$(2) +vectors=$(BUILD)/$(1)/vectors > $(BUILD)/$(1)/run.log 2>&1; \
	    grep -v "^- \|^\s*$$" $(BUILD)/$(1)/run.log
	@grep -q "^PASS" $(BUILD)/$(1)/run.log
endef

.PHONY: all fft64 ifft64 reorder coef_mult faults

all: fft64 ifft64 reorder coef_mult
	@echo "PASS datapath unit benches"

fft64:
	$(call bench,fft64,fft64_tb,$(FFT_RTL),fft64_vectors.py --inverse 0,-GINVERSE=0)

ifft64:
	$(call bench,ifft64,fft64_tb,$(FFT_RTL),fft64_vectors.py --inverse 1,-GINVERSE=1)

reorder:
	$(call bench,reorder,reorder_tb,$(REORDER_RTL),reorder_vectors.py,)

coef_mult:
	$(call bench,coef_mult,coef_mult_tb,$(COEF_RTL),coef_mult_vectors.py,)

# Run each bench on a copy of the RTL with one planted fault, which the bench must catch
FAULTS := twiddle_sign difference_rounding ifft_saturation read_delay product_width stage_window

twiddle_sign.bench        := fft64
twiddle_sign.file         := cdpd_twiddle_table.sv
twiddle_sign.sed          := s/6'd20: entry = {16'sd11585, 16'sd11585}/6'd20: entry = {16'sd11585, -16'sd11585}/
difference_rounding.bench := fft64
difference_rounding.file  := cdpd_butterfly.sv
difference_rounding.sed   := s/first\[part\] - second\[part\] + 18'sd1/first[part] - second[part]/
ifft_saturation.bench     := ifft64
ifft_saturation.file      := cdpd_butterfly.sv
ifft_saturation.sed       := s/saturate16(20'(total\[part\]))/total[part][15:0]/
read_delay.bench          := reorder
read_delay.file           := cdpd_reorder.sv
read_delay.sed            := s/REORDER_READ_DELAY - 1/REORDER_READ_DELAY - 2/
product_width.bench       := coef_mult
product_width.file        := cdpd_coef_mult.sv
product_width.sed         := s/\.WIDTH (33)/.WIDTH (32)/
stage_window.bench        := ifft64
stage_window.file         := cdpd_fft_stage.sv
stage_window.sed          := s/WINDOW = 5'(TAG_DEPTH)/WINDOW = 5'(TAG_DEPTH - 1)/

define fault
	@echo "[fault $(1)] $($(1).bench) bench with $($(1).file) changed by $($(1).sed)"
	@rm -rf $(BUILD)/faults/$(1)
	@mkdir -p $(BUILD)/faults/$(1)
	@cp -r $(RTL) $(BUILD)/faults/$(1)/rtl
	@sed -i -e "$($(1).sed)" $(BUILD)/faults/$(1)/rtl/$($(1).file)
	@if cmp -s $(RTL)/$($(1).file) $(BUILD)/faults/$(1)/rtl/$($(1).file); then \
	    echo "FAIL fault $(1): the fault could not be planted"; exit 1; fi
	@if $(MAKE) --no-print-directory $($(1).bench) RTL=$(BUILD)/faults/$(1)/rtl BUILD=$(BUILD)/faults/$(1) \
	    > $(BUILD)/faults/$(1)/bench.log 2>&1; then \
	    echo "FAIL fault $(1): the $($(1).bench) bench passed"; exit 1; fi
	@grep -m 2 "FAIL\|Assertion" $(BUILD)/faults/$(1)/bench.log
	@echo "[fault $(1)] caught"

endef

faults:
	$(foreach name,$(FAULTS),$(call fault,$(name)))
	@echo "PASS every planted fault was caught"
