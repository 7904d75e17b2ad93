BUILD ?= build
MUTANTS_BUILD := $(BUILD)/mutants
MUTANTS_TABLE ?= tests/mutants.tsv
MUTANTS_JOBS ?= 3
MUTANTS_FLAGS ?=

# first live row of the flow, host, link and common areas, and the one row judged by the clock check
MUTANTS_CI := m001 m003 m005 m013 m014

MUTANTS_RUN = python3 tools/mutants.py --table $(MUTANTS_TABLE) run --build $(MUTANTS_BUILD) \
              --jobs $(MUTANTS_JOBS) $(MUTANTS_FLAGS)

.PHONY: mutants mutants-all

mutants:
	$(MUTANTS_RUN) --ids $(MUTANTS_CI)

mutants-all:
	$(MUTANTS_RUN)

# unit benches of single files, named as the check of their rows by tools/mutants.py
.PHONY: mutants-interp mutants-arbiter mutants-sdram-ctrl

mutants-interp:
	mkdir -p $(ENGINE_BUILD)
	$(MAKE) --no-print-directory BUILD=$(BUILD) $(ENGINE_BUILD)/vl_arith/Vtb_engine_arith $(ENGINE_BUILD)/tb_engine_arith.vvp
	python3 tb/unit/common/run_checks.py --timeout 900 \
	  arith-verilator "$(ENGINE_BUILD)/vl_arith/Vtb_engine_arith" \
	  arith-icarus "vvp -n $(ENGINE_BUILD)/tb_engine_arith.vvp"

mutants-arbiter:
	mkdir -p $(SDRAM_BUILD)
	python3 $(SDRAM_TB)/run_checks.py --timeout 900 --log $(SDRAM_BUILD) \
	  arbiter "$(SDRAM_IVERILOG) -o $(SDRAM_BUILD)/tb_sdram_arbiter.vvp $(SDRAM_TB)/tb_sdram_arbiter.sv rtl/sdram/sdram_arbiter.sv && vvp -n $(SDRAM_BUILD)/tb_sdram_arbiter.vvp"

mutants-sdram-ctrl:
	mkdir -p $(SDRAM_BUILD)
	python3 $(SDRAM_TB)/run_checks.py --timeout 1200 --log $(SDRAM_BUILD) \
	  controller "$(SDRAM_IVERILOG) -o $(SDRAM_BUILD)/tb_sdram_ctrl.vvp $(SDRAM_CTRL_FILES) && vvp -n $(SDRAM_BUILD)/tb_sdram_ctrl.vvp" \
	  controller-fast-board $(call sdram_ctrl_corner,fast,$(SDRAM_FAST)) \
	  controller-slow-board $(call sdram_ctrl_corner,slow,$(SDRAM_SLOW)) \
	  controller-late-board $(call sdram_ctrl_corner,late,$(SDRAM_LATE)) \
	  controller-beyond-board $(call sdram_ctrl_corner,beyond,$(SDRAM_BEYOND))

MUTANTS_PROOF_DIR = $(BUILD)/mutants-proof

# m004 must prove equivalent to the unmodified port, and m012 must not, which shows the miter can fail
.PHONY: mutants-proof
mutants-proof:
	rm -rf $(MUTANTS_PROOF_DIR)
	@passed=0; failed=0; \
	for pair in m004:0 m012:2; do \
	    id=$${pair%:*}; expected=$${pair#*:}; dir=$(MUTANTS_PROOF_DIR)/$$id; mkdir -p $$dir; \
	    python3 tools/mutants.py --table $(MUTANTS_TABLE) apply --id $$id --rename qspi_port_mutant \
	        --out $$dir/qspi_port_mutant.sv || exit 1; \
	    printf '%s\n' "[options]" "mode prove" "" "[engines]" "abc pdr" "" "[script]" \
	        "read_slang cdc_sync.sv qspi_port.sv qspi_port_mutant.sv qspi_port_miter.sv --top qspi_port_miter" \
	        "prep -top qspi_port_miter" "async2sync" "" "[files]" "$(CURDIR)/rtl/common/cdc_sync.sv" \
	        "$(CURDIR)/rtl/host/qspi_port.sv" "$$dir/qspi_port_mutant.sv" \
	        "$(CURDIR)/tests/cases/mutants/qspi_port_miter.sv" > $$dir/miter.sby; \
	    timeout 900 sby -f -d $$dir/proof $$dir/miter.sby > $$dir/sby.log 2>&1; code=$$?; \
	    if [ $$code = $$expected ]; then passed=$$((passed + 1)); echo "ok: $$id, sby exit $$code"; \
	    else failed=$$((failed + 1)); echo "FAIL: $$id, sby exit $$code, expected $$expected"; fi; \
	done; \
	echo "mutants-proof: $$passed passed, $$failed failed"; test $$failed -eq 0
