# hand-off views of a level and of its ECO database
# Each folder is named after its level and its files after the top module, which is the cell that the chip places.
VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func scan
ECO_DB ?= $(ECO_BUILD)
ECO_KIT_TCL ?= $(KIT_REVISED)/kit.tcl
VIEW_SCRIPTS := scripts/write_views.tcl scripts/shape_abstract.py scripts/pin_order.py flow/lib/common.tcl \
  $(sort flow/$(TOP)/setup.tcl flow/$(BLOCK)/setup.tcl) flow/$(TOP)/revision.tcl constraints/$(TOP)_func.sdc \
  constraints/$(TOP)_scan.sdc

.PHONY: views eco-views check-views check-eco-views metal-views check-metal-views

# Views of one level: $(1) the level, $(2) its database's folder, $(3) its kit. Each timing model is written in
# a session of its own corner and mode, since with several corners loaded every model gets the slow corner's
# clock to output. The abstract as written obstructs the notch and takes each pin into the obstruction of its
# layer, so it is rewritten on the L-shaped die with a clearing at every pin, and the written one is kept in logs.
define write_views
rm -rf $(VIEWS)/$(1)
mkdir -p $(VIEWS)/$(1)/model $(VIEWS)/$(1)/logs
for mode in $(VIEW_MODES); do \
  sed '/^ *set_driving_cell /d' constraints/$(TOP)_$$mode.sdc > $(VIEWS)/$(1)/model/$(TOP)_$$mode.sdc || exit 1; \
  ! grep -n set_driving_cell $(VIEWS)/$(1)/model/$(TOP)_$$mode.sdc || exit 1; \
done
for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
  log=$(VIEWS)/$(1)/logs/model_$${mode}_$$corner.log; \
  BUILD=$(VIEWS)/$(1) DATABASE=$(2) KIT_TCL=$(3) CORNER=$$corner MODE=$$mode VIEW=model \
    $(PLACE_AND_ROUTE) scripts/write_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
done; done
for mode in $(VIEW_MODES); do \
  log=$(VIEWS)/$(1)/logs/abstract_$$mode.log; \
  BUILD=$(VIEWS)/$(1) DATABASE=$(2) KIT_TCL=$(3) CORNER=SS MODE=$$mode VIEW=abstract \
    $(PLACE_AND_ROUTE) scripts/write_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
done
mv $(VIEWS)/$(1)/$(TOP).lef $(VIEWS)/$(1)/logs/$(TOP)_unshaped.lef
python3 scripts/shape_abstract.py --lef $(VIEWS)/$(1)/logs/$(TOP)_unshaped.lef --def $(2)/final.def --kit $(3) \
  --out $(VIEWS)/$(1)/$(TOP).lef
cp $(2)/final.gds $(VIEWS)/$(1)/$(TOP).gds
python3 scripts/pin_order.py --def $(2)/final.def --out $(VIEWS)/$(1)/$(TOP)_pins.csv
{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- $(VIEW_SCRIPTS) mk/views.mk || echo ' with changes to the view scripts')"; \
  echo "database $(2)"; sha256sum $(2)/final.odb $(2)/final.def $(2)/final.gds; \
  echo "kit $(3)"; sha256sum $(3); \
  echo "views"; cd $(VIEWS)/$(1) && sha256sum $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_pins.csv *.lib *.spef \
    $(TOP)_func.sdc $(TOP)_scan.sdc; } > $(VIEWS)/$(1)/MANIFEST.partial
mv $(VIEWS)/$(1)/MANIFEST.partial $(VIEWS)/$(1)/MANIFEST
endef

# The timing models are held to the block's own timing at the same corner and mode, port by port, and the
# constraints handed off are read back on their own and held to the level's clocks in its sign-off limits.
define check_views
rm -rf $(VIEWS)/$(1)/check
mkdir -p $(VIEWS)/$(1)/check
for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
  log=$(VIEWS)/$(1)/check/timing_$${mode}_$$corner.log; \
  BUILD=$(VIEWS)/$(1) DATABASE=$(2) KIT_TCL=$(3) CORNER=$$corner MODE=$$mode \
    TIMING=$(VIEWS)/$(1)/check/timing_$${mode}_$$corner.csv \
    $(PLACE_AND_ROUTE) scripts/check_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
done; done
for mode in $(VIEW_MODES); do \
  log=$(VIEWS)/$(1)/check/constraints_$$mode.log; \
  BUILD=$(VIEWS)/$(1) DATABASE=$(2) KIT_TCL=$(3) CORNER=SS MODE=$$mode CONSTRAINTS=$(VIEWS)/$(1)/$(TOP)_$$mode.sdc \
    $(PLACE_AND_ROUTE) scripts/check_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
  grep -h "^Constraints" $$log; \
done
python3 scripts/check_views.py --views $(VIEWS)/$(1) --def $(2)/final.def --kit $(3) --technology $(KIT_LAYERS) \
  --top $(TOP) --limits signoff/$(or $(4),$(1)).limits.toml --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)
endef

view_inputs = $(1)/final.odb $(1)/final.def $(1)/final.gds $(2) $(VIEW_SCRIPTS)

views: $(VIEWS)/$(BLOCK)/MANIFEST
$(VIEWS)/$(BLOCK)/MANIFEST: $(call view_inputs,$(BUILD),$(KIT_TCL))
	$(call write_views,$(BLOCK),$(BUILD),$(KIT_TCL))

eco-views: $(VIEWS)/$(BLOCK)_eco/MANIFEST
$(VIEWS)/$(BLOCK)_eco/MANIFEST: $(call view_inputs,$(ECO_DB),$(ECO_KIT_TCL))
	$(call write_views,$(BLOCK)_eco,$(ECO_DB),$(ECO_KIT_TCL))

check-views: views
	$(call check_views,$(BLOCK),$(BUILD),$(KIT_TCL))

check-eco-views: eco-views
	$(call check_views,$(BLOCK)_eco,$(ECO_DB),$(ECO_KIT_TCL))

# A metal-only ECO level's views, on the kit revision's views. Its limits are those of the level whose database it
# starts from: the kit-update ECO's for the block, the speed grade's own for the grade.
METAL_DB = build/$(BLOCK)_metal_eco
METAL_LIMITS = $(if $(filter $(FAST),$(BLOCK)),$(FAST),$(TOP)_eco)

metal-views: $(VIEWS)/$(BLOCK)_metal_eco/MANIFEST
$(VIEWS)/$(BLOCK)_metal_eco/MANIFEST: $(call view_inputs,$(METAL_DB),$(KIT_REVISED)/kit.tcl)
	$(call write_views,$(BLOCK)_metal_eco,$(METAL_DB),$(KIT_REVISED)/kit.tcl)

check-metal-views: metal-views
	$(call check_views,$(BLOCK)_metal_eco,$(METAL_DB),$(KIT_REVISED)/kit.tcl,$(METAL_LIMITS))
