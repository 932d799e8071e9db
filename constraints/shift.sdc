# ============================================================================
# shift.sdc
# Scan shift mode constraints of cqw_top
# ============================================================================

# Times in ps and capacitances in fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock ports at 100 MHz with aligned edges, so
# every path between the domains is timed, through the lockup latches where
# a chain changes domain.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name ctl_clk -period 10000 -waveform {0 5000} [get_ports ctl_clk]
create_clock -name sns_clk -period 10000 -waveform {0 5000} [get_ports sns_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ctl_clk sns_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk sns_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is on.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset released while it shifts.
set_case_analysis 1 [get_ports {rst_n ctl_rst_n sns_rst_n}]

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
# Scan ports
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# North and south interfaces on clk
# ----------------------------------------------------------------------------

set core_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid[*] m_axi_bresp[*]
                            pay_valid pay_data[*] pay_strb[*] pay_addr[*] pay_slot[*] pay_last
                            cpl_valid cpl_entry[*] cpl_queue[*] cpl_slot[*] cpl_arm crd_ready}]
set core_outputs [get_ports {m_axi_awvalid m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awuser[*]
                             m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready
                             pay_ready cpl_ready crd_valid crd_slot[*]}]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ----------------------------------------------------------------------------
# West interface on ctl_clk
# ----------------------------------------------------------------------------

set west_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set west_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] ot_alarm}]

set control_clock [at_mean_arrival ctl_clk]
set_input_delay {*}$control_clock -max 4000 $west_inputs
set_input_delay {*}$control_clock -min 0 $west_inputs
set_output_delay {*}$control_clock -max 4000 $west_outputs
set_output_delay {*}$control_clock -min 0 $west_outputs
