SIZE_DIR = $(BUILD)/size-bar
SIZE_TEST_DIR = $(BUILD)/size-bar/selftest
BASE ?= bfbb4d2
NEW ?=

.PHONY: size-bar size-bar-selftest

# without NEW the working tree is measured, uncommitted edits included
size-bar:
	python3 tools/size_bar.py --base $(BASE) $(if $(NEW),--new $(NEW)) --build $(SIZE_DIR) \
	    --table $(SIZE_DIR)/table.md

size-bar-selftest:
	python3 tests/cases/size/cases.py $(SIZE_TEST_DIR)
	@cd $(SIZE_TEST_DIR) && passed=0; failed=0; \
	check() { if [ "$$2" = "$$3" ]; then passed=$$((passed + 1)); echo "ok: $$1"; \
	          else failed=$$((failed + 1)); echo "FAIL: $$1 (exit $$2, expected $$3)"; fi; }; \
	bar() { python3 $(CURDIR)/tools/size_bar.py --base-stat $$1.json --new-stat $$2.json \
	            --saving-stat $${3:-saving}.json > $$2.txt; }; \
	bar base new; \
	check "additions inside the bar pass" $$? 0; \
	grep -q "^size-bar: 24 passed, 0 failed$$" new.txt; \
	check "the pass counts every check" $$? 0; \
	grep -q "a tenth of 5,312 = 8 x 664" new.txt; \
	check "the compositors count with their delay lines" $$? 0; \
	grep -q "^ok: gross LUT4 (additions +220)$$" new.txt; \
	check "the gross reading adds back the read-during-write saving" $$? 0; \
	cp new.json gross.json; bar base gross saving_large; \
	check "a design inside the net bar but over it in the gross reading fails" $$? 1; \
	grep -q "^ok: design LUT4 (delta +212)$$" gross.txt && grep -q "^FAIL: gross LUT4 (additions +236)$$" gross.txt; \
	check "the failure names the gross reading" $$? 0; \
	bar base diagnostics; \
	check "diagnostics and fix rows over the bar fail the net reading" $$? 1; \
	grep -q "^FAIL: design LUT4 (delta +1,157)$$" diagnostics.txt && \
	    grep -q "^ok: gross LUT4 (additions +220)$$" diagnostics.txt && \
	    grep -q "^ok: gross FF (additions +386)$$" diagnostics.txt; \
	check "the gross reading leaves the diagnostics and fix rows out" $$? 0; \
	grep -q "^| link_rx | 650 | 1,010 | +360 | 350 | 500 | +150 | no, release 1.2 diagnostics |$$" diagnostics.txt && \
	    grep -q "^| cine_ring_ctrl | 650 | 695 | +45 | 430 | 431 | +1 | no, release 1.1 fix |$$" diagnostics.txt && \
	    grep -q "^left out of the gross reading, release 1.2 diagnostics and volume spacing: counter_crossing, link_lane, link_rx, sdram_ctrl, video_unit (+900 LUT4, +330 FF)$$" diagnostics.txt; \
	check "the left-out rows are named with their additions" $$? 0; \
	bar base diagnostics_counted; \
	check "a counted row beside the left-out rows still fails the gross reading" $$? 1; \
	grep -q "^ok: render_pass LUT4 (delta +50)$$" diagnostics_counted.txt && \
	    grep -q "^FAIL: gross LUT4 (additions +240)$$" diagnostics_counted.txt; \
	check "the failure is the gross reading of the counted row" $$? 0; \
	python3 $(CURDIR)/tools/size_bar.py --base-stat base.json --new-stat new.json > no_saving.txt; \
	check "a missing report of the base without bypass fails" $$? 1; \
	bar base base; \
	check "the base against itself passes" $$? 0; \
	grep -q "^| total |  | 35,772 | 35,772 | +0 | 46,702 | 46,702 | +0 | +0 | +0 | +0 |$$" base.txt; \
	check "the base against itself has no delta" $$? 0; \
	bar base over_lut; \
	check "240 added LUT4 fail" $$? 1; \
	grep -q "^FAIL: fb_writer LUT4 (delta +240)$$" over_lut.txt; \
	check "the failure names the unit" $$? 0; \
	bar base over_unit_ff; \
	check "600 FF moved into one unit fail" $$? 1; \
	grep -q "^ok: design FF (delta +0)$$" over_unit_ff.txt && grep -q "^FAIL: fb_writer FF (delta +600)$$" over_unit_ff.txt; \
	check "the unit fails where the design passes" $$? 0; \
	bar base added_ebr; \
	check "an added DP16KD fails" $$? 1; \
	grep -q "^FAIL: design DP16KD (136 -> 137)$$" added_ebr.txt; \
	check "the failure names the DP16KD" $$? 0; \
	bar base added_dsp; \
	check "added MULT18X18D fail" $$? 1; \
	bar base truncated; \
	check "a truncated report fails" $$? 1; \
	grep -q "unparsed report" truncated.txt; \
	check "the failure says unparsed" $$? 0; \
	bar base wrong_total; \
	check "a design total off the hierarchy fails" $$? 1; \
	bar base no_ff; \
	check "a report without the flip-flop count fails" $$? 1; \
	grep -q "missing statistic TRELLIS_FF" no_ff.txt; \
	check "the failure names the statistic" $$? 0; \
	python3 $(CURDIR)/tools/size_bar.py --base-stat no_composite.json --new-stat new.json > no_composite.txt; \
	check "a base without compositors fails" $$? 1; \
	grep -q "^FAIL: eight compositors in the base (0 instances)$$" no_composite.txt; \
	check "the failure names the compositors" $$? 0; \
	python3 $(CURDIR)/tools/size_bar.py --base-stat base.json > no_new.txt; \
	check "a single report fails" $$? 1; \
	(cd $(CURDIR) && python3 tools/size_bar.py --base no-such-commit --build $(SIZE_TEST_DIR)/commit) > no_commit.txt; \
	check "an unknown base commit fails" $$? 1; \
	echo "size-bar-selftest: $$passed passed, $$failed failed"; test $$failed -eq 0
