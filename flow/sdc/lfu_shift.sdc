# lfu scan shift mode, in ps and fF

# clocks
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# test pins
# Shift mode holds scan enable high, so every chain shifts on each clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates' test enables high, so every gated
# register shifts with its chain.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports fab_*]
set_load 4 [get_ports adp_*]
set_load 10 [get_ports {core_clk reg_clk core_rst_n reg_rst_n reg_* sts_* scan_*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The tester drives and strobes every pin at 4 ns of the 10 ns cycle,
# counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set tester_delay [expr {0.4 * $period}]

# core_clk: every port but the register side
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n fab_in_valid fab_in_data fab_out_credit adp_tx_credit adp_rx_valid adp_rx_data adp_ack_valid adp_ack_seq adp_link_up scan_en scan_mode scan_in}]
set core_outputs [get_ports {fab_in_credit fab_out_valid fab_out_data adp_tx_valid adp_tx_data adp_rx_credit scan_out}]
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# reg_clk: register port and status
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata sts_irq sts_degraded}]
set_input_delay {*}$reg_outside -max $tester_delay $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max $tester_delay $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# resets
# core_rst_n only reaches its two-flop synchronizer, which resolves any
# arrival, so the tester's edge is bounded by one period instead of a clocked check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $period
# The synchronizer resolves any arrival time, so core_rst_n has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n only reaches its two-flop synchronizer, which resolves any
# arrival, so the tester's edge is bounded by one period instead of a clocked check.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $period
# The synchronizer resolves any arrival time, so reg_rst_n has no hold check.
set_false_path -hold -from [get_ports reg_rst_n]

# core_clk and reg_clk
# The tester gives both clocks in phase at 100 MHz, so a chain that changes
# clock through a lockup latch is timed for setup and hold like any path
# of one clock.

# Functional crossings
# Every flop loads its scan input in shift, so the functional crossings
# carry nothing there. Paths into a flop's data input from the other clock
# keep the functional mode's bound of one period and no hold check, and the
# scan inputs and lockup latches stay timed as paths of one clock.
proc functional_data_pins { clock } {
  set pins {}
  foreach cell [all_registers -cells -clock $clock] {
    if { [string match SDF* [get_property $cell ref_name]] } {
      lappend pins [get_pins [get_full_name $cell]/D]
    }
  }
  return $pins
}
set core_data_pins [functional_data_pins core_clk]
set reg_data_pins [functional_data_pins reg_clk]
# bounded by one period like the functional crossings
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $core_data_pins $period
# The crossing carries no data in shift, so it has no hold check.
set_false_path -hold -from [get_clocks reg_clk] -to $core_data_pins
# bounded by one period like the functional crossings
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $reg_data_pins $period
# The crossing carries no data in shift, so it has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to $reg_data_pins
