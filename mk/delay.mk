# Delay generator: lint, testbenches against the model, full sweep, out-of-context timing.

DELAY_DIR := $(BUILD)/delay
DELAY_SV  := rtl/slice/slice_pkg.sv rtl/slice/reset_sync.sv rtl/slice/cdc_sync.sv \
             rtl/slice/cdc_fifo.sv rtl/wrappers/slice_sram_1r1w_2c.sv rtl/slice/apod_gen.sv \
             rtl/slice/root_unit.sv rtl/slice/root_walker.sv rtl/slice/delay_gen.sv
DELAY_TB  := sim/delay_gen/tb_delay_gen.sv
DELAY_SIM := $(DELAY_DIR)/obj/Vtb_delay_gen
DELAY_RUN := sim/delay_gen/run.sh
DELAY_VVP := $(DELAY_DIR)/tb_delay_gen.vvp
DELAY_VECTORS := $(wildcard model/*.py) sim/delay_gen/vectors.py tests/cases/geometry.json \
                 rtl/slice/slice_pkg.sv

.PHONY: lint-delay test-delay test-delay-checks delay-planted delay-sweep ooc-delay

# The package serves every unit, so its unused parameters are not warnings here.
lint-delay:
	@mkdir -p $(DELAY_DIR)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module delay_gen $(DELAY_SV)
	rm -f $(DELAY_DIR)/lint.vvp
	iverilog -g2012 -o $(DELAY_DIR)/lint.vvp -s delay_gen $(DELAY_SV) > $(DELAY_DIR)/lint-icarus.log 2>&1 \
	  || { cat $(DELAY_DIR)/lint-icarus.log; exit 1; }
	grep -v 'sorry: constant selects' $(DELAY_DIR)/lint-icarus.log || true
	yosys -q -l $(DELAY_DIR)/lint-yosys.log \
	  -p 'read_slang $(DELAY_SV); hierarchy -check -top delay_gen'

# The CDC jitter makes every synchronizer take a random extra clock.
$(DELAY_SIM): $(DELAY_SV) $(DELAY_TB)
	@mkdir -p $(DELAY_DIR)
	verilator --binary --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-UNUSEDPARAM +define+SLICE_CDC_JITTER \
	  --top-module tb_delay_gen -Mdir $(DELAY_DIR)/obj -o Vtb_delay_gen $(DELAY_SV) $(DELAY_TB) \
	  > $(DELAY_DIR)/build.log 2>&1 || { tail -n 30 $(DELAY_DIR)/build.log; exit 1; }

# Four-state runs in Icarus, for unknown control outputs after reset.
$(DELAY_VVP): $(DELAY_SV) $(DELAY_TB)
	@mkdir -p $(DELAY_DIR)
	iverilog -g2012 -o $@ -s tb_delay_gen $(DELAY_SV) $(DELAY_TB) > $(DELAY_DIR)/build-icarus.log 2>&1 \
	  || { cat $(DELAY_DIR)/build-icarus.log; exit 1; }

# CI: eight central lines, 240 depths, a source behind and one in front, two
# channels, the lines through one front source and 100 pairs of random lines,
# with the walker clock at 2, 2.37 and 1.6 times the core clock, and pairs of
# one and three depths, whose setup cannot keep up with the walker.
$(DELAY_DIR)/ci/done: $(DELAY_VECTORS)
	rm -rf $(DELAY_DIR)/ci $(DELAY_DIR)/ci-short
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/ci/committed --channels 5,15 --sources 0,8 \
	  --lines 8 --first-line 20 --depths 240
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/ci/focus --channels 15 --sources 10 \
	  --source-lines
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/ci/random --random-sets 1 --random-pairs 100 \
	  --depths 96 --seed 1
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/ci-short/depth1 --random-sets 1 --random-pairs 60 \
	  --depths 1 --seed 4
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/ci-short/depth3 --random-sets 1 --random-pairs 60 \
	  --depths 3 --seed 5
	touch $@

# One run of the unit on one vector folder: folder, plusargs, log, label.
delay_run = $(DELAY_SIM) +vectors=$(1) $(2) > $(3) 2>&1 || { tail -n 12 $(3); exit 1; }; \
  grep -q '^PASS' $(3) && echo "$(4): PASS"

# The rate (+rate) holds from twice the core clock on, without stalls. At 1.6
# the root FIFO must run dry inside a pair (+dry), and with a slow transmit
# stream a root quad must wait for its transmit quad (+tx_dry). Resets fall
# inside a pair, and one is followed by vectors with other emission constants.
test-delay: lint-delay $(DELAY_SIM) $(DELAY_VVP) $(DELAY_DIR)/ci/done
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2 +stall=25" $(DELAY_DIR)/ci stall-2.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2.37 +phase=1.3 +stall=25" $(DELAY_DIR)/ci stall-2.37.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=1.6 +stall=25" $(DELAY_DIR)/ci stall-1.6.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2 +rate" $(DELAY_DIR)/ci rate-2.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2.37 +rate" $(DELAY_DIR)/ci rate-2.37.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=1.6 +dry" $(DELAY_DIR)/ci dry-1.6.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2 +stall=10 +tx_stall=70 +tx_dry" $(DELAY_DIR)/ci tx-dry-2.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2 +stall=25" $(DELAY_DIR)/ci-short stall-2.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=1.6 +stall=40 +reset_at=50" $(DELAY_DIR)/ci-short reset-1.6.log
	$(call delay_run,$(DELAY_DIR)/ci/committed/channel05,+ratio=2 +stall=60 +reset_at=1300,$(DELAY_DIR)/ci/stall60.log,stalls of 60 percent and a reset after 1300 quads)
	$(call delay_run,$(DELAY_DIR)/ci/committed/channel15,+ratio=2.37 +stall=25 +reset_at=900 +after_reset=$(DELAY_DIR)/ci/random/random0,$(DELAY_DIR)/ci/reset.log,reset after 900 quads at 2.37 and random lines after it)
	$(call delay_run,$(DELAY_DIR)/ci/random/random0,+ratio=1.6 +reset_at=1000,$(DELAY_DIR)/ci/reset-random.log,reset after 1000 random quads at 1.6)
	vvp -n $(DELAY_VVP) +vectors=$(DELAY_DIR)/ci/committed/channel05 +ratio=2 +stall=25 +reset_at=700 \
	  > $(DELAY_DIR)/ci/icarus.log 2>&1 || { tail -n 12 $(DELAY_DIR)/ci/icarus.log; exit 1; }
	grep -q '^PASS' $(DELAY_DIR)/ci/icarus.log && echo "four-state run with reset after 700 quads: PASS"
	$(MAKE) --no-print-directory test-delay-checks

# Every comparison must fail on a corrupted expectation or a slow clock: one
# receive quad, the rate at 1.6, a dry FIFO at 2 and a dry transmit FIFO
# without stalls.
DELAY_BAD := $(DELAY_DIR)/bad
flip_last = awk 'NR == $(1) { last = substr($$0, length($$0)); \
  $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } { print }'

# A run that must fail with a given message: simulator, arguments, log, message, label.
delay_expect_fail = if $(1) $(2) > $(3) 2>&1; then echo "$(5) passed"; exit 1; fi; \
  grep -q -- '$(4)' $(3) || { echo "$(5) failed without '$(4)'"; tail -n 5 $(3); exit 1; }

test-delay-checks: $(DELAY_SIM)
	rm -rf $(DELAY_BAD) && mkdir -p $(DELAY_BAD)
	cp -r $(DELAY_DIR)/ci/committed/channel05 $(DELAY_BAD)/quad
	$(call flip_last,100) $(DELAY_DIR)/ci/committed/channel05/rx.hex > $(DELAY_BAD)/quad/rx.hex
	$(call delay_expect_fail,$(DELAY_SIM),+vectors=$(DELAY_BAD)/quad,$(DELAY_BAD)/quad.log,quads .* 1 mismatches,a corrupted quad)
	$(call delay_expect_fail,$(DELAY_SIM),+vectors=$(DELAY_DIR)/ci/committed/channel05 +ratio=1.6 +rate,$(DELAY_BAD)/rate.log,^RATE,the rate at 1.6)
	$(call delay_expect_fail,$(DELAY_SIM),+vectors=$(DELAY_DIR)/ci/committed/channel05 +ratio=2 +dry,$(DELAY_BAD)/dry.log,^EMPTY,a dry FIFO at 2)
	$(call delay_expect_fail,$(DELAY_SIM),+vectors=$(DELAY_DIR)/ci/committed/channel05 +ratio=2 +tx_dry,$(DELAY_BAD)/tx-dry.log,^TXDRY,a dry transmit FIFO without stalls)
	@echo "corrupted quad, rate, dry FIFO and dry transmit FIFO all caught"

# Every planted bug must make its testbench report a mismatch. The vectors are
# its own, because CI runs this target beside test-delay.
delay-planted:
	rm -rf $(DELAY_DIR)/planted-vectors
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/planted-vectors/unit --channels 5 --sources 0,8 \
	  --lines 8 --first-line 20 --depths 240
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/planted-vectors/unit --random-sets 1 \
	  --random-pairs 40 --depths 96 --seed 3
	UNIT_SOURCES="$(DELAY_SV) $(DELAY_TB)" \
	  sim/delay_gen/planted.sh $(DELAY_DIR)/planted $(DELAY_DIR)/planted-vectors/unit

# Full size: every channel, source, plane and line of the committed geometry,
# the lines through and beside every front source and 4,000 pairs of random
# lines. Each part runs at its own walker clock ratio, and the committed lines
# also without stalls for the rate.
delay-sweep: lint-delay $(DELAY_SIM)
	rm -rf $(DELAY_DIR)/sweep
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/sweep/committed
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/sweep/focus --source-lines
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/sweep/random --random-sets 4 --random-pairs 1000 \
	  --depths 384 --seed 2
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2 +stall=20" $(DELAY_DIR)/sweep/committed
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2 +rate" $(DELAY_DIR)/sweep/committed rate.log
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=2.37 +phase=1.3 +stall=20" $(DELAY_DIR)/sweep/focus
	$(DELAY_RUN) $(DELAY_SIM) "+ratio=1.6 +stall=20" $(DELAY_DIR)/sweep/random

ooc-delay:
	scripts/ooc.sh delay_gen $(BUILD)/ooc/delay_gen clk=67,clk_walker=133 "1 2 3" $(DELAY_SV)

CI_TESTS += test-delay delay-planted
FULL_TARGETS += delay-sweep ooc-delay
