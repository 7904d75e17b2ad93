BUILD ?= build

ENGINE_BUILD := $(BUILD)/engine
ENGINE_RTL := rtl/render/ray_engine.sv $(sort $(wildcard rtl/render/engine_*.sv))
ENGINE_SLABGEN := $(BUILD)/model/slabgen
ENGINE_CHECKS := python3 tb/unit/common/run_checks.py
ENGINE_CI_PARAMS := -GBEAMS=8 -GSAMPLES=16 -GPANE=16
ENGINE_FULL_PARAMS := -GBEAMS=24 -GSAMPLES=112 -GPANE=384

# every mode on two phantom cases, the apex case and the early-stop case, and the minimum on the
# shell's cavity, the spheres and the apex
ENGINE_CI_VECTORS := spheres-a-p0 spheres-a-p1 spheres-a-p2 wires-b-p0 wires-b-p1 wires-b-p2 \
                     behind-probe-p0 behind-probe-p1 behind-probe-p2 early-stop-p0 early-stop-p1 early-stop-p2 \
                     shell-min-b-p1 spheres-min-a-p0 behind-probe-min-p2
ENGINE_ICARUS_VECTORS := spheres-a-p0 spheres-a-p1 spheres-a-p2 behind-probe-p2 shell-min-b-p1
ENGINE_FULL_VECTORS := spheres-a-p0 spheres-a-p1 spheres-a-p2 early-stop-p0

ENGINE_OOC_SEEDS ?= 1 2

.PHONY: lint-engine test-engine test-engine-full ooc-engine engine-vectors

lint-engine:
	verilator --lint-only -Wall --top-module ray_engine $(ENGINE_RTL)
	verilator --lint-only -Wall --top-module ray_engine -GBEAMS=8 -GSAMPLES=16 $(ENGINE_RTL)

$(ENGINE_BUILD)/vectors/%/expect.hex: $(ENGINE_SLABGEN)
	name=$(notdir $*); config=$(patsubst %/,%,$(dir $*)); \
	$(ENGINE_SLABGEN) engine --config $$config --case $${name%-p*} --plane $${name##*-p} --out $(@D) > /dev/null

engine-vectors: $(foreach v,$(ENGINE_CI_VECTORS),$(ENGINE_BUILD)/vectors/ci/$(v)/expect.hex)

$(ENGINE_BUILD)/vl_arith/Vtb_engine_arith: tb/unit/engine/tb_engine_arith.sv $(ENGINE_RTL)
	verilator --binary --timing -j 2 --top-module tb_engine_arith -Mdir $(@D) $^ > $(ENGINE_BUILD)/vl_arith.log

$(ENGINE_BUILD)/vl_ci/Vtb_ray_engine: tb/unit/engine/tb_ray_engine.sv $(ENGINE_RTL)
	verilator --binary --timing -j 2 -Wno-INITIALDLY $(ENGINE_CI_PARAMS) --top-module tb_ray_engine -Mdir $(@D) $^ \
	    > $(ENGINE_BUILD)/vl_ci.log

$(ENGINE_BUILD)/vl_full/Vtb_ray_engine: tb/unit/engine/tb_ray_engine.sv $(ENGINE_RTL)
	verilator --binary --timing -j 2 -Wno-INITIALDLY $(ENGINE_FULL_PARAMS) --top-module tb_ray_engine -Mdir $(@D) $^ \
	    > $(ENGINE_BUILD)/vl_full.log

$(ENGINE_BUILD)/tb_ray_engine.vvp: tb/unit/engine/tb_ray_engine.sv $(ENGINE_RTL)
	iverilog -g2012 -P tb_ray_engine.BEAMS=8 -P tb_ray_engine.SAMPLES=16 -P tb_ray_engine.PANE=16 -o $@ $^

$(ENGINE_BUILD)/tb_engine_arith.vvp: tb/unit/engine/tb_engine_arith.sv $(ENGINE_RTL)
	iverilog -g2012 -P tb_engine_arith.COUNT=4000 -o $@ $^

# the corrupted copy must fail on exactly the one pixel that was changed
$(ENGINE_BUILD)/corrupt/expect.hex: $(ENGINE_BUILD)/vectors/ci/spheres-a-p2/expect.hex mk/engine.mk
	rm -rf $(@D)
	cp -r $(<D) $(@D)
	awk 'NR == 202 { $$0 = ($$0 == "5a") ? "a5" : "5a" } { print }' $< > $@

engine_ci_run = engine-$(1) "$(ENGINE_BUILD)/vl_ci/Vtb_ray_engine +vectors=$(ENGINE_BUILD)/vectors/ci/$(1)"
engine_icarus_run = engine-icarus-$(1) "vvp -n $(ENGINE_BUILD)/tb_ray_engine.vvp +vectors=$(ENGINE_BUILD)/vectors/ci/$(1)"
engine_full_run = engine-full-$(1) "$(ENGINE_BUILD)/vl_full/Vtb_ray_engine +vectors=$(ENGINE_BUILD)/vectors/full/$(1)"

test-engine: $(foreach v,$(ENGINE_CI_VECTORS),$(ENGINE_BUILD)/vectors/ci/$(v)/expect.hex) \
             $(ENGINE_BUILD)/vl_arith/Vtb_engine_arith $(ENGINE_BUILD)/vl_ci/Vtb_ray_engine \
             $(ENGINE_BUILD)/tb_ray_engine.vvp $(ENGINE_BUILD)/tb_engine_arith.vvp $(ENGINE_BUILD)/corrupt/expect.hex
	$(ENGINE_CHECKS) --timeout 900 \
	  lint-engine "$(MAKE) -s -f mk/engine.mk BUILD=$(BUILD) lint-engine" \
	  arith-verilator "$(ENGINE_BUILD)/vl_arith/Vtb_engine_arith" \
	  arith-icarus "vvp -n $(ENGINE_BUILD)/tb_engine_arith.vvp" \
	  $(foreach v,$(ENGINE_CI_VECTORS),$(call engine_ci_run,$(v))) \
	  $(foreach v,$(ENGINE_ICARUS_VECTORS),$(call engine_icarus_run,$(v))) \
	  engine-corrupt-caught "$(ENGINE_BUILD)/vl_ci/Vtb_ray_engine +vectors=$(ENGINE_BUILD)/corrupt \
	      > $(ENGINE_BUILD)/corrupt.log 2>&1; test \$$? -ne 0 && grep -q '^FAIL ray 200 expected' $(ENGINE_BUILD)/corrupt.log \
	      && grep -q ' passed, 1 failed$$' $(ENGINE_BUILD)/corrupt.log" \
	  engine-dsp-ebr "yosys -q -l $(ENGINE_BUILD)/map.log -p 'read_slang $(ENGINE_RTL) --top ray_engine; \
	      synth_ecp5 -top ray_engine; select -assert-count 12 t:MULT18X18D; select -assert-count 1 t:DP16KD'"

test-engine-full: $(foreach v,$(ENGINE_FULL_VECTORS),$(ENGINE_BUILD)/vectors/full/$(v)/expect.hex) \
                  $(ENGINE_BUILD)/vl_full/Vtb_ray_engine
	$(ENGINE_CHECKS) --timeout 3600 $(foreach v,$(ENGINE_FULL_VECTORS),$(call engine_full_run,$(v)))

ooc-engine:
	SEEDS="$(ENGINE_OOC_SEEDS)" MIN_FMAX=100 flow/ooc/run.sh ray_engine $(ENGINE_BUILD)/ooc $(ENGINE_RTL)
