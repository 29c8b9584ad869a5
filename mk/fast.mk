# Speed grade: the block at 1.0 GHz on the kit revision's views, built by the same rules as the block into
# build/hoopoe_ptw_fast (make BLOCK=hoopoe_ptw_fast TARGET). Its flow settings stand in
# flow/hoopoe_ptw_fast/setup.tcl. It takes the outline, the pins and their order from the block's floorplan,
# so that it fits the block's slot, and builds that floorplan first.
FAST := hoopoe_ptw_fast

.PHONY: fast fast-place fast-early
fast:
	$(MAKE) BLOCK=$(FAST) gds
fast-place:
	$(MAKE) BLOCK=$(FAST) place
fast-early:
	$(MAKE) BLOCK=$(FAST) early

ifeq ($(BLOCK),$(FAST))
KIT := build/kit_revised
SLOT := build/$(TOP)/floorplan.def
$(BUILD)/floorplan.odb: $(SLOT)
$(SLOT): $(RTL_FILES) $(SDC) tools/synthesis.tcl scripts/prepare_kit.py \
    $(filter-out %/eco.tcl flow/lib/eco_%.tcl flow/lib/metal_eco.tcl,$(wildcard flow/lib/*.tcl flow/$(TOP)/*.tcl))
	$(MAKE) BLOCK=$(TOP) floorplan
endif
