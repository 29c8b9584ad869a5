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
set block(macro_halo) 2.0
set block(tap_distance) 25

# routing layers
set block(signal_layers) M2-M7
set block(clock_layers) M4-M7

# scan chains per clock
set block(chains) {core_clk 7 cfg_clk 1}

# placement
set block(density) 0.62
