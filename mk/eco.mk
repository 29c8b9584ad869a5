# kit-update ECO on the frozen routed database
ECO_BUILD := build/$(BLOCK)_eco
KIT_REVISED := build/kit_revised
ECO_FILES := flow/$(TOP)/eco.tcl $(wildcard flow/lib/eco_*.tcl) flow/lib/common.tcl flow/$(TOP)/setup.tcl \
  flow/$(TOP)/revision.tcl

.PHONY: kit-revised check-kit-revision eco eco-count eco-source

kit-revised: $(KIT_REVISED)/kit.tcl
$(KIT_REVISED)/kit.tcl $(KIT_REVISED)/kit.mk &: scripts/revise_kit.py scripts/prepare_kit.py flow/$(TOP)/revision.tcl
	$(PIN) python3 scripts/revise_kit.py --revision flow/$(TOP)/revision.tcl --out $(KIT_REVISED)

check-kit-revision: $(KIT)/kit.tcl $(KIT_REVISED)/kit.tcl scripts/check_kit_revision.py
	$(PIN) python3 scripts/check_kit_revision.py --revision flow/$(TOP)/revision.tcl --frozen $(KIT) --revised $(KIT_REVISED)

# An RTL or testbench change of the ECO is a patch in eco/, applied to a copy of the sources under the ECO's
# build folder, never to the frozen files.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := $(ECO_BUILD)/source
ifneq ($(ECO_PATCHES),)
ECO_PATCHED := $(ECO_SOURCE)/patched
endif

eco-source: $(ECO_PATCHED)
$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard models/* tb/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl models tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: $(BUILD)/final.odb \
    $(KIT_REVISED)/kit.tcl $(ECO_FILES) $(ECO_PATCHED)
	mkdir -p $(ECO_BUILD)
	BUILD=$(ECO_BUILD) FROZEN=$(BUILD) KIT_TCL=$(KIT_REVISED)/kit.tcl $(PLACE_AND_ROUTE) flow/$(TOP)/eco.tcl \
	  > $(ECO_BUILD)/eco.log 2>&1 || (tail -20 $(ECO_BUILD)/eco.log; exit 1)
	grep -h -E "^(Eco|Before|After)" $(ECO_BUILD)/eco.log

# the revision changes no layout, so the frozen kit's LEF and GDS views serve
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $(ECO_BUILD)/final.def --technology $(KIT_LAYERS) --lef $(KIT_LEFS) \
	  --gds $(KIT_GDS) --out $@ > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)
	tail -1 $(ECO_BUILD)/gds.log

eco-count: $(ECO_BUILD)/final.def
	python3 scripts/count_eco_changes.py --frozen $(BUILD)/final.def --eco $(ECO_BUILD)/final.def --lef $(KIT_LEFS) \
	  --revision flow/$(TOP)/revision.tcl
