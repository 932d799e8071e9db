# ============================================================================
# func.sdc
# Functional mode constraints of cqw_top
# ============================================================================

# Times in ps and capacitances in fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 1250 -waveform {0 625} [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ctl_clk
# The chip's divider aligns the rising edges of ctl_clk with those of clk, so
# the clock is created on its own port with the same phase and every path
# between the two domains is timed.
create_clock -name ctl_clk -period 2500 -waveform {0 1250} [get_ports ctl_clk]
set_clock_uncertainty -setup 75 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# sns_clk
create_clock -name sns_clk -period 10000 -waveform {0 5000} [get_ports sns_clk]
set_clock_uncertainty -setup 300 [get_clocks sns_clk]
set_clock_uncertainty -hold 8 [get_clocks sns_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so every reset passes its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, and the sensor's three views
# carry the same arcs, so both take 10% each way. Their checks take the
# pessimistic 10% on both sides too.
set typical_cells [get_lib_cells {*/fakeram* */fakeregfile* */thermal_sensor}]
set_timing_derate -early -cell_delay 0.90 $typical_cells
set_timing_derate -late -cell_delay 1.10 $typical_cells
set_timing_derate -early -cell_check 1.10 $typical_cells
set_timing_derate -late -cell_check 1.10 $typical_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# North interface, host write master on clk
# ----------------------------------------------------------------------------

set north_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]}]
set north_outputs [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awuser[*]
                              m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]

set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 500 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 500 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# ----------------------------------------------------------------------------
# South interface, transport engine on clk
# ----------------------------------------------------------------------------

set south_inputs [get_ports {pay_valid pay_data[*] pay_strb[*] pay_addr[*] pay_slot[*] pay_last
                             cpl_valid cpl_entry[*] cpl_queue[*] cpl_slot[*] cpl_arm crd_ready}]
set south_outputs [get_ports {pay_ready cpl_ready crd_valid crd_slot[*]}]

set_input_delay {*}$core_clock -max 562.5 $south_inputs
set_input_delay {*}$core_clock -min 0 $south_inputs
set_output_delay {*}$core_clock -max 562.5 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

# ----------------------------------------------------------------------------
# West interface, control slave and alarm on ctl_clk
# ----------------------------------------------------------------------------

set west_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set west_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] ot_alarm}]

set control_clock [at_mean_arrival ctl_clk]
set_input_delay {*}$control_clock -max 1375 $west_inputs
set_input_delay {*}$control_clock -min 0 $west_inputs
set_output_delay {*}$control_clock -max 1375 $west_outputs
set_output_delay {*}$control_clock -min 0 $west_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Each chain starts and ends next to its ports on the west edge, so half a
# period covers the wire to its first and from its last flip-flop.
set_input_delay {*}$core_clock -max 625 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset port is asserted asynchronously and released through a two-stage
# synchronizer in its own domain. Only its path to the synchronizer's cleared
# stages is bounded, to one period of that domain, and hold is not checked.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set_input_delay {*}$control_clock 0 [get_ports ctl_rst_n]
# Asynchronous assertion, synchronized release, bounded to one ctl_clk period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]

set_input_delay {*}[at_mean_arrival sns_clk] 0 [get_ports sns_rst_n]
# Asynchronous assertion, synchronized release, bounded to one sns_clk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports sns_rst_n]
set_false_path -hold -from [get_ports sns_rst_n]

# ----------------------------------------------------------------------------
# Sensor crossings
# ----------------------------------------------------------------------------

# Enable passes a two-stage synchronizer into sns_clk, and trim is a held word
# that a synchronized toggle qualifies. The bound of one ctl_clk period keeps
# the word settled well before the toggle is seen two sns_clk edges later.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks ctl_clk] -to [get_clocks sns_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks sns_clk]

# Samples return the same way, held until the control side acknowledges them.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks sns_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks sns_clk] -to [get_clocks ctl_clk]
