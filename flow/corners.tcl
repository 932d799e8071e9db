# ============================================================================
# corners.tcl
# Both corners' views and the database of a late stage
# ============================================================================

# The stages from the clock tree on time setup at the slow corner and hold
# at the fast one in one session. STAGE_INPUT names the database of the
# stage before.

set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# Constraints against the built tree. The port delays then count from the
# mean clock arrival at the registers, as sign-off reads them.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    source $::env(KIT_DIR)/setRC.tcl

    # The sensor crossings are held only in the scan shift mode, where the
    # tester aligns all three clocks at the ports. The flow times the
    # functional mode alone, so their hold checks are restored for repair.
    foreach {from to} {ctl_clk sns_clk sns_clk ctl_clk} {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}

# Setup at the slow corner and hold at the fast one
proc report_stage {name} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports/${name}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
        > $reports/${name}_hold.rpt
    set summary [open $reports/${name}_slack.rpt w]
    foreach {corner side} {slow max fast min} {
        set worst [worst_slack -$side -corner $corner]
        set total [total_negative_slack -$side -corner $corner]
        puts $summary [format "%-5s %-4s worst %9.2f tns %11.2f" $corner $side $worst $total]
    }
    close $summary
    puts [exec cat $reports/${name}_slack.rpt]
    report_clock_skew -corner slow > $reports/${name}_skew.rpt
    report_clock_skew -corner fast -hold >> $reports/${name}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
    report_checks -path_delay max -corner slow -from [get_ports rst_n] -to [all_outputs] \
        -group_path_count 6 -endpoint_path_count 1 -format end > $reports/${name}_reset_outputs.rpt
    report_design_area > $reports/${name}_area.rpt
}
