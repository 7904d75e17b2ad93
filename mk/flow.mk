SYNTH_DIR = $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr
DEVICE_FLAGS = --85k --package CABGA554 --speed 7
SEED ?= 1

FULL_PARAMS =
CI_PARAMS = -G BEAMS=8 -G SAMPLES=16 -G PANE=16 -G H_ACTIVE=64 -G H_FRONT=4 -G H_SYNC=4 -G H_BACK=8 \
            -G V_ACTIVE=24 -G V_FRONT=2 -G V_SYNC=2 -G V_BACK=4 -G PANE_X0=4 -G PANE_X1=24 -G PANE_X2=44 \
            -G PANE_Y=4 -G RING_SLOTS=6 -G SDRAM_INIT_CYCLES=100 -G SDRAM_BURST=16 \
            -G LINK_MIN_SPACING=1600

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module slab_top rtl/lint.vlt tb/models/models.vlt \
	    tb/models/ecp5_prims.sv $(RTL_FILES) \
	    && echo "lint: 1 passed, 0 failed" || (echo "lint: 0 passed, 1 failed"; exit 1)

# the stamp changes only with the inputs' content, so a fresh checkout of the same tree reuses the netlist
.PHONY: synth-inputs
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(SYNTH_DIR)
	@(sha256sum $(RTL_FILES) flow/synth.tcl flow/ecp5_cells.sv; yosys -V) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/slab_top.json: $(SYNTH_DIR)/inputs.sha256
	RTL_FILES="$(RTL_FILES)" OUT=$(SYNTH_DIR) yosys -l $(SYNTH_DIR)/yosys.log -q -c flow/synth.tcl

synth: $(SYNTH_DIR)/slab_top.json

pins-check: $(SYNTH_DIR)/slab_top.json
	python3 tools/check_pins.py --lpf constraints/slab.lpf --netlist $<
	python3 tools/check_pins.py --lpf tests/cases/pins/wrong_bank.lpf --netlist $< \
	    > $(SYNTH_DIR)/pins-negative.log 2>&1; \
	    if [ $$? -eq 1 ] && grep -q "expected \[6\]" $(SYNTH_DIR)/pins-negative.log; \
	    then echo "pins-negative: 1 passed, 0 failed"; else echo "pins-negative: 0 passed, 1 failed"; exit 1; fi

pack-check: $(SYNTH_DIR)/slab_top.json
	mkdir -p $(PNR_DIR)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf constraints/slab.lpf --pack-only \
	    -l $(PNR_DIR)/pack.log > /dev/null 2>&1 \
	    && echo "pack: 1 passed, 0 failed" || (tail -20 $(PNR_DIR)/pack.log; echo "pack: 0 passed, 1 failed"; exit 1)
	python3 tools/check_utilisation.py $(PNR_DIR)/pack.log
	@if python3 tools/check_utilisation.py tests/cases/pnr/overfull_pack.log > $(PNR_DIR)/overfull.log; \
	    then echo "utilisation-negative: 0 passed, 1 failed"; exit 1; \
	    else echo "utilisation-negative: 1 passed, 0 failed"; fi

CLOCKS_DIR = $(BUILD)/clocks

.PHONY: clocks-check

# the copies differ from the sources in one figure each, and the check must fail on both
clocks-check:
	python3 tools/check_clocks.py
	@mkdir -p $(CLOCKS_DIR)
	@sed 's/^\(FREQUENCY PORT "clk27"\) [0-9.]* MHZ;/\1 26 MHZ;/' constraints/slab.lpf > $(CLOCKS_DIR)/wrong_frequency.lpf
	@sed 's/^     - 13.33 ns$$/     - 13.34 ns/' doc/clocks.rst > $(CLOCKS_DIR)/wrong_period.rst
	@passed=0; failed=0; \
	check() { if [ "$$2" = "$$3" ]; then passed=$$((passed + 1)); echo "ok: $$1"; \
	          else failed=$$((failed + 1)); echo "FAIL: $$1 (exit $$2, expected $$3)"; fi; }; \
	cmp -s constraints/slab.lpf $(CLOCKS_DIR)/wrong_frequency.lpf; \
	check "the copy of the constraints differs" $$? 1; \
	python3 tools/check_clocks.py --lpf $(CLOCKS_DIR)/wrong_frequency.lpf > $(CLOCKS_DIR)/wrong_frequency.txt; \
	check "a wrong FREQUENCY fails" $$? 1; \
	grep -q "^FAIL PLL B input" $(CLOCKS_DIR)/wrong_frequency.txt; \
	check "the failure names the PLL input" $$? 0; \
	cmp -s doc/clocks.rst $(CLOCKS_DIR)/wrong_period.rst; \
	check "the copy of the chapter differs" $$? 1; \
	python3 tools/check_clocks.py --spec $(CLOCKS_DIR)/wrong_period.rst > $(CLOCKS_DIR)/wrong_period.txt; \
	check "a wrong period in the chapter fails" $$? 1; \
	grep -q "^FAIL clk_render period" $(CLOCKS_DIR)/wrong_period.txt; \
	check "the failure names the clock" $$? 0; \
	echo "clocks-negative: $$passed passed, $$failed failed"; test $$failed -eq 0

# the link delay cells, then a copy of the netlist with a numeric DEL_VALUE, which must fail
delays-check: $(SYNTH_DIR)/slab_top.json
	python3 tools/check_delays.py --netlist $<
	sed 's/"DEL_VALUE": "DELAY0"/"DEL_VALUE": "00000000000000000000000000000000"/' $< > $(SYNTH_DIR)/numeric_delay.json
	@if python3 tools/check_delays.py --netlist $(SYNTH_DIR)/numeric_delay.json > $(SYNTH_DIR)/delays-negative.log; \
	    then echo "delays-negative: 0 passed, 1 failed"; exit 1; \
	    elif grep -q "is a number" $(SYNTH_DIR)/delays-negative.log; \
	    then echo "delays-negative: 1 passed, 0 failed"; rm -f $(SYNTH_DIR)/numeric_delay.json; \
	    else echo "delays-negative: 0 passed, 1 failed"; exit 1; fi
