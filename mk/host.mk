BUILD ?= build
HOST_BUILD := $(BUILD)/host

COMMON_RTL := rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/cdc_pulse.sv \
              rtl/common/cdc_handshake.sv rtl/common/async_fifo.sv
COMMON_TOPS := cdc_sync reset_sync cdc_pulse cdc_handshake async_fifo
HOST_CHECKS := python3 tb/unit/common/run_checks.py --timeout 900

# fifo depths used by the design, as width:address bits:expected DP16KD count
COMMON_FIFOS := 18:12:4 16:9:1 18:11:2

.PHONY: test-common test-host lint-common

lint-common:
	for top in $(COMMON_TOPS); do \
	  verilator --lint-only -Wall --top-module $$top $(COMMON_RTL) || exit 1; \
	done

test-common:
	mkdir -p $(HOST_BUILD)
	$(HOST_CHECKS) \
	  lint-verilator "$(MAKE) -s -f mk/host.mk lint-common" \
	  sim-icarus "iverilog -g2012 -o $(HOST_BUILD)/tb_common.vvp tb/unit/common/tb_common.sv $(COMMON_RTL) && vvp -n $(HOST_BUILD)/tb_common.vvp" \
	  sim-verilator "verilator --binary --timing -j 2 --top-module tb_common -Mdir $(HOST_BUILD)/vl_common tb/unit/common/tb_common.sv $(COMMON_RTL) >$(HOST_BUILD)/vl_common.log && $(HOST_BUILD)/vl_common/Vtb_common" \
	  $(foreach f,$(COMMON_FIFOS),$(call fifo_ebr_check,$(subst :, ,$(f))))

fifo_ebr_check = fifo-ebr-$(word 1,$(1))x$(word 2,$(1)) \
  "yosys -q -l $(HOST_BUILD)/fifo_$(word 1,$(1))_$(word 2,$(1)).log -p 'read_slang rtl/common/cdc_sync.sv rtl/common/async_fifo.sv -G WIDTH=$(word 1,$(1)) -G ADDR_BITS=$(word 2,$(1)) --top async_fifo; synth_ecp5 -top async_fifo; select -assert-count $(word 3,$(1)) t:DP16KD; select -assert-none t:TRELLIS_DPR16X4'"

HOST_RTL := $(COMMON_RTL) rtl/common/release_pkg.sv rtl/host/fence_sync.sv rtl/host/reset_ctrl.sv rtl/host/qspi_port.sv \
            rtl/host/reg_file.sv rtl/host/host_unit.sv
HOST_RESET_TB := tb/unit/host/tb_reset.sv tb/unit/host/crossing_check.sv
HOST_PORT_TB := tb/unit/host/tb_host.sv

.PHONY: lint-host synth-host

# reset_ctrl does not read the release package, which -Wall would report as unused
lint-host:
	verilator --lint-only -Wall --top-module reset_ctrl $(filter-out rtl/common/release_pkg.sv,$(HOST_RTL))
	verilator --lint-only -Wall --top-module host_unit $(HOST_RTL)

test-host:
	mkdir -p $(HOST_BUILD)
	$(HOST_CHECKS) \
	  lint-verilator "$(MAKE) -s -f mk/host.mk lint-host" \
	  reset-icarus "iverilog -g2012 -o $(HOST_BUILD)/tb_reset.vvp $(HOST_RESET_TB) $(HOST_RTL) && vvp -n $(HOST_BUILD)/tb_reset.vvp" \
	  reset-verilator "verilator --binary --timing -j 2 --top-module tb_reset -Mdir $(HOST_BUILD)/vl_reset $(HOST_RESET_TB) $(HOST_RTL) >$(HOST_BUILD)/vl_reset.log && $(HOST_BUILD)/vl_reset/Vtb_reset" \
	  port-icarus "iverilog -g2012 -o $(HOST_BUILD)/tb_host.vvp $(HOST_PORT_TB) $(HOST_RTL) && vvp -n $(HOST_BUILD)/tb_host.vvp" \
	  port-verilator "verilator --binary --timing --no-sched-zero-delay -j 2 --top-module tb_host -Mdir $(HOST_BUILD)/vl_host $(HOST_PORT_TB) $(HOST_RTL) >$(HOST_BUILD)/vl_host.log && $(HOST_BUILD)/vl_host/Vtb_host"

synth-host:
	mkdir -p $(HOST_BUILD)
	yosys -q -l $(HOST_BUILD)/synth_host.log \
	  -p 'read_slang $(HOST_RTL) --top host_unit; synth_ecp5 -top host_unit; tee -o $(HOST_BUILD)/host_unit.stat stat' \
	  -p 'design -reset; read_slang $(HOST_RTL) --top reset_ctrl; synth_ecp5 -top reset_ctrl; tee -o $(HOST_BUILD)/reset_ctrl.stat stat'
