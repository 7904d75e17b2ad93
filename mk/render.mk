BUILD ?= build

RENDER_BUILD := $(BUILD)/render
RENDER_RTL := rtl/render/render_unit.sv rtl/render/render_pass.sv rtl/render/volume_loader.sv \
              rtl/render/ray_scheduler.sv rtl/render/fb_writer.sv rtl/render/beam_memory.sv
RENDER_ENGINE_RTL := rtl/render/ray_engine.sv $(sort $(wildcard rtl/render/engine_*.sv))
RENDER_FIFO_RTL := rtl/common/async_fifo.sv rtl/common/cdc_sync.sv
RENDER_CASES := spheres-a map-invert-apex
RENDER_MORE_CASES := spheres-a behind-probe early-stop shell-b wires-c map-a map-b shell-min-b behind-probe-min

.PHONY: lint-render test-render test-render-cases synth-render ooc-render ooc-render-blocks

lint-render:
	verilator --lint-only -Wall --top-module render_unit $(RENDER_RTL) $(RENDER_ENGINE_RTL)
	verilator --lint-only -Wall --top-module render_unit -GBEAMS=8 -GSAMPLES=16 -GPANE=16 \
	    $(RENDER_RTL) $(RENDER_ENGINE_RTL)

$(RENDER_BUILD)/render_unit_tb.vvp: tb/unit/render/render_unit_tb.sv tb/unit/render/ray_engine_stub.sv \
                                    tb/unit/render/stub_hash.svh $(RENDER_RTL) $(RENDER_FIFO_RTL)
	mkdir -p $(@D)
	iverilog -g2012 -I tb/unit/render -s render_unit_tb -o $@ $(RENDER_RTL) $(RENDER_FIFO_RTL) \
	    tb/unit/render/ray_engine_stub.sv tb/unit/render/render_unit_tb.sv

$(RENDER_BUILD)/render_unit_case_tb.vvp: tb/unit/render/render_unit_case_tb.sv $(RENDER_RTL) \
                                         $(RENDER_ENGINE_RTL) $(RENDER_FIFO_RTL)
	mkdir -p $(@D)
	iverilog -g2012 -s render_unit_case_tb -o $@ $(RENDER_RTL) $(RENDER_ENGINE_RTL) $(RENDER_FIFO_RTL) \
	    tb/unit/render/render_unit_case_tb.sv

$(RENDER_BUILD)/cases/%/counts.txt: tests/cases/ci/%/regs.hex tests/cases/ci/%/volume.hex \
                                    tests/cases/ci/%/expect.hex tb/unit/render/case_inputs.py
	python3 tb/unit/render/case_inputs.py --case tests/cases/ci/$* --out $(@D) --pane 16

render_case_run = render-case-$(1) "vvp -n $(RENDER_BUILD)/render_unit_case_tb.vvp \
    +case=$(RENDER_BUILD)/cases/$(1) $$(cat $(RENDER_BUILD)/cases/$(1)/counts.txt)"

test-render: $(RENDER_BUILD)/render_unit_tb.vvp $(RENDER_BUILD)/render_unit_case_tb.vvp \
             $(foreach c,$(RENDER_CASES),$(RENDER_BUILD)/cases/$(c)/counts.txt)
	python3 tb/unit/common/run_checks.py --timeout 900 \
	  lint-render "$(MAKE) -s -f mk/render.mk BUILD=$(BUILD) lint-render" \
	  render-unit "vvp -n $(RENDER_BUILD)/render_unit_tb.vvp" \
	  render-planted-layout "vvp -n $(RENDER_BUILD)/render_unit_tb.vvp +plant > $(RENDER_BUILD)/planted.log 2>&1; \
	      test \$$? -ne 0 && grep -q '32 of 32 banks differ' $(RENDER_BUILD)/planted.log" \
	  render-ebr-shape "yosys -q -l $(RENDER_BUILD)/ebr.log -p 'read_slang rtl/render/beam_memory.sv --top beam_memory; \
	      synth_ecp5 -top beam_memory; select -assert-count 32 t:DP16KD r:DATA_WIDTH_A=2 %i r:DATA_WIDTH_B=2 %i; \
	      select -assert-count 0 t:TRELLIS_DPR16X4'" \
	  $(foreach c,$(RENDER_CASES),$(call render_case_run,$(c)))

test-render-cases: $(RENDER_BUILD)/render_unit_case_tb.vvp \
                   $(foreach c,$(RENDER_MORE_CASES),$(RENDER_BUILD)/cases/$(c)/counts.txt)
	python3 tb/unit/common/run_checks.py --timeout 900 \
	  $(foreach c,$(RENDER_MORE_CASES),$(call render_case_run,$(c)))

RENDER_SYNTH := read_slang $(RENDER_RTL) $(RENDER_ENGINE_RTL) --top render_unit; synth_ecp5 -top render_unit -nowidelut

synth-render:
	mkdir -p $(RENDER_BUILD)/synth
	yosys -q -l $(RENDER_BUILD)/synth/yosys.log -p '$(RENDER_SYNTH); tee -o $(RENDER_BUILD)/synth/stat.txt stat'
	grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D" $(RENDER_BUILD)/synth/stat.txt

RENDER_OOC_SEEDS ?= 1 2
RENDER_OOC_BLOCKS := ray_scheduler fb_writer render_pass volume_loader beam_memory

ooc-render:
	SEEDS="$(RENDER_OOC_SEEDS)" FREQ=100 MIN_FMAX=100 PLACER=static sh flow/ooc/run.sh render_unit \
	    $(RENDER_BUILD)/ooc $(RENDER_RTL) $(RENDER_ENGINE_RTL)

ooc-render-blocks:
	for top in $(RENDER_OOC_BLOCKS); do \
	  SEEDS="$(RENDER_OOC_SEEDS)" FREQ=100 MIN_FMAX=100 PLACER=static sh flow/ooc/run.sh $$top \
	      $(RENDER_BUILD)/ooc-$$top rtl/render/$$top.sv || exit 1; \
	done
