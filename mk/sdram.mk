BUILD ?= build
SDRAM_BUILD := $(BUILD)/sdram

SDRAM_RTL := $(sort $(wildcard rtl/sdram/*.sv))
SDRAM_COMMON := rtl/common/cdc_sync.sv rtl/common/async_fifo.sv
SDRAM_MODELS := tb/models/sdram_model.sv tb/models/ecp5_prims.sv
SDRAM_TB := tb/unit/sdram
SDRAM_IVERILOG := iverilog -g2012 -I $(SDRAM_TB)
SDRAM_TRAFFIC := -Ptb_sdram_unit.BEAMS=12 -Ptb_sdram_unit.SAMPLES=112 -Ptb_sdram_unit.PANE=384 \
                 -Ptb_sdram_unit.RING_SLOTS=4 -Ptb_sdram_unit.TRAFFIC=1 -Ptb_sdram_unit.PHASES=4
SDRAM_UNIT_FILES := -s tb_sdram_unit $(SDRAM_TB)/tb_sdram_unit.sv $(SDRAM_TB)/sdram_board.sv $(SDRAM_MODELS) \
                    $(SDRAM_COMMON) $(SDRAM_RTL)
SDRAM_CTRL_BENCH := -s tb_sdram_ctrl $(SDRAM_TB)/tb_sdram_ctrl.sv $(SDRAM_TB)/sdram_board.sv $(SDRAM_MODELS) \
                    rtl/sdram/sdram_phy.sv
SDRAM_CTRL_FILES := $(SDRAM_CTRL_BENCH) rtl/sdram/sdram_ctrl.sv

# board corners of doc/sdram.rst: clock, command and read delay, tAC, expected capture cycle (0 for a failed calibration)
SDRAM_FAST := 2.8 2.8 1.1 2.5 6
SDRAM_SLOW := 4.8 4.8 1.8 6.0 6
SDRAM_LATE := 4.0 4.5 21.6 6.0 8
SDRAM_BEYOND := 4.0 4.5 31.6 6.0 0

corner = $(foreach p,$(join $(addprefix -P$(1).,CLOCK_DELAY= COMMAND_DELAY= READ_DELAY= T_AC= EXPECT_CAPTURE=),$(2)),$(p))

sdram_ctrl_corner = "$(SDRAM_IVERILOG) $(call corner,tb_sdram_ctrl,$(2)) -Ptb_sdram_ctrl.BURSTS=100 \
  -o $(SDRAM_BUILD)/tb_sdram_ctrl_$(1).vvp $(SDRAM_CTRL_FILES) && vvp -n $(SDRAM_BUILD)/tb_sdram_ctrl_$(1).vvp"
# bus test against one board fault at a time (fault groups of tb_sdram_ctrl.sv), with a short power-up wait
sdram_ctrl_faults = "$(SDRAM_IVERILOG) -Ptb_sdram_ctrl.INIT_CYCLES=200 -Ptb_sdram_ctrl.FAULT_GROUPS=$(2) \
  -o $(SDRAM_BUILD)/tb_sdram_ctrl_$(1).vvp $(SDRAM_CTRL_BENCH) $(3) && vvp -n $(SDRAM_BUILD)/tb_sdram_ctrl_$(1).vvp"

# the controller without the complement write, which must miss every open DQ line
SDRAM_NO_COMPLEMENT := $(SDRAM_BUILD)/no-complement/sdram_ctrl.sv

$(SDRAM_NO_COMPLEMENT): rtl/sdram/sdram_ctrl.sv
	mkdir -p $(@D)
	sed -e "s/test_part <= test_part + 2'd1;/test_part <= test_part + 2'd2;/" $< > $@

sdram_unit_corner = "$(SDRAM_IVERILOG) $(call corner,tb_sdram_unit,$(2)) \
  -o $(SDRAM_BUILD)/tb_sdram_unit_$(1).vvp $(SDRAM_UNIT_FILES) && vvp -n $(SDRAM_BUILD)/tb_sdram_unit_$(1).vvp"

.PHONY: test-sdram lint-sdram synth-sdram ooc-sdram

lint-sdram:
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module sdram_unit $(SDRAM_RTL) \
	    tb/models/ecp5_prims.sv tb/models/models.vlt

SDRAM_SYNTH := read_verilog -lib +/ecp5/cells_bb.v; read_slang $(SDRAM_RTL) --top sdram_unit; \
               synth_ecp5 -top sdram_unit -nowidelut; tee -o $(SDRAM_BUILD)/synth.stat stat; \
               select -assert-count 39 t:ODDRX1F; select -assert-count 16 t:IDDRX1F

synth-sdram:
	mkdir -p $(SDRAM_BUILD)
	yosys -q -l $(SDRAM_BUILD)/synth.log -p '$(SDRAM_SYNTH)'

test-sdram: $(SDRAM_NO_COMPLEMENT)
	mkdir -p $(SDRAM_BUILD)
	python3 $(SDRAM_TB)/run_checks.py --timeout 1200 --log $(SDRAM_BUILD) \
	  lint-verilator "$(MAKE) -s -f mk/sdram.mk lint-sdram && echo 'lint: 1 passed, 0 failed'" \
	  synth-ecp5 "$(MAKE) -s -f mk/sdram.mk synth-sdram BUILD=$(BUILD) && echo 'synth: 1 passed, 0 failed'" \
	  arbiter "$(SDRAM_IVERILOG) -o $(SDRAM_BUILD)/tb_sdram_arbiter.vvp $(SDRAM_TB)/tb_sdram_arbiter.sv rtl/sdram/sdram_arbiter.sv && vvp -n $(SDRAM_BUILD)/tb_sdram_arbiter.vvp" \
	  controller "$(SDRAM_IVERILOG) -o $(SDRAM_BUILD)/tb_sdram_ctrl.vvp $(SDRAM_CTRL_FILES) && vvp -n $(SDRAM_BUILD)/tb_sdram_ctrl.vvp" \
	  controller-fast-board $(call sdram_ctrl_corner,fast,$(SDRAM_FAST)) \
	  controller-slow-board $(call sdram_ctrl_corner,slow,$(SDRAM_SLOW)) \
	  controller-late-board $(call sdram_ctrl_corner,late,$(SDRAM_LATE)) \
	  controller-beyond-board $(call sdram_ctrl_corner,beyond,$(SDRAM_BEYOND)) \
	  controller-faults $(call sdram_ctrl_faults,faults,63,rtl/sdram/sdram_ctrl.sv) \
	  "!controller-faults-no-complement" $(call sdram_ctrl_faults,no_complement,4,$(SDRAM_NO_COMPLEMENT)) \
	  "!controller-faulty-board" "$(SDRAM_IVERILOG) -Ptb_sdram_ctrl.INIT_CYCLES=200 -Ptb_sdram_ctrl.BURSTS=0 -o $(SDRAM_BUILD)/tb_sdram_ctrl_faulty.vvp $(SDRAM_CTRL_FILES) && vvp -n $(SDRAM_BUILD)/tb_sdram_ctrl_faulty.vvp +sdram_fault=2,5" \
	  "!controller-unskewed-board" "$(SDRAM_IVERILOG) -Ptb_sdram_ctrl.CLOCK_DELAY=0.0 -Ptb_sdram_ctrl.COMMAND_DELAY=0.0 -Ptb_sdram_ctrl.READ_DELAY=0.0 -o $(SDRAM_BUILD)/tb_sdram_ctrl_unskewed.vvp $(SDRAM_CTRL_FILES) && vvp -n $(SDRAM_BUILD)/tb_sdram_ctrl_unskewed.vvp" \
	  unit-function "$(SDRAM_IVERILOG) -o $(SDRAM_BUILD)/tb_sdram_unit.vvp $(SDRAM_UNIT_FILES) && vvp -n $(SDRAM_BUILD)/tb_sdram_unit.vvp" \
	  unit-fast-board $(call sdram_unit_corner,fast,$(SDRAM_FAST)) \
	  unit-slow-board $(call sdram_unit_corner,slow,$(SDRAM_SLOW)) \
	  unit-late-board $(call sdram_unit_corner,late,$(SDRAM_LATE)) \
	  unit-traffic "$(SDRAM_IVERILOG) $(SDRAM_TRAFFIC) -o $(SDRAM_BUILD)/tb_sdram_traffic.vvp $(SDRAM_UNIT_FILES) && vvp -n $(SDRAM_BUILD)/tb_sdram_traffic.vvp"

# every module of the domain and the whole unit placed and routed alone, a third above 100 MHz
SDRAM_OOC_SEEDS ?= 1 2
SDRAM_OOC_TOPS ?= sdram_ctrl sdram_phy ring_writer video_fetch fb_port volume_reader cine_ring_ctrl sdram_unit
SDRAM_OOC_ENV := SEEDS="$(SDRAM_OOC_SEEDS)" FREQ=133 MIN_FMAX=133 PLACER=static OOC_SYNTH_FLAGS=-nowidelut

ooc-sdram:
	@passed=0; failed=0; \
	for top in $(SDRAM_OOC_TOPS); do \
	  if $(SDRAM_OOC_ENV) sh flow/ooc/run.sh $$top $(SDRAM_BUILD)/ooc/$$top flow/ooc/io_cells.sv $(SDRAM_RTL); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
