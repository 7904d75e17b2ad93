BUILD ?= build
CONFIG ?= ci
JOBS ?= 6

RTL_FILES = $(sort $(wildcard rtl/common/*.sv rtl/host/*.sv rtl/link/*.sv rtl/sdram/*.sv \
                              rtl/render/*.sv rtl/video/*.sv rtl/top/*.sv))

.PHONY: test synth-check
.DEFAULT_GOAL := test

include $(sort $(wildcard mk/*.mk))

CI_TARGETS = lint test-model model-gate-maps test-common test-host test-link test-video test-sdram test-ring \
             test-render test-engine test-formal tb-models test-tb test-link-fifo synth-check flow-selftest \
             io-selftest clocks-check mutants mutants-proof mutants-proof-fifo size-bar-selftest \
             release-selftest runner-selftest

# the pin and packing checks share one netlist, so they run one after the other
synth-check: pins-check delays-check pack-check

test:
	python3 tools/run_tests.py --build $(BUILD) --jobs $(JOBS) $(CI_TARGETS)
