BUILD ?= build

MODEL_BUILD = $(BUILD)/model
MODEL_SOURCES = $(sort $(wildcard model/CMakeLists.txt model/src/*.cpp model/src/*.hpp model/tests/*.cpp))
MODEL_STAMP = $(MODEL_BUILD)/sources.sha256
MODEL_SLABGEN = $(MODEL_BUILD)/slabgen
MODEL_ENGINE_CASE = early-stop
MODEL_ENGINE_PLANE = 0
MODEL_CASES ?= tests/cases/ci

.PHONY: cmodel test-model model-gate-maps cases-ci cases-full model-gate-record model-hash

# the stamp is rewritten only when the source text changes, so checkout dates never force a rebuild
model-hash: ;
# several CI jobs build the model in parallel make runs, so the stamp and the build hold a lock
$(MODEL_STAMP): model-hash
	@mkdir -p $(MODEL_BUILD)
	@flock $(MODEL_BUILD)/.lock sh -c 'sha256sum $(MODEL_SOURCES) > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi'

$(MODEL_SLABGEN): $(MODEL_STAMP)
	flock $(MODEL_BUILD)/.lock sh -c 'cmake -S model -B $(MODEL_BUILD) -DCMAKE_BUILD_TYPE=Release > /dev/null \
	    && cmake --build $(MODEL_BUILD) -j 2 && touch $@'

cmodel: $(MODEL_SLABGEN)

test-model: $(MODEL_SLABGEN)
	@pass=0; fail=0; \
	if (cd $(MODEL_BUILD) && ctest --output-on-failure -j 2); then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	echo "gate on output pixels under the identity and the inverting map"; \
	if $(MODEL_SLABGEN) gate --config ci --maps identity,invert; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	rm -rf $(MODEL_BUILD)/regen; \
	if $(MODEL_SLABGEN) cases --config ci --out $(MODEL_BUILD)/regen/ci \
	    && $(MODEL_SLABGEN) engine --config ci --case $(MODEL_ENGINE_CASE) --plane $(MODEL_ENGINE_PLANE) --out $(MODEL_BUILD)/regen/ci/engine \
	    && mkdir -p $(MODEL_BUILD)/regen/ci/patterns \
	    && for n in 1 2 3; do $(MODEL_SLABGEN) pattern --config ci --pattern $$n \
	           --out $(MODEL_BUILD)/regen/ci/patterns/pattern$$n.hex || exit 1; done \
	    && diff -r $(MODEL_CASES) $(MODEL_BUILD)/regen/ci; \
	then echo "ci cases match their generator"; pass=$$((pass + 1)); \
	else echo "ci cases differ from their generator"; fail=$$((fail + 1)); fi; \
	echo "test-model: $$pass passed, $$fail failed"; test $$fail -eq 0

model-gate-maps: $(MODEL_SLABGEN)
	@if $(MODEL_SLABGEN) gate --config ci --config full; then echo "model-gate-maps: 1 passed, 0 failed"; \
	else echo "model-gate-maps: 0 passed, 1 failed"; exit 1; fi

cases-ci: $(MODEL_SLABGEN)
	rm -rf tests/cases/ci
	$(MODEL_SLABGEN) cases --config ci --out tests/cases/ci
	$(MODEL_SLABGEN) engine --config ci --case $(MODEL_ENGINE_CASE) --plane $(MODEL_ENGINE_PLANE) --out tests/cases/ci/engine

$(MODEL_BUILD)/cases/full/done: $(MODEL_SLABGEN)
	rm -rf $(MODEL_BUILD)/cases/full
	$(MODEL_SLABGEN) cases --config full --out $(MODEL_BUILD)/cases/full
	touch $@

cases-full: $(MODEL_BUILD)/cases/full/done

model-gate-record: $(MODEL_SLABGEN)
	$(MODEL_SLABGEN) gate --config ci --config full --record runs/model-gate.md
