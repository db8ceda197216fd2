# Delay generator: lint, testbenches against the model, full sweep, out-of-context timing.

DELAY_DIR := $(BUILD)/delay
DELAY_SV  := rtl/slice/slice_pkg.sv rtl/slice/apod_gen.sv rtl/slice/delay_walker.sv \
             rtl/slice/delay_gen.sv
DELAY_TB  := sim/delay_gen/tb_delay_gen.sv
DELAY_SIM := $(DELAY_DIR)/obj/Vtb_delay_gen
DELAY_RUN := sim/delay_gen/run.sh
DELAY_VVP := $(DELAY_DIR)/tb_delay_gen.vvp
WALKER_SV := rtl/slice/slice_pkg.sv rtl/slice/delay_walker.sv
WALKER_TB := sim/delay_gen/tb_delay_walker.sv
WALKER_SIM2 := $(DELAY_DIR)/objw2/Vtb_delay_walker
WALKER_SIM4 := $(DELAY_DIR)/objw4/Vtb_delay_walker
WALKER_VVP := $(DELAY_DIR)/tb_delay_walker.vvp
DELAY_VECTORS := $(wildcard model/*.py) sim/delay_gen/vectors.py sim/delay_gen/walker_vectors.py \
                 tests/cases/geometry.json rtl/slice/slice_pkg.sv

.PHONY: lint-delay test-delay test-delay-checks delay-planted delay-sweep ooc-delay

# The package serves every unit, so its unused parameters are not warnings here.
lint-delay:
	@mkdir -p $(DELAY_DIR)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module delay_gen $(DELAY_SV)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module delay_walker -GWINDOW=4 $(WALKER_SV)
	rm -f $(DELAY_DIR)/lint.vvp
	iverilog -g2012 -o $(DELAY_DIR)/lint.vvp -s delay_gen $(DELAY_SV) > $(DELAY_DIR)/lint-icarus.log 2>&1 \
	  || { cat $(DELAY_DIR)/lint-icarus.log; exit 1; }
	grep -v 'sorry: constant selects' $(DELAY_DIR)/lint-icarus.log || true
	yosys -q -l $(DELAY_DIR)/lint-yosys.log \
	  -p 'read_slang $(DELAY_SV); hierarchy -check -top delay_gen'

$(DELAY_SIM): $(DELAY_SV) $(DELAY_TB)
	@mkdir -p $(DELAY_DIR)
	verilator --binary -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_delay_gen \
	  -Mdir $(DELAY_DIR)/obj -o Vtb_delay_gen $(DELAY_SV) $(DELAY_TB) > $(DELAY_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(DELAY_DIR)/build.log; exit 1; }

$(DELAY_DIR)/objw%/Vtb_delay_walker: $(WALKER_SV) $(WALKER_TB)
	@mkdir -p $(DELAY_DIR)
	verilator --binary -j 4 -Wno-fatal -Wno-UNUSEDPARAM --top-module tb_delay_walker -GWINDOW=$* \
	  -Mdir $(DELAY_DIR)/objw$* -o Vtb_delay_walker $(WALKER_SV) $(WALKER_TB) \
	  > $(DELAY_DIR)/build-walker$*.log 2>&1 || { tail -n 30 $(DELAY_DIR)/build-walker$*.log; exit 1; }

# Four-state runs in Icarus, for unknown control outputs after reset.
$(DELAY_VVP): $(DELAY_SV) $(DELAY_TB)
	@mkdir -p $(DELAY_DIR)
	iverilog -g2012 -o $@ -s tb_delay_gen $(DELAY_SV) $(DELAY_TB) > $(DELAY_DIR)/build-icarus.log 2>&1 \
	  || { cat $(DELAY_DIR)/build-icarus.log; exit 1; }

$(WALKER_VVP): $(WALKER_SV) $(WALKER_TB)
	@mkdir -p $(DELAY_DIR)
	iverilog -g2012 -o $@ -s tb_delay_walker $(WALKER_SV) $(WALKER_TB) \
	  > $(DELAY_DIR)/build-icarus-walker.log 2>&1 || { cat $(DELAY_DIR)/build-icarus-walker.log; exit 1; }

# CI: eight central lines, 240 depths, a source behind and one in front, two
# channels, stalls on both streams, and the lines through one front source.
# The walker alone runs on every line of two channels and three sources, the
# lines through and beside the front sources, and random lines, with holds in
# any clock and gaps between pairs.
$(DELAY_DIR)/ci/done: $(DELAY_VECTORS)
	rm -rf $(DELAY_DIR)/ci $(DELAY_DIR)/ci-walker
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/ci/committed --channels 5,15 --sources 0,8 \
	  --lines 8 --first-line 20 --depths 240
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/ci/focus --channels 15 --sources 10 \
	  --source-lines
	$(PYTHON) sim/delay_gen/walker_vectors.py $(DELAY_DIR)/ci-walker --channels 0,15 \
	  --sources 0,10,15 --random-pairs 100 --random-depths 96 --random-sets 2 --seed 1
	touch $@

test-delay: lint-delay $(DELAY_SIM) $(WALKER_SIM2) $(WALKER_SIM4) $(DELAY_VVP) $(WALKER_VVP) \
            $(DELAY_DIR)/ci/done
	$(DELAY_RUN) $(DELAY_SIM) "+stall=25" $(DELAY_DIR)/ci
	$(DELAY_SIM) +vectors=$(DELAY_DIR)/ci/committed/channel05 +stall=60 \
	  > $(DELAY_DIR)/ci/stall.log 2>&1 || { tail -n 12 $(DELAY_DIR)/ci/stall.log; exit 1; }
	grep -q '^PASS' $(DELAY_DIR)/ci/stall.log && echo "stalls of 60 percent: PASS"
	$(DELAY_SIM) +vectors=$(DELAY_DIR)/ci/committed/channel15 +stall=25 +reset_at=900 \
	  > $(DELAY_DIR)/ci/reset.log 2>&1 || { tail -n 12 $(DELAY_DIR)/ci/reset.log; exit 1; }
	grep -q '^PASS' $(DELAY_DIR)/ci/reset.log && echo "reset after 900 quads: PASS"
	vvp -n $(DELAY_VVP) +vectors=$(DELAY_DIR)/ci/committed/channel05 +stall=25 +reset_at=700 \
	  > $(DELAY_DIR)/ci/icarus.log 2>&1 || { tail -n 12 $(DELAY_DIR)/ci/icarus.log; exit 1; }
	grep -q '^PASS' $(DELAY_DIR)/ci/icarus.log && echo "four-state run with reset after 700 quads: PASS"
	$(DELAY_RUN) $(WALKER_SIM2) "+hold=30 +gap=20" $(DELAY_DIR)/ci-walker/w2
	$(DELAY_RUN) $(WALKER_SIM4) "+hold=30 +gap=20" $(DELAY_DIR)/ci-walker/w4
	vvp -n $(WALKER_VVP) +vectors=$(DELAY_DIR)/ci-walker/w2/random0 +hold=30 \
	  > $(DELAY_DIR)/ci-walker/icarus.log 2>&1 || { tail -n 12 $(DELAY_DIR)/ci-walker/icarus.log; exit 1; }
	grep -q '^PASS' $(DELAY_DIR)/ci-walker/icarus.log && echo "walker four-state run: PASS"
	$(MAKE) --no-print-directory test-delay-checks

# Every comparison must fail on a corrupted expectation: one receive quad,
# one pair step, one walker distance, one walker slot count and a window that
# does not match the vectors.
DELAY_BAD := $(DELAY_DIR)/bad
flip_last = awk 'NR == $(1) { last = substr($$0, length($$0)); \
  $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } { print }'

test-delay-checks: $(DELAY_SIM) $(WALKER_SIM2) $(WALKER_SIM4)
	rm -rf $(DELAY_BAD) && mkdir -p $(DELAY_BAD)
	cp -r $(DELAY_DIR)/ci/committed/channel05 $(DELAY_BAD)/quad
	cp -r $(DELAY_DIR)/ci/committed/channel05 $(DELAY_BAD)/step
	cp -r $(DELAY_DIR)/ci-walker/w2/channel00 $(DELAY_BAD)/distance
	cp -r $(DELAY_DIR)/ci-walker/w2/channel00 $(DELAY_BAD)/slots
	$(call flip_last,100) $(DELAY_DIR)/ci/committed/channel05/rx.hex > $(DELAY_BAD)/quad/rx.hex
	sed -i '50s/.*/4/' $(DELAY_BAD)/step/steps.txt
	$(call flip_last,1000) $(DELAY_DIR)/ci-walker/w2/channel00/quads.hex > $(DELAY_BAD)/distance/quads.hex
	sed -i '500s/.*/2/' $(DELAY_BAD)/slots/slots.txt
	if $(DELAY_SIM) +vectors=$(DELAY_BAD)/quad > $(DELAY_BAD)/quad.log 2>&1; then \
	  echo "a corrupted quad passed"; exit 1; fi
	grep -q 'quads .* 1 mismatches' $(DELAY_BAD)/quad.log
	if $(DELAY_SIM) +vectors=$(DELAY_BAD)/step > $(DELAY_BAD)/step.log 2>&1; then \
	  echo "a corrupted pair step passed"; exit 1; fi
	grep -q '1 off the slot rule' $(DELAY_BAD)/step.log
	if $(WALKER_SIM2) +vectors=$(DELAY_BAD)/distance > $(DELAY_BAD)/distance.log 2>&1; then \
	  echo "a corrupted walker distance passed"; exit 1; fi
	grep -q 'quads .* 1 mismatches' $(DELAY_BAD)/distance.log
	if $(WALKER_SIM2) +vectors=$(DELAY_BAD)/slots > $(DELAY_BAD)/slots.log 2>&1; then \
	  echo "a corrupted walker slot count passed"; exit 1; fi
	grep -q '^SLOT depth' $(DELAY_BAD)/slots.log
	if $(WALKER_SIM4) +vectors=$(DELAY_DIR)/ci-walker/w2/channel00 > $(DELAY_BAD)/window.log 2>&1; then \
	  echo "vectors of the other window passed"; exit 1; fi
	grep -q 'vectors for a window of 2' $(DELAY_BAD)/window.log
	@echo "corrupted quad, pair step, distance, slot count and window all caught"

# Every planted bug must make its testbench report a mismatch. The vectors are
# its own, because CI runs this target beside test-delay.
delay-planted:
	rm -rf $(DELAY_DIR)/planted-vectors
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/planted-vectors/unit --channels 5 --sources 0,8 \
	  --lines 8 --first-line 20 --depths 240
	$(PYTHON) sim/delay_gen/walker_vectors.py $(DELAY_DIR)/planted-vectors/walker --channels 15 \
	  --sources 10 --random-pairs 60 --random-depths 96 --random-sets 1 --seed 3
	sim/delay_gen/planted.sh $(DELAY_DIR)/planted $(DELAY_DIR)/planted-vectors/unit/channel05 \
	  $(DELAY_DIR)/planted-vectors/walker

# Full size: every channel, source, plane and line of the committed geometry,
# the lines through and beside every front source, and more random lines.
delay-sweep: lint-delay $(DELAY_SIM) $(WALKER_SIM2) $(WALKER_SIM4)
	rm -rf $(DELAY_DIR)/sweep $(DELAY_DIR)/sweep-walker
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/sweep/committed
	$(PYTHON) sim/delay_gen/vectors.py $(DELAY_DIR)/sweep/focus --source-lines
	$(DELAY_RUN) $(DELAY_SIM) "+stall=20" $(DELAY_DIR)/sweep
	$(PYTHON) sim/delay_gen/walker_vectors.py $(DELAY_DIR)/sweep-walker --channels all --sources all \
	  --random-pairs 1000 --random-depths 384 --random-sets 4 --seed 2
	$(DELAY_RUN) $(WALKER_SIM2) "+hold=30 +gap=20" $(DELAY_DIR)/sweep-walker/w2
	$(DELAY_RUN) $(WALKER_SIM4) "+hold=30 +gap=20" $(DELAY_DIR)/sweep-walker/w4

ooc-delay:
	scripts/ooc.sh delay_gen $(BUILD)/ooc/delay_gen 67 "1 2 3" $(DELAY_SV)

CI_TESTS += test-delay delay-planted
FULL_TARGETS += delay-sweep ooc-delay
