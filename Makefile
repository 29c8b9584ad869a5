BLOCK := hoopoe_ptw
BUILD := build/$(BLOCK)
KIT := build/kit
WALK_DEPTH ?= 64

include tools/tools.mk

RTL_FILES := rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_FILES := $(wildcard flow/lib/*.tcl flow/$(BLOCK)/*.tcl)
SDC := constraints/$(BLOCK)_func.sdc

export BLOCK BUILD THREADS WALK_DEPTH
export KIT_TCL := $(KIT)/kit.tcl

.PHONY: all kit synth floorplan place image check-floorplan model clean
all: place image

kit: $(KIT)/kit.tcl
$(KIT)/kit.tcl: scripts/prepare_kit.py
	python3 scripts/prepare_kit.py --out $(KIT)

synth: $(BUILD)/synth/$(BLOCK).v
$(BUILD)/synth/$(BLOCK).v: $(RTL_FILES) $(SDC) tools/synthesis.tcl $(KIT)/kit.tcl
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SYNTH_OUT=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SDC=$(SDC) $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth/$(BLOCK).v $(SDC) $(FLOW_FILES)
	NETLIST=$< $(PLACE_AND_ROUTE) flow/lib/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/floorplan.log; exit 1)

place: $(BUILD)/placed.odb
$(BUILD)/placed.odb: $(BUILD)/floorplan.odb
	$(PLACE_AND_ROUTE) flow/lib/place.tcl > $(BUILD)/place.log 2>&1 \
	  || (tail -20 $(BUILD)/place.log; exit 1)
	grep -h "^Placed:" $(BUILD)/place.log

image: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/placed.def IMAGE=$@ openroad -no_splash -exit flow/lib/image.tcl \
	  > $(BUILD)/image.log 2>&1

check-floorplan: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --floorplan $(BUILD)/floorplan.def \
	  --settings flow/$(BLOCK)/setup.tcl --kit $(KIT_TCL)

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)
