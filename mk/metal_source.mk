# Sources of the metal-only ECO levels: the released RTL, testbench and models with the functional change of
# eco/merge_disable applied to a copy, never to the released files. eco/*.patch belongs to the kit-update ECO.
METAL_BUILD := build/metal_eco
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCHES := $(sort $(wildcard eco/merge_disable/*.patch))

.PHONY: metal-source metal-bench metal-model

metal-source: $(METAL_SOURCE)/patched
$(METAL_SOURCE)/patched: $(METAL_PATCHES) $(RTL_FILES) $(wildcard tb/* model/* models/*)
	test -n "$(METAL_PATCHES)"
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model models $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The patched testbench's merge_disable run alone on the patched RTL, on the simulator, with the testbench's own
# run script. It runs from a copy that holds only that run in tb/runs.txt, because the script runs every line.
METAL_BENCH := $(METAL_BUILD)/bench
METAL_RUN := +test=merge_disable +seed=10
METAL_PERIOD_NS := 1.17647

metal-bench: $(METAL_SOURCE)/patched
	rm -rf $(METAL_BENCH)
	mkdir -p $(METAL_BENCH)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/models $(METAL_SOURCE)/tb $(METAL_BENCH)/
	grep -x -e '$(METAL_RUN)' $(METAL_SOURCE)/tb/runs.txt > $(METAL_BENCH)/tb/runs.txt
	cd $(METAL_BENCH) && $(PIN) tb/run_bench.sh log \
	  "$(SIM_RUN) -f tb/bench.f --top hoopoe_ptw_tb --cache cache" $(METAL_PERIOD_NS) '$(SIM_MESSAGES)'

# The patched models, run as make model runs the released ones, then the variants of the change that must fail:
# walks started in place of a join left unmarked in both models, and the page join left ungated in the pipeline
# model's admission count.
METAL_MODEL := $(CURDIR)/$(METAL_BUILD)/murphi

metal-model: $(METAL_SOURCE)/patched
	$(PIN) $(MAKE) -C $(METAL_SOURCE)/model BUILD=$(METAL_MODEL)
	$(PIN) $(MAKE) -C $(METAL_SOURCE)/model BUILD=$(METAL_MODEL) unfixed
