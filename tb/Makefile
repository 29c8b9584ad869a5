ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/tb
PERIOD_NS := 1.17647
SOURCES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/tb/bench.f))

include $(ROOT)/tools/sim.mk

.PHONY: all verilator sim

all: verilator sim

$(BUILD)/verilator/obj/bench: $(SOURCES) $(ROOT)/tb/bench.f
	mkdir -p $(BUILD)/verilator/obj
	cd $(ROOT) && verilator --binary --timing --threads 1 -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module hoopoe_ptw_tb -f tb/bench.f -Mdir $(BUILD)/verilator/obj -o bench > $(BUILD)/verilator.build.log 2>&1

verilator: $(BUILD)/verilator/obj/bench
	cd $(ROOT) && tb/run_bench.sh $(BUILD)/verilator "$(BUILD)/verilator/obj/bench +verilator+quiet" $(PERIOD_NS) '^- '

sim: $(SOURCES)
	mkdir -p $(BUILD)/sim
	cd $(ROOT) && tb/run_bench.sh $(BUILD)/sim "$(SIM_RUN) -f tb/bench.f --top hoopoe_ptw_tb --cache $(BUILD)/sim/cache" $(PERIOD_NS) \
	  '$(SIM_MESSAGES)'
