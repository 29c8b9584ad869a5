set block(top) hoopoe_ptw
set block(sdc) constraints/hoopoe_ptw_func.sdc
set block(scan_sdc) constraints/hoopoe_ptw_scan.sdc

# libraries
set block(corner) SS
set block(flavours) {LVT RVT}

# floorplan
set block(utilization) 0.52
set block(aspect) 1.6
set block(notch_width) 0.25
set block(notch_height) [expr {1.0 / 3.0}]
set block(core_margin) 1.08

# The chip's slot: the outline and pins of releases 1.0 and 1.1, which the die-area limit and the chip hold. The
# release rules of release 1.2 add 0.5% of cell area, which would have widened the die by three steps of four
# sites, to 27,042 um2, and the pin placer would have moved 318 of the west and south pins with the netlist.
set block(slot) flow/hoopoe_ptw/slot_release_1_0.def

set block(macro_halo) 2.0
set block(tap_distance) 25

# routing layers
set block(signal_layers) M2-M7
set block(clock_layers) M4-M7

# scan chains per clock
set block(chains) {core_clk 7 cfg_clk 1}

# placement
set block(density) 0.62

# clock tree and routing
# Repairs after the tree see setup and hold at SS and hold at FF. The hold margin before detailed routing
# covers the step from estimated to extracted wires, and the one after it the step to the sign-off's own
# extraction.
set block(repair_corners) {SS FF}
set block(hold_margin) 15
set block(routed_hold_margin) 5

# Setup repair after the tree keeps 40 ps over its estimate. Builds of nearly the same RTL ended 30 to 100 ps
# apart at the end of the flow, where the counters' carry chains of RVT OR3 cells met 41 ps of skew, and repair
# to zero slack left such a class wherever placement put it.
set block(setup_margin) 40
set block(route_adjustment) 0.25
set block(bottom_layer) M2
set block(top_layer) M7

# fill
# Plain fillers alone, of every flavour, since decap cells carry M1 shapes that would need the router again.
set block(fill_cells) {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# spare cells
# A cluster on each point of a grid over the core: grid rows 21.6 um (80 cell rows) apart, and clusters at most
# 27 um apart along each grid row's free spans, each within 2.7 um of its point.
set block(spare_pitch) {27.0 21.6}
set block(spare_reach) 2.7
set block(spare_cells) {flop SDFHx1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
  and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L inv INVx2_ASAP7_75t_L inv INVx2_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L \
  oai22 OAI22x1_ASAP7_75t_L buf BUFx4_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R}
set block(spare_tied_high) {nand2 {A B} and2 {A B} aoi22 {A2 B2} oai22 {A1 B1}}
# The waiter banks' channel keeps its clusters at its ends. In its middle they took the room where the banks'
# write data gets its hold buffers, and the write data lost 21 to 39 ps in the speed grade.
set block(spare_channel_ends) {r1c2 south r2c2 north}
