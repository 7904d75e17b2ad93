BUILD ?= build
MUTANTS_BUILD := $(BUILD)/mutants
MUTANTS_TABLE ?= tests/mutants.tsv
MUTANTS_JOBS ?= 3
MUTANTS_FLAGS ?=

# first live row of the flow, host, link and common areas, the one row judged by the clock check, one
# killed row each of the render and SDRAM areas with a short check, a PLL row of the top level, a
# minimum-intensity and a gray-map row, and one row each of the test patterns, the bus test, the lane
# counts and the volume spacing
MUTANTS_CI := m001 m005 m012 m013 m014 m022 m026 m030 m036 m039 m043 m044 m047 m049

MUTANTS_TIMEOUT ?= 1800
MUTANTS_RUN = python3 tools/mutants.py --table $(MUTANTS_TABLE) run --build $(MUTANTS_BUILD) \
              --jobs $(MUTANTS_JOBS) --timeout $(MUTANTS_TIMEOUT) $(MUTANTS_FLAGS)

.PHONY: mutants mutants-all

# the ci rows run five copies at once, because this is the longest job of the test command
MUTANTS_CI_JOBS ?= 5

mutants:
	$(MUTANTS_RUN) --jobs $(MUTANTS_CI_JOBS) --ids $(MUTANTS_CI)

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
	  controller-beyond-board $(call sdram_ctrl_corner,beyond,$(SDRAM_BEYOND)) \
	  controller-faults $(call sdram_ctrl_faults,faults,63,rtl/sdram/sdram_ctrl.sv)

# jobs of the ci bench suite that exercise one path, for rows that the whole suite would judge slowly
MUTANTS_MIN_CASES := wires-min-a wires-min-b wires-min-c spheres-min-a spheres-min-b spheres-min-c \
                     shell-min-a shell-min-b shell-min-c behind-probe-min map-b map-invert-apex
MUTANTS_MAP_JOBS := render/map-a render/map-b render/map-invert-apex render/map-change
MUTANTS_TOP_JOBS := resets link_loss render/spheres-a
comma := ,

# the suite drops a job name it does not know, so the count of reported jobs is checked as well
mutants_tb = mkdir -p $(BUILD)/tb; \
             python3 tb/run/run_tb.py --build $(BUILD)/tb --suite ci --jobs 2 --timeout 900 \
                 --only $(subst $(eval) ,$(comma),$(strip $(1))) > $(BUILD)/tb/$(2).log 2>&1; code=$$?; \
             cat $(BUILD)/tb/$(2).log; ran=$$(grep -cE '^(ok|FAIL) +verilator/' $(BUILD)/tb/$(2).log); \
             if [ $$ran -ne $(words $(1)) ]; then echo "FAIL $(2): $$ran jobs ran, $(words $(1)) named"; exit 1; fi; \
             exit $$code

.PHONY: mutants-tb-min mutants-tb-map mutants-tb-top

mutants-tb-min:
	@$(call mutants_tb,$(addprefix render/,$(MUTANTS_MIN_CASES)),mutants-tb-min)

mutants-tb-map:
	@$(call mutants_tb,$(MUTANTS_MAP_JOBS),mutants-tb-map)

# the link FIFO's write side bench first, a few seconds, then the top-level jobs
mutants-tb-top:
	$(MAKE) --no-print-directory BUILD=$(BUILD) test-link-fifo
	@$(call mutants_tb,$(MUTANTS_TOP_JOBS),mutants-tb-top)

MUTANTS_PROOF_DIR = $(BUILD)/mutants-proof

# rows without a reset path, compared by yosys's equivalence passes on the synthesis view; the
# control is the gather with its last shift one bit short, which must not prove
MUTANTS_EQUIV_RTL := rtl/render/engine_interp.sv rtl/render/engine_coord.sv rtl/render/engine_divider.sv \
                     rtl/render/engine_sqrt.sv rtl/render/engine_delay.sv
MUTANTS_EQUIV := m015:engine_coord:0 m023:engine_interp:0 control:engine_interp:1
mutants_equiv = read_slang $(MUTANTS_EQUIV_RTL) $(1) --top $(2) --top $(2)_mutant; proc; setattr -mod -unset top; \
                flatten; opt_clean; rename $(2) gold; rename $(2)_mutant gate; opt -full; \
                equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 5; equiv_induct -seq 5; \
                equiv_status -assert

