BEAM_DIR := $(BUILD)/beamformer
BEAM_RTL := rtl/slice/slice_pkg.sv rtl/wrappers/slice_sram_dp.sv rtl/slice/sched_preset.sv \
            rtl/slice/sched_engine.sv rtl/slice/line_setup.sv rtl/slice/walker_setup.sv \
            rtl/slice/root_unit.sv rtl/slice/root_walker.sv rtl/slice/reset_sync.sv \
            rtl/slice/cdc_sync.sv rtl/slice/cdc_fifo.sv rtl/wrappers/slice_sram_1r1w_2c.sv \
            rtl/slice/plane_sched.sv rtl/slice/apod_gen.sv rtl/slice/delay_gen.sv \
            rtl/slice/chan_sram.sv rtl/slice/gather.sv rtl/slice/pixel_lane.sv \
            rtl/slice/plane_acc.sv rtl/slice/beamformer.sv
BEAM_SIM := $(BEAM_RTL) sim/beamformer/beamformer_tb.sv
BEAM_VECTORS := sim/beamformer/vectors.py sim/sched/vectors.py $(wildcard model/*.py) \
                tests/cases/geometry.json
BEAM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 0 --top-module beamformer_tb \
                  rtl/lint.vlt

.PHONY: lint-beamformer test-beamformer beamformer-full

# LINT
# The scheduler and the delay generators reset their flops synchronously, the
# gathers, lanes and accumulator asynchronously. Both take the one core reset,
# which its synchronizer releases on the core clock, so SYNCASYNCNET is waived.
lint-beamformer:
	@mkdir -p $(BEAM_DIR)
	verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module beamformer rtl/lint.vlt $(BEAM_RTL)
	iverilog -g2012 -o $(BEAM_DIR)/lint.vvp -s beamformer $(BEAM_RTL) > $(BEAM_DIR)/lint_icarus.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(BEAM_DIR)/lint_icarus.log; exit 1; }
	yosys -q -l $(BEAM_DIR)/lint_yosys.log \
	  -p 'read_slang $(BEAM_RTL) --top beamformer; hierarchy -check -top beamformer'

# VECTORS
$(BEAM_DIR)/ci/done: $(BEAM_VECTORS)
	rm -rf $(BEAM_DIR)/ci
	$(PYTHON) sim/beamformer/vectors.py $(BEAM_DIR)/ci --runs ready,stall,record
	touch $@

$(BEAM_DIR)/full/done: $(BEAM_VECTORS)
	rm -rf $(BEAM_DIR)/full
	$(PYTHON) sim/beamformer/vectors.py $(BEAM_DIR)/full --runs full
	touch $@

# TESTBENCH
# CI builds without C++ optimisation, 20 s against 27 s with 15 threads, and
# the short runs take 3 to 5 s each. The full run is optimised.
$(BEAM_DIR)/obj/beamformer_tb: $(BEAM_SIM) mk/beamformer.mk
	@mkdir -p $(BEAM_DIR)
	$(BEAM_VERILATOR) -Mdir $(BEAM_DIR)/obj -o beamformer_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(BEAM_SIM) \
	  > $(BEAM_DIR)/build.log 2>&1 || { tail -n 40 $(BEAM_DIR)/build.log; exit 1; }

$(BEAM_DIR)/fast/beamformer_tb: $(BEAM_SIM) mk/beamformer.mk
	@mkdir -p $(BEAM_DIR)
	$(BEAM_VERILATOR) -Mdir $(BEAM_DIR)/fast -o beamformer_tb $(BEAM_SIM) \
	  > $(BEAM_DIR)/build_fast.log 2>&1 || { tail -n 40 $(BEAM_DIR)/build_fast.log; exit 1; }

# RUNS
test-beamformer: $(BEAM_DIR)/obj/beamformer_tb $(BEAM_DIR)/ci/done
	$(PYTHON) sim/beamformer/run.py --binary $< --timeout 240 \
	  $(BEAM_DIR)/ci/ready $(BEAM_DIR)/ci/stall $(BEAM_DIR)/ci/record

beamformer-full: $(BEAM_DIR)/fast/beamformer_tb $(BEAM_DIR)/full/done
	$(PYTHON) sim/beamformer/run.py --binary $< --full --summary $(BEAM_DIR)/full/summary.json \
	  $(BEAM_DIR)/full/full

# PLANTED FAULTS
# Each copy carries one fault and must stop the testbench with the given
# message. The accumulator fault shows only in the pushed words, the delay
# fault first in the delay generator monitor.
BEAM_PLANTED := $(BEAM_DIR)/planted

define beam_plant
	@mkdir -p $(BEAM_PLANTED)/$(1)
	sed '$(3)' $(2) > $(BEAM_PLANTED)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(BEAM_PLANTED)/$(1)/$(notdir $(2)) || { echo "$(1): edit did not apply"; exit 1; }
	$(BEAM_VERILATOR) -Mdir $(BEAM_PLANTED)/$(1)/obj -o beamformer_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(subst $(2),$(BEAM_PLANTED)/$(1)/$(notdir $(2)),$(BEAM_SIM)) \
	  > $(BEAM_PLANTED)/$(1)/build.log 2>&1 || { tail -n 20 $(BEAM_PLANTED)/$(1)/build.log; exit 1; }
	@if $(BEAM_PLANTED)/$(1)/obj/beamformer_tb +vectors=$(BEAM_PLANTED)/vectors/ready \
	  > $(BEAM_PLANTED)/$(1)/run.log 2>&1; then echo "$(1): planted fault passed"; exit 1; fi
	@grep -qE -- '$(4)' $(BEAM_PLANTED)/$(1)/run.log \
	  || { echo "$(1): failed without '$(4)'"; tail -n 5 $(BEAM_PLANTED)/$(1)/run.log; exit 1; }
	@echo "$(1): caught"; grep '^ERROR' $(BEAM_PLANTED)/$(1)/run.log
endef

.PHONY: beamformer-planted
BEAM_EDIT_ACC   := s/fetched\[k\] + fetch_value/fetched[k] - fetch_value/
BEAM_EDIT_DELAY := s/+ TAU_BITS'"'"'(emit_d\[lane\]);/+ TAU_BITS'"'"'(emit_d[lane]) + 1;/
# Own vectors, because CI runs this target beside test-beamformer.
$(BEAM_PLANTED)/vectors/done: $(BEAM_VECTORS)
	rm -rf $(BEAM_PLANTED)/vectors
	$(PYTHON) sim/beamformer/vectors.py $(BEAM_PLANTED)/vectors --runs ready
	touch $@

beamformer-planted: $(BEAM_PLANTED)/vectors/done
	$(call beam_plant,acc_subtract,rtl/slice/plane_acc.sv,$(BEAM_EDIT_ACC),^ERROR.*frame 0 plane .* pushed)
	$(call beam_plant,delay_round,rtl/slice/delay_gen.sv,$(BEAM_EDIT_DELAY),^ERROR.*delay generator emission 0 plane .* channel)

CI_TESTS += lint-beamformer test-beamformer beamformer-planted
FULL_TARGETS += beamformer-full
