# ============================================================================
# cts.tcl
# Clock trees, post-tree repair and legal placement of cqw
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_sdc $::env(FUNC_SDC)
source $::env(KIT_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The kit's clock wire estimate is 51 ohm/um. The trunk is routed on M5
# and above, whose 19 ohm/um the tree is sized for.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -tree_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -no_inverters

# ----------------------------------------------------------------------------
# Trees balanced to clk
# ----------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement

# Delays a clock's tree at its root until its registers' mean arrival meets
# that of the core registers at the slow corner.
proc balance_to {clock target} {
    set stages 0
    while {[mean_clock_arrival $clock slow] < $target - $::env(CTS_BALANCE_TOLERANCE)} {
        if {[incr stages] > $::env(CTS_BALANCE_STAGES)} {
            error "cts: $clock still [expr {$target - [mean_clock_arrival $clock slow]}] ps early"
        }
        set root [get_nets -of_objects [get_ports $clock]]
        insert_buffer -net $root -buffer_cell $::env(CTS_BALANCE_BUFFER) -buffer_name ${clock}_balance
        estimate_parasitics -placement
    }
    puts [format "cts: %s mean arrival %.1f ps against %.1f ps after %d stages" \
        $clock [mean_clock_arrival $clock slow] $target $stages]
}

# Paths between ctl_clk and clk are timed as synchronous. In shift mode the
# tester aligns all three clocks at the ports, so sns_clk is balanced too,
# or the sensor crossings' hold paths carry the difference of the trees.
set core_arrival [mean_clock_arrival clk slow]
foreach clock $::env(CTS_BALANCE_CLOCKS) {
    balance_to $clock $core_arrival
}

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

report_stage 6_cts_tree

repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
