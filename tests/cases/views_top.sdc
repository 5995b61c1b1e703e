# lfu in a top of its own, functional mode, in ps and fF
# The port budgets count from the clock arrival at the block's register
# nearest the mean, as the block's own SDC counts them. The check sets the
# early and late arrival there (core_clk_early, core_clk_late, reg_clk_early,
# reg_clk_late) from the view's report of the corner before it reads this file.

# clocks
# The block's clock pins take the top's clocks with no tree in between,
# and the block's model carries its own insertion delay in every arc. The
# clocks are propagated, because OpenSTA takes a model's insertion delay
# off every check at the block when the clock is ideal.
set core_period 943
create_clock -name core_clk -period $core_period [get_ports core_clk]
set reg_period 10000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_propagated_clock [get_clocks {core_clk reg_clk}]

# Virtual clocks at the block's reference registers. Setup launches an
# input late and captures an output early there, and hold the other way.
create_clock -name core_clk_block -period $core_period
set_clock_latency -min $::core_clk_early [get_clocks core_clk_block]
set_clock_latency -max $::core_clk_late [get_clocks core_clk_block]
create_clock -name reg_clk_block -period $reg_period
set_clock_latency -min $::reg_clk_early [get_clocks reg_clk_block]
set_clock_latency -max $::reg_clk_late [get_clocks reg_clk_block]

set_clock_uncertainty -setup 28.3 [get_clocks {core_clk core_clk_block}]
set_clock_uncertainty -setup 300 [get_clocks {reg_clk reg_clk_block}]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [get_ports fab_*]
set_load 4 [get_ports adp_*]
set_load 10 [get_ports {reg_* sts_* scan_*}]

# fabric channels, 470 ps outside the block
set_input_delay -clock core_clk_block -max 470 [get_ports {fab_in_valid* fab_in_data* fab_out_credit*}]
set_input_delay -clock core_clk_block -min 0 [get_ports {fab_in_valid* fab_in_data* fab_out_credit*}]
set_output_delay -clock core_clk_block -max 470 [get_ports {fab_in_credit* fab_out_valid* fab_out_data*}]
set_output_delay -clock core_clk_block -min 0 [get_ports {fab_in_credit* fab_out_valid* fab_out_data*}]

# adapter modules, 330 ps outside the block
set_input_delay -clock core_clk_block -max 330 [get_ports {adp_tx_credit* adp_rx_valid* adp_rx_data* adp_ack_valid* adp_ack_seq* adp_link_up*}]
set_input_delay -clock core_clk_block -min 0 [get_ports {adp_tx_credit* adp_rx_valid* adp_rx_data* adp_ack_valid* adp_ack_seq* adp_link_up*}]
set_output_delay -clock core_clk_block -max 330 [get_ports {adp_tx_valid* adp_tx_data* adp_rx_credit*}]
set_output_delay -clock core_clk_block -min 0 [get_ports {adp_tx_valid* adp_tx_data* adp_rx_credit*}]

# scan outputs, 40% of the period outside the block
set_output_delay -clock core_clk_block -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay -clock core_clk_block -min 0 [get_ports scan_out*]
set_input_delay -clock core_clk_block -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay -clock core_clk_block -min 0 [get_ports scan_in*]

# register port and status, 4.0 ns outside the block
set_input_delay -clock reg_clk_block -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay -clock reg_clk_block -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay -clock reg_clk_block -max 4000 [get_ports {reg_ack reg_rdata* sts_irq sts_degraded}]
set_output_delay -clock reg_clk_block -min 0 [get_ports {reg_ack reg_rdata* sts_irq sts_degraded}]

# resets, launched in their own clock's domain as in the block
set_input_delay -clock core_clk_block 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk_block -max 4000 [get_ports reg_rst_n]
set_input_delay -clock reg_clk_block -min 0 [get_ports reg_rst_n]

# core_clk and reg_clk crossing
# The block passes every crossing through a synchronizer or a held word,
# and its own constraints bound them as below, so the top keeps the same
# bounds instead of a clocked check between unrelated periods.
set_max_delay -ignore_clock_latency -from [get_clocks {reg_clk reg_clk_block}] -to [get_clocks {core_clk core_clk_block}] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks {core_clk core_clk_block}] -to [get_clocks {reg_clk reg_clk_block}] $core_period
# Address, write flag and write data are held from the request's cycle and
# sampled in the core a reg_clk period later at the earliest.
set_max_delay -ignore_clock_latency -from [get_ports {reg_write reg_addr* reg_wdata*}] -to [get_clocks core_clk] $reg_period
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks {reg_clk reg_clk_block}] -to [get_clocks {core_clk core_clk_block}]
set_false_path -hold -from [get_clocks {core_clk core_clk_block}] -to [get_clocks {reg_clk reg_clk_block}]
