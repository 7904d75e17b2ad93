IO_TEST_DIR = $(BUILD)/io/selftest
IO_RUN_DIR = $(BUILD)/pnr-seed$(SEED)

# the documents carry the figures of the committed seed of the plain placement, so only that run is held to them
IO_DOCS = $(if $(filter $(BUILD)/pnr-seed$(SEED),$(IO_RUN_DIR)),--docs doc)

.PHONY: io-timing io-selftest

io-timing:
	stamp=$$(cat $(IO_RUN_DIR)/stamp) || exit 1; \
	python3 tools/io_timing.py $(IO_RUN_DIR) $(IO_DOCS) --out $(IO_RUN_DIR)/io-timing.md \
	    --rst $(IO_RUN_DIR)/io-budgets --revision "commit $$(git rev-parse --short HEAD), place and route stamp $$stamp"

# variant 1 puts a DELAYG in front of every link IDDRX1F. The test design declares DELAYG itself
# only while flow/ecp5_cells.sv does not, because read_slang rejects a second declaration.
io-selftest:
	mkdir -p $(IO_TEST_DIR)
	for variant in 0 1; do \
	    cells="flow/ecp5_cells.sv"; \
	    grep -q "module DELAYG" flow/ecp5_cells.sv || cells="$$cells tests/cases/io/delayg.sv"; \
	    mkdir -p $(IO_TEST_DIR)/ring$$variant; \
	    yosys -q -l $(IO_TEST_DIR)/yosys$$variant.log -p "read_slang $$cells rtl/top/slab_clocks.sv \
	        rtl/common/reset_sync.sv rtl/common/cdc_sync.sv rtl/sdram/sdram_phy.sv rtl/host/qspi_port.sv \
	        tests/cases/io/io_ring.sv --top io_ring -G LANE_DELAY=$$((variant * 20)) --empty-blackboxes; \
	        synth_ecp5 -top io_ring -nowidelut -json $(IO_TEST_DIR)/ring$$variant.json" \
	    && PNR_EXPORT=$(IO_TEST_DIR)/ring$$variant/routed.json.gz nextpnr-ecp5 $(DEVICE_FLAGS) \
	        --json $(IO_TEST_DIR)/ring$$variant.json --lpf constraints/slab.lpf --seed 1 --threads 1 \
	        --post-route flow/pnr/export_routed.py --report $(IO_TEST_DIR)/ring$$variant/report.json \
	        --detailed-timing-report -l $(IO_TEST_DIR)/ring$$variant/pnr.log > /dev/null 2>&1 || exit 1; \
	done
	passed=0; failed=0; \
	check() { if [ "$$2" = "$$3" ]; then passed=$$((passed + 1)); echo "ok: $$1"; \
	          else failed=$$((failed + 1)); echo "FAIL: $$1 (exit $$2, expected $$3)"; fi; }; \
	python3 tools/io_timing.py $(IO_TEST_DIR)/ring1 --revision io_ring --out $(IO_TEST_DIR)/ring1.md \
	    --rst $(IO_TEST_DIR)/sections > $(IO_TEST_DIR)/ring1.txt; \
	check "budgets of the test design with DELAYG on the lanes" $$? 0; \
	grep -q "^| link_data\[0\] | .* (packed) |" $(IO_TEST_DIR)/ring1.md; \
	check "the record names the delay line" $$? 0; \
	grep -q "^| Read setup, late flop | .* | pass |" $(IO_TEST_DIR)/ring1.md; \
	check "the record holds the budget tables" $$? 0; \
	python3 tools/io_timing.py $(IO_TEST_DIR)/ring0 --revision io_ring --out $(IO_TEST_DIR)/ring0.md \
	    > $(IO_TEST_DIR)/ring0.txt; \
	check "a lane without a delay line fails" $$? 1; \
	grep -q "^FAIL link: link_data\[0\] reaches its IDDRX1F without a DELAYG" $(IO_TEST_DIR)/ring0.txt && \
	grep -q "^| link_data\[0\] | .* | none |" $(IO_TEST_DIR)/ring0.md; \
	check "the failure and the record name the lane" $$? 0; \
	python3 tests/cases/io/spoil_run.py $(IO_TEST_DIR)/ring1 $(IO_TEST_DIR)/slow slow-read && \
	python3 tools/io_timing.py $(IO_TEST_DIR)/slow --revision io_ring > $(IO_TEST_DIR)/slow.txt; \
	check "read data 30 ns late fails the read setup" $$? 1; \
	grep -q "^FAIL Quad-SPI port, Read setup, late flop: margin -" $(IO_TEST_DIR)/slow.txt; \
	check "the failure names the budget" $$? 0; \
	python3 tests/cases/io/spoil_run.py $(IO_TEST_DIR)/ring1 $(IO_TEST_DIR)/late-enable slow-enable && \
	python3 tools/io_timing.py $(IO_TEST_DIR)/late-enable --revision io_ring > $(IO_TEST_DIR)/late-enable.txt; \
	check "an enable 60 ns late fails the enable setup" $$? 1; \
	grep -q "^FAIL Quad-SPI port, Enable setup, late flop: margin -" $(IO_TEST_DIR)/late-enable.txt; \
	check "the failure names the enable setup" $$? 0; \
	python3 tests/cases/io/spoil_run.py $(IO_TEST_DIR)/ring1 $(IO_TEST_DIR)/other-clock other-clock && \
	python3 tools/io_timing.py $(IO_TEST_DIR)/other-clock --revision io_ring > $(IO_TEST_DIR)/other-clock.txt; \
	check "synchronisers on another clock than the IO output registers fail" $$? 1; \
	grep -q "^FAIL Quad-SPI port: the IO output registers and the synchronisers are clocked from" \
	    $(IO_TEST_DIR)/other-clock.txt; \
	check "the failure names the clocks" $$? 0; \
	python3 tools/io_timing.py $(IO_TEST_DIR)/ring1 --revision io_ring --docs $(IO_TEST_DIR)/sections \
	    > $(IO_TEST_DIR)/sections.txt; \
	check "budget sections written from a run agree with it" $$? 0; \
	python3 tests/cases/io/spoil_doc.py $(IO_TEST_DIR)/sections $(IO_TEST_DIR)/moved sdram.rst figure tOE_ROUTE && \
	python3 tools/io_timing.py $(IO_TEST_DIR)/ring1 --revision io_ring --docs $(IO_TEST_DIR)/moved \
	    > $(IO_TEST_DIR)/moved.txt; \
	check "a routed figure 0.5 ns off the run fails" $$? 1; \
	grep -q "^FAIL .*/sdram.rst: tOE_ROUTE .* against .* of the run" $(IO_TEST_DIR)/moved.txt; \
	check "the failure names the figure" $$? 0; \
	python3 tools/io_timing.py --docs doc > $(IO_TEST_DIR)/docs.txt; \
	check "the budget sections of the documents agree with the tool" $$? 0; \
	python3 tests/cases/io/spoil_doc.py doc $(IO_TEST_DIR)/assumed sdram.rst figure tPCB && \
	python3 tools/io_timing.py --docs $(IO_TEST_DIR)/assumed > $(IO_TEST_DIR)/assumed.txt; \
	check "an assumed figure that differs from the tool fails" $$? 1; \
	grep -q "^FAIL .*/sdram.rst: tPCB 0.8 ns against 0.3 ns of the tool" $(IO_TEST_DIR)/assumed.txt; \
	check "the failure names the assumed figure" $$? 0; \
	python3 tests/cases/io/spoil_doc.py doc $(IO_TEST_DIR)/arithmetic interface.rst arithmetic "Read setup, late flop" && \
	python3 tools/io_timing.py --docs $(IO_TEST_DIR)/arithmetic > $(IO_TEST_DIR)/arithmetic.txt; \
	check "arithmetic that differs from the tool fails" $$? 1; \
	grep -q "^FAIL .*/interface.rst: Read setup, late flop reads" $(IO_TEST_DIR)/arithmetic.txt; \
	check "the failure names the check" $$? 0; \
	python3 tests/cases/io/spoil_doc.py doc $(IO_TEST_DIR)/garbled link.rst unparsed t_clk && \
	python3 tools/io_timing.py --docs $(IO_TEST_DIR)/garbled > $(IO_TEST_DIR)/garbled.txt; \
	check "an unparsed figure in a budget table fails" $$? 1; \
	python3 tests/cases/io/spoil_run.py $(IO_TEST_DIR)/ring1 $(IO_TEST_DIR)/dropped drop-net && \
	python3 tools/io_timing.py $(IO_TEST_DIR)/dropped --revision io_ring > $(IO_TEST_DIR)/dropped.txt; \
	check "a report without the enable net of one DQ pin fails" $$? 1; \
	grep -q "no arrival for sdram_dq\[3\]\$$tr_io.T" $(IO_TEST_DIR)/dropped.txt; \
	check "the failure names the pin" $$? 0; \
	python3 tests/cases/io/spoil_run.py $(IO_TEST_DIR)/ring1 $(IO_TEST_DIR)/unparsed bad-entry && \
	python3 tools/io_timing.py $(IO_TEST_DIR)/unparsed --revision io_ring > $(IO_TEST_DIR)/unparsed.txt; \
	check "an unparsed report entry fails" $$? 1; \
	python3 tests/cases/io/spoil_run.py $(IO_TEST_DIR)/ring1 $(IO_TEST_DIR)/unrouted no-routed && \
	python3 tools/io_timing.py $(IO_TEST_DIR)/unrouted --revision io_ring > $(IO_TEST_DIR)/unrouted.txt; \
	check "a run without routed.json.gz fails" $$? 1; \
	echo "io-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0
