# Metal-only functional ECO on each grade's tape-out database: hoopoe_ptw_metal_eco starts from the kit-update
# ECO's final database, hoopoe_ptw_fast_metal_eco from the speed grade's. The patched RTL stands in a copy under
# build/metal_eco/source, made by metal-source from the patches in eco/merge_disable.
METAL_SOURCE := build/metal_eco/source
METAL_RTL_PATCH := eco/merge_disable/rtl.patch
METAL_LEVELS := $(TOP)_metal_eco $(FAST)_metal_eco
METAL_RTL = $(METAL_SOURCE)/rtl/ptw_pkg.sv $(filter-out %/ptw_pkg.sv,$(sort $(wildcard $(METAL_SOURCE)/rtl/*.sv)))

# each level's grade, kit and start database
metal_grade = $(if $(filter $(FAST)_%,$(1)),$(FAST),$(TOP))
metal_kit = $(if $(filter $(FAST)_%,$(1)),$(KIT_REVISED),build/kit)
metal_start = $(if $(filter $(FAST)_%,$(1)),build/$(FAST),build/$(TOP)_eco)

.PHONY: metal-synth metal-patch metal-equiv

# the speed grade's final database, when another level asks for it
ifneq ($(BLOCK),$(FAST))
build/$(FAST)/final.v build/$(FAST)/final.def &:
	$(MAKE) BLOCK=$(FAST) final
endif

metal-synth: $(foreach level,$(METAL_LEVELS),build/$(level)/synth/$(TOP).v)

# The grade's own synthesis rule and settings, on the patched copy. The rule calls make for the grade with the
# level's build folder, where the Makefile's own synthesis rule takes over.
ifeq ($(filter $(addprefix build/,$(METAL_LEVELS)),$(BUILD)),)
define metal_synthesis
build/$(1)/synth/$(TOP).v: $(METAL_RTL_PATCH) $(RTL_FILES) $(SDC) tools/synthesis.tcl \
    $(sort flow/$(TOP)/setup.tcl flow/$(call metal_grade,$(1))/setup.tcl) $(call metal_kit,$(1))/kit.tcl | metal-source
	$$(MAKE) BLOCK=$(call metal_grade,$(1)) BUILD=build/$(1) RTL_FILES="$$(METAL_RTL)" \
	  SYNTH_RTL="$$(addprefix build/$(1)/synth/rtl/,$$(notdir $$(METAL_RTL)))" $$@
endef
$(foreach level,$(METAL_LEVELS),$(eval $(call metal_synthesis,$(level))))
endif

# The patch on each level's start database: spares, their pins and the loads that move, checked by simulation
# against the patched netlist before it is written (build/LEVEL/patch.log gives the whole patch).
metal-patch: $(foreach level,$(METAL_LEVELS),build/$(level)/patch.json)

metal_libs = $$(shell sed -n 's/^KIT_SLOW_LIBS := //p' $(call metal_kit,$(1))/kit.mk)
# A blocked join changes an entry's mark only when that entry allocates on a match, which the default patterns show
# too rarely for the patch's evidence rule, so the patch runs on 65,536. Its own proof of all reached compare
# points gave no answer in 600 s on the block, and the equivalence of the patched layout is proven at sign-off.
# A spare input more than 40 um from its start net's driver, under two cluster pitches, reads the net through a
# spare buffer beside the driver: on the layout of commit 996375e a spare gate 41 um from the join path's driver
# loaded that driver with 11 fF and left the block's metal-only ECO 5.4 ps short at SS.
METAL_PATCH_OPTIONS := --clock core_clk --clock cfg_clk --constant scan_en=0 --ignore-output 'scan_out\[[0-9]+\]' \
  --patterns 65536 --proof-seconds 120 --far-input 40

define metal_patch
build/$(1)/patch.json: build/$(1)/synth/$(TOP).v $(call metal_start,$(1))/final.v $(call metal_start,$(1))/final.def \
    scripts/functional_patch.py scripts/netlist_logic.py
	$$(PIN) python3 scripts/functional_patch.py --start $(call metal_start,$(1))/final.v \
	  --start-def $(call metal_start,$(1))/final.def --patched build/$(1)/synth/$(TOP).v \
	  --liberty $(call metal_libs,$(1)) --lef $$(KIT_LEFS) $(METAL_PATCH_OPTIONS) --mapper '$$(SPARE_MAPPER)' --out $$@ \
	  > build/$(1)/patch.log 2>&1 || (grep -v -E "^(Spare|Move|  )" build/$(1)/patch.log | tail -20; exit 1)
	grep -E "^(Mapped|Patch|Check)" build/$(1)/patch.log

build/$(1)/patched.v: build/$(1)/patch.json scripts/write_patched_netlist.py
	python3 scripts/write_patched_netlist.py --netlist $(call metal_start,$(1))/final.v --patch $$< --out $$@
endef
$(foreach level,$(METAL_LEVELS),$(eval $(call metal_patch,$(level))))

# Equivalence of the patched start netlist with the patched netlist, at gate level on both sides. Both lose the
# scan outputs, and the checker runs in the real path of its folder with its inputs one folder below.
metal-equiv: $(foreach level,$(METAL_LEVELS),build/$(level)/equiv/report.json)

define metal_equivalence
build/$(1)/equiv/report.json: build/$(1)/patched.v build/$(1)/synth/$(TOP).v $(METAL_EQUIVALENCE_JOB)
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	python3 scripts/write_patched_netlist.py --netlist build/$(1)/synth/$(TOP).v --internal scan_out \
	  --out build/$(1)/equiv/in/ref.v
	python3 scripts/write_patched_netlist.py --netlist build/$(1)/patched.v --internal scan_out \
	  --out build/$(1)/equiv/in/net.v
	cp -r build/$(1)/synth/stages build/$(1)/equiv/in/stages
	sed -e 's|@LIBS@|$$(subst $$(eval) ,$$(comma) ,$$(strip $(call metal_libs,$(1))))|' -e 's|@THREADS@|$$(THREADS)|' \
	  $(METAL_EQUIVALENCE_JOB) > build/$(1)/equiv/job.yaml
	cd $$$$(realpath build/$(1)/equiv) && $$(CHECK_EQUIVALENCE) job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	tail -3 build/$(1)/equiv/run.log
endef
$(foreach level,$(METAL_LEVELS),$(eval $(call metal_equivalence,$(level))))
