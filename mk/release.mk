BUILD ?= build
RELEASE_CORES ?= 15
RELEASE_CLEAN ?= yes
RELEASE_STEPS ?=

.PHONY: release release-selftest runner-selftest

# the build folder is emptied first, because every full-size run is meant to start from nothing;
# RELEASE_CLEAN=no keeps it, and the summary then says it was not empty
release:
	@if [ "$(RELEASE_CLEAN)" = yes ] && [ -d $(BUILD) ]; then find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +; fi
	@mkdir -p $(BUILD)
	@python3 tools/release.py --build $(BUILD) --cores $(RELEASE_CORES) $(if $(RELEASE_STEPS),--only $(RELEASE_STEPS))

# the step judgement of tools/release.py on written logs, listed misses among them
release-selftest:
	python3 tests/cases/release/selftest.py

# the job judgement of tools/run_tests.py on written logs, and one run of it on stand-in targets
runner-selftest:
	python3 tests/cases/runner/selftest.py
