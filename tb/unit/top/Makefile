# Top unit testbench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
OUT := $(ROOT)/build/unit/top
TESTS := regs arm verdict burst traffic stalls throughput queue resets records retx_hold port_reset queue_hold bready_reset ack_reset beat_buffers arm_race

RTL := $(ROOT)/rtl/tbr_pkg.sv \
       $(ROOT)/rtl/common/tbr_clock_gate.sv \
       $(ROOT)/rtl/common/tbr_sync2.sv \
       $(ROOT)/rtl/common/tbr_sram_128x64.sv \
       $(ROOT)/rtl/common/tbr_sram_64x256.sv \
       $(ROOT)/models/ICGx1_ASAP7_75t_R.sv \
       $(ROOT)/models/fakeram7_128x64.sv \
       $(ROOT)/models/fakeram7_64x256.sv \
       $(wildcard $(ROOT)/rtl/top/tbr_*.sv)

BENCH := $(ROOT)/tb/unit/top/tbr_top_unit_pkg.sv \
         $(ROOT)/tb/unit/top/tbr_slice_model.sv \
         $(ROOT)/tb/unit/top/tbr_top_unit_tb.sv

SIM := $(OUT)/obj/Vtbr_top_unit_tb

.PHONY: all build
all: $(addprefix $(OUT)/,$(addsuffix .log,$(TESTS)))

build: $(SIM)

$(SIM): $(RTL) $(BENCH) $(ROOT)/tb/unit/top/tbr_top_unit_tests.svh
	mkdir -p $(OUT)/obj
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tbr_top_unit_tb -I$(ROOT)/tb/unit/top \
	  --Mdir $(OUT)/obj -o Vtbr_top_unit_tb $(RTL) $(BENCH) > $(OUT)/build.log 2>&1 || (tail -30 $(OUT)/build.log; false)

$(OUT)/%.log: $(SIM)
	$(SIM) +test=$* > $@ 2>&1 || true
	@tail -1 $@
