BUILD ?= build
LINKVIDEO_BUILD := $(BUILD)/linkvideo
LINKVIDEO_CHECKS := python3 tb/unit/common/run_checks.py --timeout 900

LINKVIDEO_COMMON := rtl/common/cdc_sync.sv rtl/common/reset_sync.sv
LINK_RTL := rtl/link/link_lane.sv rtl/link/link_rx.sv rtl/link/link_clock_divider.sv rtl/link/link_watchdog.sv
VIDEO_RTL := rtl/video/line_buffer.sv rtl/video/video_unit.sv

LINK_FULL := -Ptb_link.BEAMS=24 -Ptb_link.SAMPLES=112 -Ptb_link.SHORT=1

VIDEO_CI := -GPANE=16 -GH_ACTIVE=64 -GH_FRONT=4 -GH_SYNC=4 -GH_BACK=8 -GV_ACTIVE=24 -GV_FRONT=2 \
            -GV_SYNC=2 -GV_BACK=4 -GPANE_X0=4 -GPANE_X1=24 -GPANE_X2=44 -GPANE_Y=4
VIDEO_FULL := -GPANE=384 -GH_ACTIVE=1280 -GH_FRONT=110 -GH_SYNC=40 -GH_BACK=220 -GV_ACTIVE=720 \
              -GV_FRONT=5 -GV_SYNC=5 -GV_BACK=20 -GPANE_X0=32 -GPANE_X1=448 -GPANE_X2=864 -GPANE_Y=168
VERILATOR_BENCH := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: test-link test-video lint-link lint-video

lint-link:
	verilator --lint-only -Wall --top-module link_rx $(LINK_RTL)
	verilator --lint-only -Wall -GBEAMS=8 -GSAMPLES=16 -GMIN_SPACING=1600 --top-module link_rx $(LINK_RTL)
	verilator --lint-only -Wall --top-module link_watchdog $(LINK_RTL) $(LINKVIDEO_COMMON)
	verilator --lint-only -Wall --top-module link_clock_divider $(LINK_RTL)

lint-video:
	verilator --lint-only -Wall --top-module video_unit $(VIDEO_RTL) $(LINKVIDEO_COMMON)
	verilator --lint-only -Wall $(VIDEO_CI) --top-module video_unit $(VIDEO_RTL) $(LINKVIDEO_COMMON)
	verilator --lint-only -Wall --top-module line_buffer $(VIDEO_RTL) $(LINKVIDEO_COMMON)
	verilator --lint-only -Wall -GPANE=16 --top-module line_buffer $(VIDEO_RTL) $(LINKVIDEO_COMMON)

test-link:
	mkdir -p $(LINKVIDEO_BUILD)
	$(LINKVIDEO_CHECKS) \
	  lint-verilator "$(MAKE) -s -f mk/linkvideo.mk lint-link" \
	  sim-icarus-ci "iverilog -g2012 -o $(LINKVIDEO_BUILD)/tb_link_ci.vvp tb/unit/link/tb_link.sv $(LINK_RTL) $(LINKVIDEO_COMMON) && vvp -n $(LINKVIDEO_BUILD)/tb_link_ci.vvp" \
	  sim-icarus-ci-seed2 "iverilog -g2012 -Ptb_link.SEED=2 -o $(LINKVIDEO_BUILD)/tb_link_seed2.vvp tb/unit/link/tb_link.sv $(LINK_RTL) $(LINKVIDEO_COMMON) && vvp -n $(LINKVIDEO_BUILD)/tb_link_seed2.vvp" \
	  sim-icarus-full "iverilog -g2012 $(LINK_FULL) -o $(LINKVIDEO_BUILD)/tb_link_full.vvp tb/unit/link/tb_link.sv $(LINK_RTL) $(LINKVIDEO_COMMON) && vvp -n $(LINKVIDEO_BUILD)/tb_link_full.vvp" \
	  synth-ecp5 "yosys -q -l $(LINKVIDEO_BUILD)/synth_link_rx.log -p 'read_slang $(LINK_RTL) $(LINKVIDEO_COMMON) --top link_rx; synth_ecp5 -top link_rx; select -assert-none t:DP16KD; select -assert-max 1800 t:LUT4'"