# m038 changes only the compare that selects peak_2, so the next value of peak_2 is proved equal for
# every value of the registers it reads; higher is kept out of the matched signals, because a match
# would make the changed compare an assumption, and the control swaps the compare and must fail
MUTANTS_PEAK_RTL := rtl/render/engine_composite.sv rtl/render/engine_delay.sv
mutants_peak = read_slang $(MUTANTS_PEAK_RTL) $(1) --top engine_composite --top engine_composite_mutant; proc; \
               memory -nomap; setattr -mod -unset top; flatten; opt_clean; rename engine_composite gold; \
               rename engine_composite_mutant gate; opt -full; equiv_make -blacklist $(2) gold gate equiv; \
               hierarchy -top equiv; select -set peak t:\$$equiv %co1 w:peak_2 %i %ci1 t:\$$equiv %i; select -assert-count 16 @peak; \
               equiv_simple -seq 1 @peak; equiv_status -assert @peak

# m004 must prove equivalent to the unmodified port, and m012 must not, which shows the miter can fail;
# the same holds for m037 and m024 on the loader, whose miter runs at 4 beams and 4 samples because
# abc pdr does not decide it at the ci size within 15 minutes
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
	for pair in m037:0 m024:2; do \
	    id=$${pair%:*}; expected=$${pair#*:}; dir=$(MUTANTS_PROOF_DIR)/$$id; mkdir -p $$dir; \
	    python3 tools/mutants.py --table $(MUTANTS_TABLE) apply --id $$id --rename volume_loader_mutant \
	        --out $$dir/volume_loader_mutant.sv || exit 1; \
	    printf '%s\n' "[options]" "mode prove" "" "[engines]" "abc pdr" "" "[script]" \
	        "read_slang -G BEAMS=4 -G SAMPLES=4 volume_loader.sv volume_loader_mutant.sv volume_loader_miter.sv --top volume_loader_miter" \
	        "prep -top volume_loader_miter" "" "[files]" "$(CURDIR)/rtl/render/volume_loader.sv" \
	        "$$dir/volume_loader_mutant.sv" "$(CURDIR)/tests/cases/mutants/volume_loader_miter.sv" > $$dir/miter.sby; \
	    timeout 900 sby -f -d $$dir/proof $$dir/miter.sby > $$dir/sby.log 2>&1; code=$$?; \
	    if [ $$code = $$expected ]; then passed=$$((passed + 1)); echo "ok: $$id, sby exit $$code"; \
	    else failed=$$((failed + 1)); echo "FAIL: $$id, sby exit $$code, expected $$expected"; fi; \
	done; \
	for triple in $(MUTANTS_EQUIV); do \
	    id=$${triple%%:*}; rest=$${triple#*:}; top=$${rest%:*}; expected=$${rest#*:}; \
	    dir=$(MUTANTS_PROOF_DIR)/$$id; mkdir -p $$dir; \
	    if [ $$id = control ]; then \
	        sed -e "s/^module $$top /module $${top}_mutant /" -e 's/(prod_u) >>> 9)/(prod_u) >>> 8)/' \
	            rtl/render/$$top.sv > $$dir/mutant.sv; \
	        sed "s/^module $${top}_mutant /module $$top /" $$dir/mutant.sv > $$dir/unrenamed.sv; \
	        if cmp -s $$dir/unrenamed.sv rtl/render/$$top.sv; then \
	            echo "FAIL: control copy equals rtl/render/$$top.sv"; exit 1; fi; \
	    else \
	        python3 tools/mutants.py --table $(MUTANTS_TABLE) apply --id $$id --rename $${top}_mutant \
	            --out $$dir/mutant.sv || exit 1; \
	    fi; \
	    timeout 900 yosys -q -l $$dir/equiv.log -p "$(call mutants_equiv,$$dir/mutant.sv,$${top})" \
	        > /dev/null 2>&1; code=$$?; \
	    if [ $$code != 0 ]; then grep -q 'unproven [$$]equiv cells in' $$dir/equiv.log && code=1 || code=error; fi; \
	    if [ $$code = $$expected ]; then passed=$$((passed + 1)); echo "ok: $$id, yosys equivalence exit $$code"; \
	    else failed=$$((failed + 1)); echo "FAIL: $$id, yosys equivalence exit $$code, expected $$expected"; fi; \
	done; \
	for pair in m038:0 control:1; do \
	    id=$${pair%:*}; expected=$${pair#*:}; dir=$(MUTANTS_PROOF_DIR)/peak-$$id; mkdir -p $$dir; \
	    if [ $$id = control ]; then \
	        sed -e 's/^module engine_composite /module engine_composite_mutant /' \
	            -e 's/assign higher      = sample_1 > peak_1;/assign higher      = sample_1 < peak_1;/' \
	            rtl/render/engine_composite.sv > $$dir/mutant.sv; \
	        if ! grep -q 'sample_1 < peak_1' $$dir/mutant.sv; then echo "FAIL: control copy of engine_composite.sv unchanged"; exit 1; fi; \
	    else \
	        python3 tools/mutants.py --table $(MUTANTS_TABLE) apply --id $$id --rename engine_composite_mutant \
	            --out $$dir/mutant.sv || exit 1; \
	    fi; \
	    echo higher > $$dir/unmatched.txt; \
	    timeout 300 yosys -q -l $$dir/equiv.log -p "$(call mutants_peak,$$dir/mutant.sv,$$dir/unmatched.txt)" \
	        > /dev/null 2>&1; code=$$?; \
	    if [ $$code != 0 ]; then grep -q 'unproven [$$]equiv cells in' $$dir/equiv.log && code=1 || code=error; fi; \
	    if [ $$code = $$expected ]; then passed=$$((passed + 1)); echo "ok: $$id, yosys equivalence of peak_2 exit $$code"; \
	    else failed=$$((failed + 1)); echo "FAIL: $$id, yosys equivalence of peak_2 exit $$code, expected $$expected"; fi; \
	done; \
	echo "mutants-proof: $$passed passed, $$failed failed"; test $$failed -eq 0

# m019 must prove equivalent to the unmodified controller, and m020 must not; the power-up wait is
# cut to 3 cycles, because abc pdr does not decide the miter at the 20,000 of the design
# Both copies leave the bus test out, so it launches no burst and finishes a cycle after it starts,
# because abc pdr does not decide m019 within 30 minutes with the test in. The test's branch into
# S_ACTIVATE loads burst_write like the others, so the row needs no proof there.
MUTANTS_CTRL_PROOF_DIR = $(BUILD)/mutants-proof-ctrl
MUTANTS_CTRL_NO_TEST = sed -e "s/test_launch  <= test_phase != SEQUENCE_END;/test_launch  <= 1'b0;/" \
                           -e "s/if (scan_miss && scan_code == 5'(WORDS))/if (test_start)/"

.PHONY: mutants-proof-ctrl
mutants-proof-ctrl:
	rm -rf $(MUTANTS_CTRL_PROOF_DIR)
	mkdir -p $(MUTANTS_CTRL_PROOF_DIR)
	$(MUTANTS_CTRL_NO_TEST) rtl/sdram/sdram_ctrl.sv > $(MUTANTS_CTRL_PROOF_DIR)/sdram_ctrl.sv
	@changed=$$(diff rtl/sdram/sdram_ctrl.sv $(MUTANTS_CTRL_PROOF_DIR)/sdram_ctrl.sv | grep -c '^>'); \
	if [ $$changed -ne 2 ]; then echo "FAIL: $$changed lines of the bus test left out, expected 2"; exit 1; fi
	@passed=0; failed=0; \
	for pair in m019:0 m020:2; do \
	    id=$${pair%:*}; expected=$${pair#*:}; dir=$(MUTANTS_CTRL_PROOF_DIR)/$$id; mkdir -p $$dir; \
	    python3 tools/mutants.py --table $(MUTANTS_TABLE) apply --id $$id --rename sdram_ctrl_mutant \
	        --out $$dir/with_test.sv || exit 1; \
	    $(MUTANTS_CTRL_NO_TEST) $$dir/with_test.sv > $$dir/sdram_ctrl_mutant.sv; \
	    printf '%s\n' "[options]" "mode prove" "" "[engines]" "abc pdr" "" "[script]" \
	        "read_slang -G INIT_CYCLES=3 sdram_ctrl.sv sdram_ctrl_mutant.sv sdram_ctrl_miter.sv --top sdram_ctrl_miter" \
	        "prep -top sdram_ctrl_miter" "async2sync" "" "[files]" "$(abspath $(MUTANTS_CTRL_PROOF_DIR))/sdram_ctrl.sv" \
	        "$$dir/sdram_ctrl_mutant.sv" "$(CURDIR)/tests/cases/mutants/sdram_ctrl_miter.sv" > $$dir/miter.sby; \
	    timeout 1800 sby -f -d $$dir/proof $$dir/miter.sby > $$dir/sby.log 2>&1; code=$$?; \
	    if [ $$code = $$expected ]; then passed=$$((passed + 1)); echo "ok: $$id, sby exit $$code"; \
	    else failed=$$((failed + 1)); echo "FAIL: $$id, sby exit $$code, expected $$expected"; fi; \
	done; \
	echo "mutants-proof-ctrl: $$passed passed, $$failed failed"; test $$failed -eq 0

# m033 (the reset of the link FIFO's write enable removed) must prove equivalent on the write side of
# the link FIFO, cut out of slab_top.sv unchanged, on two free clocks; the control, a write enable
# that once set stays set, must fail, which shows that the miter sees an extra write
MUTANTS_FIFO_PROOF_DIR = $(BUILD)/mutants-proof-fifo
MUTANTS_FIFO_WRAP = python3 tools/link_fifo_write_wrap.py

.PHONY: mutants-proof-fifo
mutants-proof-fifo:
	rm -rf $(MUTANTS_FIFO_PROOF_DIR)
	@passed=0; failed=0; \
	for pair in m033:0 control:2; do \
	    id=$${pair%:*}; expected=$${pair#*:}; dir=$(MUTANTS_FIFO_PROOF_DIR)/$$id; mkdir -p $$dir; \
	    if [ $$id = control ]; then \
	        sed 's/link_fifo_wr_en <= link_wr_en;/link_fifo_wr_en <= link_wr_en || link_fifo_wr_en;/' \
	            rtl/top/slab_top.sv > $$dir/slab_top_mutant.sv; \
	        if cmp -s $$dir/slab_top_mutant.sv rtl/top/slab_top.sv; then \
	            echo "FAIL: control copy equals rtl/top/slab_top.sv"; exit 1; fi; \
	    else \
	        python3 tools/mutants.py --table $(MUTANTS_TABLE) apply --id $$id --out $$dir/slab_top_mutant.sv || exit 1; \
	    fi; \
	    $(MUTANTS_FIFO_WRAP) rtl/top/slab_top.sv --name link_fifo_write --out $$dir/link_fifo_write.sv || exit 1; \
	    $(MUTANTS_FIFO_WRAP) $$dir/slab_top_mutant.sv --name link_fifo_write_mutant \
	        --out $$dir/link_fifo_write_mutant.sv || exit 1; \
	    printf '%s\n' "[options]" "mode prove" "multiclock on" "" "[engines]" "abc pdr" "" "[script]" \
	        "read_slang cdc_sync.sv async_fifo.sv link_fifo_write.sv link_fifo_write_mutant.sv link_fifo_write_miter.sv --top link_fifo_write_miter" \
	        "prep -top link_fifo_write_miter" "" "[files]" "$(CURDIR)/rtl/common/cdc_sync.sv" \
	        "$(CURDIR)/rtl/common/async_fifo.sv" "$$dir/link_fifo_write.sv" "$$dir/link_fifo_write_mutant.sv" \
	        "$(CURDIR)/tests/cases/mutants/link_fifo_write_miter.sv" > $$dir/miter.sby; \
	    timeout 900 sby -f -d $$dir/proof $$dir/miter.sby > $$dir/sby.log 2>&1; code=$$?; \
	    if [ $$code = $$expected ]; then passed=$$((passed + 1)); echo "ok: $$id, sby exit $$code"; \
	    else failed=$$((failed + 1)); echo "FAIL: $$id, sby exit $$code, expected $$expected"; fi; \
	done; \
	echo "mutants-proof-fifo: $$passed passed, $$failed failed"; test $$failed -eq 0
