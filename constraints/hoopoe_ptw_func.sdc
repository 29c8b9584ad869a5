source /opt/signoff/sdc.tcl

# clocks
# core_clk runs at 850 MHz, or at the period in ps that a speed grade sets in core_clk_period_ps before this
# file is read
if {![info exists ::core_clk_period_ps]} {
  set ::core_clk_period_ps 1176.47
}
create_clock -name core_clk -period $::core_clk_period_ps [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they take twice the derate of the cells
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# Budgets count from the mean clock arrival at the registers. An input that no cell reads (descriptor bits
# that the walk ignores) has no register behind it, and a reference pin would make it an endpoint of its
# own, so it keeps the plain clock.
proc set_port_budget {clock max ports} {
  set timed {}
  set unread {}
  foreach port $ports {
    if {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet [get_property $port full_name]]]]} {
      lappend unread $port
    } else {
      lappend timed $port
    }
  }
  foreach {group outside} [list $timed [at_mean_arrival $clock] $unread [list -clock $clock]] {
    if {![llength $group]} {
      continue
    }
    if {[get_property [lindex $group 0] direction] eq "input"} {
      set_input_delay {*}$outside -max $max $group
      set_input_delay {*}$outside -min 0 $group
    } else {
      set_output_delay {*}$outside -max $max $group
      set_output_delay {*}$outside -min 0 $group
    }
  }
}

# core_clk: TLB request and response channels
set_port_budget core_clk 590 [get_ports {tlb_req_valid tlb_req_flit[*] tlb_rsp0_credit tlb_rsp1_credit}]
set_port_budget core_clk 530 [get_ports {tlb_req_credit tlb_rsp0_valid tlb_rsp0_flit[*] tlb_rsp1_valid tlb_rsp1_flit[*]}]

# core_clk: AXI read port
set_port_budget core_clk 470 [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set_port_budget core_clk 470 [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_rready}]

# cfg_clk: register port
set_port_budget cfg_clk 4500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_port_budget cfg_clk 4500 [get_ports {reg_ack reg_rdata[*]}]

# resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer, so only their spread
# over the synchronizer's clear pins is bounded, to one period of the domain's clock.
set_max_delay $::core_clk_period_ps -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# scan ports
# Functional mode holds the chain inputs low, so no shift data enters the flops, and bounds the chain
# outputs like any asynchronous port. The scan mode's constraints give them their budget.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# crossings between core_clk and cfg_clk
# Commands, enables and counter snapshots cross with their data held stable behind a synchronized handshake, and
# status bits cross through two-flop synchronizers. Each crossing is bounded to one core_clk period, which keeps
# the bits of a word within the synchronizer's one-cycle window, and has no hold check between the two clocks.
set_max_delay $::core_clk_period_ps -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $::core_clk_period_ps -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
