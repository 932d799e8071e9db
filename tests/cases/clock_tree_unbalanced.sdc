# ============================================================================
# clock_tree_unbalanced.sdc
# Clocks and port delays of the unbalanced clock-tree case
# ============================================================================

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ctl_clk -period 2500 [get_ports ctl_clk]
create_clock -name sns_clk -period 10000 [get_ports sns_clk]
set_clock_groups -asynchronous -group {clk ctl_clk} -group sns_clk

set_input_delay -clock clk 500 [get_ports data_in_*]
set_output_delay -clock clk 500 [get_ports {data_out spare_out_*}]
set_input_delay -clock ctl_clk 1000 [get_ports ctl_data_*]
set_output_delay -clock ctl_clk 1000 [get_ports ctl_q_*]
set_input_delay -clock sns_clk 4000 [get_ports sns_data]
set_output_delay -clock sns_clk 4000 [get_ports sns_q]
