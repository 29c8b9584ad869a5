# Metal-only ECO of a level: the spare cells that build/LEVEL/patch.json names are connected on the final database
# that the level starts from, their nets and the tie nets they leave are routed again, and no cell is added,
# removed, resized or moved. Each level is built by a make of the level whose settings it takes, which holds the
# rules of its start database: the kit-update ECO's for the block, the speed grade's own for the grade.
METAL_ECO_FILES := flow/lib/metal_eco.tcl flow/lib/eco_common.tcl flow/lib/common.tcl flow/$(TOP)/setup.tcl \
  flow/$(TOP)/revision.tcl

# the revised kit's views, read from its make include, since the block's make includes the frozen kit's
revised_view = $(shell sed -n 's/^$(1) := //p' $(KIT_REVISED)/kit.mk)

.PHONY: metal-eco metal-eco-fast metal-picture
metal-eco:
	$(MAKE) BLOCK=$(TOP) build/$(TOP)_metal_eco/final.gds
metal-eco-fast:
	$(MAKE) BLOCK=$(FAST) build/$(FAST)_metal_eco/final.gds

# $(1) the level, $(2) the level whose settings it takes, $(3) the folder of its start database. The script reads
# the patch with tcllib's json package, which is installed where it is missing.
define metal_route
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: $(3)/final.odb \
    build/$(1)/patch.json $(KIT_REVISED)/kit.tcl $(METAL_ECO_FILES) flow/$(2)/setup.tcl
	echo 'package require json' | tclsh /dev/stdin > /dev/null 2>&1 || apt-get install -y tcllib
	BLOCK=$(2) BUILD=build/$(1) FROZEN=$(3) PATCH=build/$(1)/patch.json KIT_TCL=$(KIT_REVISED)/kit.tcl \
	  ROUTE_OPTIONS="$$(METAL_ROUTE_OPTIONS)" $$(PLACE_AND_ROUTE) flow/lib/metal_eco.tcl > build/$(1)/metal_eco.log 2>&1 \
	  || (tail -20 build/$(1)/metal_eco.log; exit 1)
	grep -h -E "^(Metal eco|Before|After)" build/$(1)/metal_eco.log

build/$(1)/final.gds: build/$(1)/final.odb scripts/stream_gds.py
	$(PIN) python3 scripts/stream_gds.py --def build/$(1)/final.def --technology $$(call revised_view,KIT_LAYERS) \
	  --lef $$(call revised_view,KIT_LEFS) --gds $$(call revised_view,KIT_GDS) --out $$@ > build/$(1)/gds.log 2>&1 \
	  || (tail -20 build/$(1)/gds.log; exit 1)
	tail -1 build/$(1)/gds.log
endef

$(eval $(call metal_route,$(TOP)_metal_eco,$(TOP),build/$(TOP)_eco))
$(eval $(call metal_route,$(FAST)_metal_eco,$(FAST),build/$(FAST)))

# The pictures of the metal-only ECOs: macros, spare clusters, the cells whose pins moved and the wires of every
# net that the patch touched, with the other cells, wires and the supply grid left out.
define metal_picture
$(2): build/$(1)/final.def build/$(1)/patch.json scripts/patch_picture.py flow/lib/image.tcl
	python3 scripts/patch_picture.py --def build/$(1)/final.def --patch build/$(1)/patch.json \
	  --out build/$(1)/picture.def
	QT_QPA_PLATFORM=offscreen KIT_TCL=$(KIT_REVISED)/kit.tcl DEF=build/$(1)/picture.def IMAGE=$$@ \
	  RESOLUTION=0.15 openroad -no_splash -exit flow/lib/image.tcl > build/$(1)/picture.log 2>&1
endef

METAL_PICTURES := doc/metal_eco.png doc/metal_eco_fast.png
metal-picture: $(METAL_PICTURES)
$(eval $(call metal_picture,$(TOP)_metal_eco,doc/metal_eco.png))
$(eval $(call metal_picture,$(FAST)_metal_eco,doc/metal_eco_fast.png))
