# Delay walker alone: lint for both windows, and out-of-context timing.

WALKER_DIR := $(BUILD)/walker
WALKER_OOC := $(BUILD)/ooc-walker
WALKER_RTL := rtl/slice/slice_pkg.sv rtl/slice/delay_walker.sv

.PHONY: lint-walker ooc-walker

# Receive walkers use a window of 2 and the transmit walker 4.
lint-walker:
	@mkdir -p $(WALKER_DIR)
	verilator --lint-only -Wall --top-module delay_walker rtl/lint.vlt $(WALKER_RTL)
	verilator --lint-only -Wall -GWINDOW=4 --top-module delay_walker rtl/lint.vlt $(WALKER_RTL)
	iverilog -g2012 -o $(WALKER_DIR)/lint.vvp -s delay_walker $(WALKER_RTL)
	iverilog -g2012 -P delay_walker.WINDOW=4 -o $(WALKER_DIR)/lint4.vvp -s delay_walker $(WALKER_RTL)
	yosys -q -l $(WALKER_DIR)/lint-yosys.log \
	  -p 'read_slang $(WALKER_RTL); hierarchy -check -top delay_walker'
	yosys -q -l $(WALKER_DIR)/lint-yosys4.log \
	  -p 'read_slang -G WINDOW=4 $(WALKER_RTL); hierarchy -check -top delay_walker'

ooc-walker:
	scripts/ooc.sh delay_walker $(WALKER_OOC)/window2 67 "1 2 3" $(WALKER_RTL)
	scripts/ooc.sh delay_walker $(WALKER_OOC)/window4 67 "1 2 3" -G WINDOW=4 $(WALKER_RTL)

CI_TESTS += lint-walker
FULL_TARGETS += ooc-walker
