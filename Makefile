# The design's top module, and the level built from it: the block as released, or its speed grade
# (BLOCK=hoopoe_ptw_fast), whose settings stand in mk/fast.mk.
TOP := hoopoe_ptw
BLOCK ?= $(TOP)
BUILD := build/$(BLOCK)
KIT := build/kit
# the walk-table depth follows the top's default unless given
WALK_DEPTH ?= $(shell sed -n 's/.*parameter int WALK_DEPTH = \([0-9]*\).*/\1/p' rtl/hoopoe_ptw.sv)

include tools/tools.mk
include mk/fast.mk
-include $(KIT)/kit.mk

comma := ,
RTL_FILES := rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# synthesis and the equivalence reference read one copy of the RTL, taken when synthesis starts
SYNTH_RTL = $(addprefix $(BUILD)/synth/,$(RTL_FILES))
# the ECO scripts run on the databases that they start from and never rebuild them
FLOW_FILES := $(filter-out %/eco.tcl flow/lib/eco_%.tcl flow/lib/metal_eco.tcl,$(sort $(wildcard flow/lib/*.tcl flow/$(TOP)/*.tcl flow/$(BLOCK)/*.tcl)))
SDC := constraints/$(TOP)_func.sdc

export BLOCK BUILD THREADS WALK_DEPTH
export KIT_TCL := $(KIT)/kit.tcl

.PHONY: all kit synth floorplan place cts route final gds image picture check-floorplan clock-report \
  capacitance-margin equiv early signoff own-checks model clean
all: gds image

kit: $(KIT)/kit.tcl
build/kit/kit.tcl build/kit/kit.mk &: scripts/prepare_kit.py
	python3 scripts/prepare_kit.py --out build/kit

synth: $(BUILD)/synth/$(TOP).v
# synthesis reads the level's settings (flavours, clock period), so it follows them
SYNTH_SETTINGS := $(sort flow/$(TOP)/setup.tcl flow/$(BLOCK)/setup.tcl)
$(BUILD)/synth/$(TOP).v: $(RTL_FILES) $(SDC) tools/synthesis.tcl $(SYNTH_SETTINGS) $(KIT)/kit.tcl
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth/rtl
	cp $(RTL_FILES) $(BUILD)/synth/rtl/
	SYNTH_OUT=$(BUILD)/synth RTL_FILES="$(SYNTH_RTL)" SDC=$(SDC) $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth/$(TOP).v $(SDC) $(FLOW_FILES)
	NETLIST=$< $(PLACE_AND_ROUTE) flow/lib/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/floorplan.log; exit 1)

place: $(BUILD)/placed.odb
$(BUILD)/placed.odb: $(BUILD)/floorplan.odb $(FLOW_FILES)
	$(PLACE_AND_ROUTE) flow/lib/place.tcl > $(BUILD)/place.log 2>&1 \
	  || (tail -20 $(BUILD)/place.log; exit 1)
	grep -h "^Placed:" $(BUILD)/place.log

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/placed.odb $(FLOW_FILES)
	$(PLACE_AND_ROUTE) flow/lib/cts.tcl > $(BUILD)/cts.log 2>&1 \
	  || (tail -20 $(BUILD)/cts.log; exit 1)
	grep -h "^Cts:" $(BUILD)/cts.log

route: $(BUILD)/routed.odb
$(BUILD)/routed.odb: $(BUILD)/cts.odb $(FLOW_FILES)
	$(PLACE_AND_ROUTE) flow/lib/route.tcl > $(BUILD)/route.log 2>&1 \
	  || (tail -20 $(BUILD)/route.log; exit 1)
	grep -h "^Grt:" $(BUILD)/route.log

final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/routed.odb $(FLOW_FILES)
	$(PLACE_AND_ROUTE) flow/lib/final.tcl > $(BUILD)/final.log 2>&1 \
	  || (tail -20 $(BUILD)/final.log; exit 1)
	grep -h "^Final" $(BUILD)/final.log

# the cells' layouts are merged by KLayout; the kit's fake macros have none and stay empty
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $(BUILD)/final.def --technology $(KIT_LAYERS) --lef $(KIT_LEFS) \
	  --gds $(KIT_GDS) --out $@ > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)
	tail -1 $(BUILD)/gds.log

image: $(BUILD)/placed.png
# the picture leaves out the supply wires, which would hide the cells
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/lib/image.tcl
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(BUILD)/placed.def > $(BUILD)/picture.def
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/picture.def IMAGE=$@ openroad -no_splash -exit flow/lib/image.tcl \
	  > $(BUILD)/image.log 2>&1

# The README's picture of the final layout shows the macros, the placed logic and the M8 straps of the upper
# grid. Signal wires, the supply pins, the layers below M8, M9 and the fill, decap and tap cells are left out,
# since each of them would cover the floorplan. Cells are drawn only at 0.25 um a pixel or finer.
PICTURE := doc/$(if $(filter $(FAST),$(BLOCK)),layout_fast,layout).png
picture: $(PICTURE)
$(PICTURE): $(BUILD)/final.odb flow/lib/image.tcl
	awk '/^NETS /{skip=1} /^END NETS/{skip=0; next} !skip' $(BUILD)/final.def \
	  | awk '/^PINS /{pins=1} /^END PINS/{pins=0} pins && /^    - (VDD|VSS) /{skip=1} skip && /;$$/{skip=0; next} !skip' \
	  | awk '/^COMPONENTS/{c=1} /^END COMPONENTS/{c=0} c && /^    - [^ ]* (FILLER|DECAP|TAPCELL)/{skip=1} skip && /;$$/{skip=0; next} !skip' \
	  > $(BUILD)/final_picture.def
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final_picture.def IMAGE=$@ RESOLUTION=0.25 \
	  HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
	  openroad -no_splash -exit flow/lib/image.tcl > $(BUILD)/picture.log 2>&1

# insertion delay and skew of both clocks at every corner, and the repairs that the kit revision's capacitance needs
clock-report: $(BUILD)/final.odb
	for corner in SS TT FF; do \
	  CORNER=$$corner $(PLACE_AND_ROUTE) scripts/clock_report.tcl > $(BUILD)/clock_$$corner.log 2>&1; status=$$?; \
	  sed -n '/^clock /,$$p' $(BUILD)/clock_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done

capacitance-margin: $(BUILD)/final.odb
	$(PLACE_AND_ROUTE) scripts/capacitance_margin.tcl > $(BUILD)/capacitance.log 2>&1; status=$$?; \
	  grep -E "^(Capacitance|SS|FF|Repairs|After|CAPACITANCE)" $(BUILD)/capacitance.log; exit $$status

# The checker refuses inputs behind a symbolic link or in its working folder, so it runs in the build folder's
# real path with its inputs one folder below. The placed netlist loses its scan outputs, as the reference does.
EQUIV := $(BUILD)/equiv
equiv: $(EQUIV)/report.json
$(EQUIV)/report.json: $(BUILD)/placed.odb $(EQUIVALENCE_JOB)
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	$(REFERENCE) $(addprefix --lib ,$(KIT_SLOW_LIBS)) -o $(EQUIV)/in/ref.v $(SYNTH_RTL) > $(EQUIV)/reference.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $(BUILD)/placed.v > $(EQUIV)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV)/in/stages
	sed 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(KIT_SLOW_LIBS))|' $(EQUIVALENCE_JOB) > $(EQUIV)/job.yaml
	cd $$(realpath $(EQUIV)) && $(CHECK_EQUIVALENCE) job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	tail -3 $(EQUIV)/run.log

# A level in the block's slot is also held to the block's placed macros, and a level on the kit revision's views
# to no banned cell at all.
FLOORPLAN_OPTIONS = $(if $(filter-out $(TOP),$(BLOCK)),--slot-layout build/$(TOP)/placed.def) \
  $(if $(filter $(KIT_REVISED),$(KIT)),--revised-kit)
check-floorplan: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --floorplan $(BUILD)/floorplan.def \
	  --settings flow/$(BLOCK)/setup.tcl --kit $(KIT_TCL) --revision flow/$(TOP)/revision.tcl $(FLOORPLAN_OPTIONS)

early: $(BUILD)/placed.odb
	$(PIN) signoff run signoff/$(BLOCK).toml --early $(BUILD)/placed.def

# The whole sign-off of the five levels from a clean build: the block to GDS, the kit-update ECO on its routed
# database and the speed grade to GDS; then the sign-offs, the metal-only ECO of each grade on its start database
# and the project's own checks as jobs on the machine's cores. The block and the speed grade start side by side
# with the metal-only ECOs' build beside them, and the two metal-only ECOs' sign-offs, the own checks and the
# kit-update ECO take cores as these end, so that no more than three sign-offs run side by side: three on four
# cores each queued their DRC windows for hours in run 31. build/signoff/jobs.txt gives each job's wall time and
# peak memory. Every check runs, and any failure fails the target: a metal-only ECO that cannot be built leaves
# its sign-off without a layout, which then fails. The levels are held to the figures that runs/signoff.csv
# records for them; a first run of a level records its own (METAL_SIGNOFF_FLAGS=--record), to be committed with
# the run's record. A release runs every level with --release, which lets no open item stand.
SIGNOFF_FLAGS ?=
FAST_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
METAL_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_CPUS ?= 0-14
LEVEL_CORES ?= 5
CHECK_CORES ?= 3
signoff_job = --job "$(1) $(LEVEL_CORES) $(3) sh -c 'signoff run signoff/$(1).toml -j {cores} $(2) > build/signoff/$(1).log 2>&1'"
SIGNOFF_LEVELS := $(TOP) $(FAST) $(TOP)_eco $(TOP)_metal_eco $(FAST)_metal_eco
signoff:
	$(MAKE) clean
	$(MAKE) gds eco
	$(MAKE) BLOCK=$(FAST) gds
	mkdir -p build/signoff
	status=0; \
	python3 scripts/run_jobs.py --cpus $(SIGNOFF_CPUS) --table build/signoff/jobs.txt \
	  $(call signoff_job,$(TOP),$(SIGNOFF_FLAGS)) \
	  $(call signoff_job,$(FAST),$(FAST_SIGNOFF_FLAGS)) \
	  --job "metal-eco-build $(LEVEL_CORES) sh -c '$(MAKE) metal-eco metal-eco-fast CPUS={cpus} \
	    > build/signoff/metal_eco_build.log 2>&1'" \
	  $(call signoff_job,$(TOP)_metal_eco,$(METAL_SIGNOFF_FLAGS),after=metal-eco-build) \
	  --job "own-checks $(CHECK_CORES) after=metal-eco-build sh -c '$(MAKE) own-checks CPUS={cpus} THREADS={cores} \
	    SIM_CHECK_THREADS={cores} > build/signoff/own_checks.log 2>&1'" \
	  $(call signoff_job,$(FAST)_metal_eco,$(METAL_SIGNOFF_FLAGS),after=metal-eco-build) \
	  $(call signoff_job,$(TOP)_eco,$(SIGNOFF_FLAGS)) \
	  || status=1; \
	tail -20 build/signoff/metal_eco_build.log; \
	grep -v "^ *note:" $(addprefix build/signoff/,$(addsuffix .log,$(SIGNOFF_LEVELS))); \
	grep "^OWN " build/signoff/own_checks.log; \
	exit $$status

# The project's own checks of the five levels: floorplan, spare and scan targets, clock report, the margin at the
# revised capacitance, the four-state reset check and the scan shift on each final netlist, the kit revision and
# the kit-update ECO's change count, the hand-off views of each level against its database, and the power of the
# block and the speed grade side by side. Each prints an OWN line with its verdict. The metal-only ECOs' own
# count of changed cells is part of their build, which fails on any.
OWN_CHECKS := check-floorplan clock-report capacitance-margin xcheck-netlist scan-sim check-views \
  check-kit-revision eco-count ECO:xcheck-netlist ECO:scan-sim ECO:check-eco-views \
  $(FAST):check-floorplan $(FAST):clock-report $(FAST):xcheck-netlist $(FAST):scan-sim $(FAST):check-views \
  METAL:xcheck-netlist METAL:scan-sim METAL:check-metal-views \
  FAST_METAL:xcheck-netlist FAST_METAL:scan-sim FAST_METAL:check-metal-views power-compare
own-checks:
	status=0; \
	for item in $(OWN_CHECKS); do \
	  case $$item in \
	    ECO:*) check=$${item#ECO:}; level=$(TOP); netlist=$(ECO_BUILD)/final.v;; \
	    METAL:*) check=$${item#METAL:}; level=$(TOP); netlist=build/$(TOP)_metal_eco/final.v;; \
	    FAST_METAL:*) check=$${item#FAST_METAL:}; level=$(FAST); netlist=build/$(FAST)_metal_eco/final.v;; \
	    $(FAST):*) check=$${item#*:}; level=$(FAST); netlist=build/$(FAST)/final.v;; \
	    *) check=$$item; level=$(TOP); netlist=$(BUILD)/final.v;; \
	  esac; \
	  if $(MAKE) BLOCK=$$level $$check NETLIST=$$netlist; then \
	    echo "OWN PASS $$item"; \
	  else \
	    echo "OWN FAIL $$item"; status=1; \
	  fi; \
	done; \
	exit $$status

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD) $(ECO_BUILD) build/$(FAST) build/$(TOP)_metal_eco build/$(FAST)_metal_eco build/metal_eco $(VIEWS) build/power

# verification and continuous integration
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test lint prove-mutants function ci
test:
	python3 -m pytest -q tests

# lint of the RTL and of the metal-only ECO's patched copy, with the kit macros' and clock gate's models from the
# testbench's file list
LINT_MODELS := $(filter models/%,$(shell cat tb/bench.f))
lint: metal-source
	$(LINT) $(RTL_FILES) > build/lint.log 2>&1; status=$$?; cat build/lint.log; exit $$status
	$(LINT) $(METAL_RTL) > build/metal_lint.log 2>&1; status=$$?; cat build/metal_lint.log; exit $$status

# Mutants of the sign-off's draw that no test can catch are proved equivalent to the RTL, beside a control mutant
# of the same line that must be found to differ (tests/mutants/survivors.csv).
prove-mutants: build/kit/kit.mk
	python3 scripts/prove_mutants.py --list tests/mutants/survivors.csv --design design.json --out build/mutants \
	  --reference '$(MUTANT_REFERENCE)' --synthesis '$(MUTANT_SYNTHESIS)' --equivalence '$(MUTANT_EQUIVALENCE)' \
	  --synthesis-job $(MUTANT_SYNTHESIS_JOB) --job $(MUTANT_JOB) --libs $(KIT_SLOW_LIBS)

function:
	$(PIN) signoff run signoff/$(BLOCK).toml --only $(FUNCTION_CHECKS) --out build/signoff/function -j $(SIGNOFF_JOBS)

ci:
	sh scripts/ci.sh

# own simulations: the four-state reset check on RTL and on a netlist, and the scan shift through every chain
NETLIST ?= $(BUILD)/placed.v
CHECKS := build/extras
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
XCHECK_RTL ?= $(filter-out tb/%,$(shell cat tb/bench.f))
MACRO_MODELS := $(filter models/fake%,$(shell cat tb/bench.f))
# the spare flops are on no chain
SCAN_FLOPS = $(shell grep -E '^ *SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' $(NETLIST) | grep -vc ' spare_')

include tools/sim.mk

# a run passes only with exit status 0 and its own PASS line
verdict = status=$$?; grep -v -e warning -e '^$$' $(1) | tail -n 12; [ $$status -eq 0 ] && grep -qx '$(2)' $(1)

.PHONY: xcheck xcheck-netlist scan-sim
$(CELL_MODELS): scripts/prepare_cell_models.py
	python3 scripts/prepare_cell_models.py --out $@

xcheck: $(XCHECK_RTL) tests/xcheck/hoopoe_ptw_xcheck_tb.sv
	mkdir -p $(CHECKS)/xcheck
	$(PIN) $(call SIM_CHECK,hoopoe_ptw_xcheck_tb,$^,$(CHECKS)/xcheck/rtl.cache) > $(CHECKS)/xcheck/rtl.log 2>&1; \
	  $(call verdict,$(CHECKS)/xcheck/rtl.log,XCHECK PASS)

xcheck-netlist: $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/xcheck/hoopoe_ptw_xcheck_tb.sv
	mkdir -p $(CHECKS)/xcheck
	$(PIN) $(call SIM_CHECK_NETLIST,hoopoe_ptw_xcheck_tb,$^,$(CHECKS)/xcheck/netlist.cache) > $(CHECKS)/xcheck/netlist.log 2>&1; \
	  $(call verdict,$(CHECKS)/xcheck/netlist.log,XCHECK PASS)

scan-sim: $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/scan/hoopoe_ptw_scan_tb.sv
	mkdir -p $(CHECKS)/scan
	$(PIN) $(call SIM_CHECK_NETLIST,hoopoe_ptw_scan_tb,$^ +scan_flops=$(SCAN_FLOPS),$(CHECKS)/scan/cache) > $(CHECKS)/scan/scan.log 2>&1; \
	  $(call verdict,$(CHECKS)/scan/scan.log,SCAN PASS)

# kit-update ECO and hand-off views
include mk/eco.mk mk/views.mk
include mk/power.mk
include mk/metal_source.mk mk/metal_eco.mk mk/metal_route.mk
