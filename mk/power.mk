# Power of a level's final database on the testbench's workload: leakage at SS and TT and total power at TT,
# at the level's own core clock. make power-compare puts the released block and the speed grade side by side.
POWER := build/power/$(BLOCK)
WORKLOAD := +test=workload +seed=1
BENCH_FILES := $(filter tb/%,$(shell cat tb/bench.f))
# the level's core clock period, its settings' own or else the constraints' default
CORE_PERIOD_PS := $(firstword $(shell sed -n 's/^set block(core_clk_period_ps) \([0-9.]*\)$$/\1/p' flow/$(BLOCK)/setup.tcl) \
  $(shell sed -n 's/^ *set ::core_clk_period_ps \([0-9.]*\)$$/\1/p' $(SDC)))
CORE_PERIOD_NS = $(shell echo "scale=6; $(CORE_PERIOD_PS) / 1000" | bc)

.PHONY: power power-compare

# The rule names the final netlist and parasitics rather than the database, so that a power run never starts
# the layout flow. The netlist's workload run dumps about 3.5 GB, which is removed once it has been read.
power: $(POWER)/power.json
$(POWER)/power.json: $(BUILD)/final.v $(BUILD)/final.spef $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) scripts/power.tcl
	rm -f $(POWER)/power.json $(POWER)/workload.vcd
	mkdir -p $(POWER)
	$(PIN) $(call SIM_DUMP,hoopoe_ptw_tb,$(BUILD)/final.v $(CELL_MODELS) $(MACRO_MODELS) $(BENCH_FILES) $(WORKLOAD) \
	  +period_ns=$(CORE_PERIOD_NS),$(POWER)/cache,$(POWER)/workload.vcd) > $(POWER)/workload.log 2>&1; \
	  $(call verdict,$(POWER)/workload.log,BENCH PASS) && ! grep -q "BENCH FAIL" $(POWER)/workload.log
	OUT=$(POWER) VCD=$(POWER)/workload.vcd SCOPE=hoopoe_ptw_tb/dut PERIOD_NS=$(CORE_PERIOD_NS) WORKLOAD="$(WORKLOAD)" \
	  $(PLACE_AND_ROUTE) scripts/power.tcl > $(POWER)/power.log 2>&1 || (tail -20 $(POWER)/power.log; exit 1)
	grep -h "^Power:" $(POWER)/power.log
	rm -f $(POWER)/workload.vcd

power-compare: scripts/power_table.py
	$(MAKE) BLOCK=$(TOP) power
	$(MAKE) BLOCK=$(FAST) power
	python3 scripts/power_table.py build/power/$(TOP)/power.json build/power/$(FAST)/power.json
