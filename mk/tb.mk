BUILD ?= build
TB_BUILD := $(BUILD)/tb

.PHONY: tb-models test-tb test-link-fifo full-bench test-tb-full full-cases full-scenarios

tb-models:
	python3 tb/run/run_tb.py --build $(TB_BUILD) --suite models --jobs 2

test-tb:
	python3 tb/run/run_tb.py --build $(TB_BUILD) --suite ci --jobs 4 --timeout 900

# one full-size bench for every full run, rebuilt only when a source changes
FULL_BENCH = $(TB_BUILD)/verilator_full/obj/Vtb_top
FULL_CASES = $(abspath $(BUILD))/model/cases/full
FULL_SUMMARY = $(TB_BUILD)/full
TB_SOURCES = $(RTL_FILES) tb/top/tb_top.sv $(wildcard tb/top/*.svh) $(wildcard tb/models/*.sv) tb/models/models.vlt

$(FULL_BENCH): $(TB_SOURCES)
	python3 tb/run/run_tb.py --build $(TB_BUILD) --suite full --build-only --jobs $(JOBS)
	touch $@

full-bench: $(FULL_BENCH)

FULL_CASE ?= spheres-a

test-tb-full: cases-full $(FULL_BENCH)
	python3 tb/run/run_tb.py --build $(TB_BUILD) --suite full --jobs 1 --timeout 14400 \
	    --bench $(FULL_BENCH) --case $(FULL_CASES)/$(FULL_CASE)

# a run that fails stays in the summary, and the closing line counts the checks of every log
full-cases: cases-full $(FULL_BENCH)
	python3 tb/run/run_tb.py --build $(TB_BUILD) --suite full-cases --jobs $(JOBS) --timeout 3600 \
	    --bench $(FULL_BENCH) --cases $(FULL_CASES) --summary $(FULL_SUMMARY)/cases.md; \
	python3 tb/run/closing.py --list $(FULL_SUMMARY)/cases.logs

# FULL_ONLY keeps the named runs (for example resets/edge_sdram, or resets for all its parts)
FULL_ONLY ?=

# spacing simulates over a second of back-to-back traffic, several hours on a loaded machine
full-scenarios: cases-full $(FULL_BENCH)
	python3 tb/run/run_tb.py --build $(TB_BUILD) --suite full-scenarios --jobs $(JOBS) --timeout 28800 \
	    --bench $(FULL_BENCH) --cases $(FULL_CASES) --summary $(FULL_SUMMARY)/scenarios.md \
	    $(if $(FULL_ONLY),--only $(FULL_ONLY)); \
	python3 tb/run/closing.py --list $(FULL_SUMMARY)/scenarios.logs

# the write side of the link FIFO, cut out of slab_top.sv unchanged, under a framer and a reader
# that stalls until the FIFO fills (doc/link.rst, Link FIFO)
TOP_UNIT_BUILD = $(BUILD)/top-unit

test-link-fifo:
	mkdir -p $(TOP_UNIT_BUILD)
	python3 tools/link_fifo_write_wrap.py rtl/top/slab_top.sv --name link_fifo_write \
	    --out $(TOP_UNIT_BUILD)/link_fifo_write.sv
	iverilog -g2012 -o $(TOP_UNIT_BUILD)/tb_link_fifo_write.vvp tb/unit/top/tb_link_fifo_write.sv \
	    $(TOP_UNIT_BUILD)/link_fifo_write.sv rtl/common/cdc_sync.sv rtl/common/async_fifo.sv
	vvp -n $(TOP_UNIT_BUILD)/tb_link_fifo_write.vvp