# the test patterns come from the model, one frame per pattern and size; the negative run reads
# the ci frames with pattern 2 and 3 swapped and must fail on them
PATTERNS := $(LINKVIDEO_BUILD)/patterns
PATTERN_FRAMES = for size in ci full; do mkdir -p $(PATTERNS)/\$$size && for n in 1 2 3; do \
                   $(BUILD)/model/slabgen pattern --config \$$size --pattern \$$n --out $(PATTERNS)/\$$size/pattern\$$n.hex \
                   || exit 1; done; done
PATTERN_SWAP = mkdir -p $(PATTERNS)/swapped && cp $(PATTERNS)/ci/pattern1.hex $(PATTERNS)/swapped/pattern1.hex \
               && cp $(PATTERNS)/ci/pattern3.hex $(PATTERNS)/swapped/pattern2.hex \
               && cp $(PATTERNS)/ci/pattern2.hex $(PATTERNS)/swapped/pattern3.hex
PATTERN_NEGATIVE = ! $(LINKVIDEO_BUILD)/vl_video_ci/Vtb_video +patterns=$(PATTERNS)/swapped \
                   > $(LINKVIDEO_BUILD)/pattern_swapped.log 2>&1 \
                   && grep -q 'FAIL.*pattern 2 over one whole frame' $(LINKVIDEO_BUILD)/pattern_swapped.log

test-video: $(BUILD)/model/slabgen
	mkdir -p $(LINKVIDEO_BUILD)
	$(LINKVIDEO_CHECKS) \
	  lint-verilator "$(MAKE) -s -f mk/linkvideo.mk lint-video" \
	  pattern-frames "$(PATTERN_FRAMES)" \
	  sim-icarus-ci "iverilog -g2012 -o $(LINKVIDEO_BUILD)/tb_video_ci.vvp tb/unit/video/tb_video.sv $(VIDEO_RTL) $(LINKVIDEO_COMMON) && vvp -n $(LINKVIDEO_BUILD)/tb_video_ci.vvp +patterns=$(PATTERNS)/ci" \
	  sim-verilator-ci "$(VERILATOR_BENCH) --top-module tb_video -Mdir $(LINKVIDEO_BUILD)/vl_video_ci tb/unit/video/tb_video.sv $(VIDEO_RTL) $(LINKVIDEO_COMMON) > $(LINKVIDEO_BUILD)/vl_video_ci.log && $(LINKVIDEO_BUILD)/vl_video_ci/Vtb_video +patterns=$(PATTERNS)/ci" \
	  pattern-negative "$(PATTERN_SWAP) && $(PATTERN_NEGATIVE)" \
	  sim-verilator-full "$(VERILATOR_BENCH) $(VIDEO_FULL) -GSHORT=1 --top-module tb_video -Mdir $(LINKVIDEO_BUILD)/vl_video_full tb/unit/video/tb_video.sv $(VIDEO_RTL) $(LINKVIDEO_COMMON) > $(LINKVIDEO_BUILD)/vl_video_full.log && $(LINKVIDEO_BUILD)/vl_video_full/Vtb_video +patterns=$(PATTERNS)/full" \
	  line-buffer-ebr "yosys -q -l $(LINKVIDEO_BUILD)/synth_line_buffer.log -p 'read_slang $(VIDEO_RTL) $(LINKVIDEO_COMMON) --top line_buffer; synth_ecp5 -top line_buffer; select -assert-count 4 t:DP16KD'"

LINK_OOC_FILES := rtl/common/cdc_sync.sv rtl/common/async_fifo.sv rtl/link/link_lane.sv rtl/link/link_rx.sv \
                  tb/unit/link/link_ooc.sv

.PHONY: ooc-link

ooc-link:
	SEEDS="1 2" FREQ=133 MIN_FMAX=133 flow/ooc/run.sh link_ooc $(LINKVIDEO_BUILD)/ooc $(LINK_OOC_FILES)
