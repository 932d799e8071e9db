# ============================================================================
# place.tcl
# Scan insertion, placement and repair of cqw
# ============================================================================

source [file dirname [info script]]/load.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# Supply pins that global_connect left without a net
proc count_open_supplies {} {
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    puts "place: supply pins without a net: $open"
}

# The netlist of a stage, without the cells that have no function
proc write_netlist {name} {
    write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L] $::env(BUILD_DIR)/$name.v
}

# PLACE_STEP names the half of the stage: global, from the grid to the
# first placement with stitched chains, or detail, from there to the
# repaired and legal placement.
if {$::env(PLACE_STEP) eq "global"} {

    # ------------------------------------------------------------------------
    # Scan swap and first placement
    # ------------------------------------------------------------------------

    source [file dirname [info script]]/scan_swap.tcl
    global_connect

    global_placement -timing_driven -density $::env(PLACE_DENSITY)

    # ------------------------------------------------------------------------
    # Scan stitching
    # ------------------------------------------------------------------------

    source [file dirname [info script]]/scan_stitch.tcl
    global_connect
    count_open_supplies

    estimate_parasitics -placement
    check_setup -verbose > $reports/4_global_check_setup.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports/4_global_setup.rpt
    report_wns > $reports/4_global_wns.rpt
    report_tns > $reports/4_global_tns.rpt

    save_stage 4_global
    write_netlist 4_global

} else {

    # ------------------------------------------------------------------------
    # Placement again, with the chains and lockup latches
    # ------------------------------------------------------------------------

    global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

    # ------------------------------------------------------------------------
    # Scan enable tree
    # ------------------------------------------------------------------------

    source [file dirname [info script]]/scan_enable.tcl

    # ------------------------------------------------------------------------
    # Repair at the slow corner
    # ------------------------------------------------------------------------

    estimate_parasitics -placement
    buffer_ports
    repair_design
    repair_timing -setup -setup_margin 0
    detailed_placement
    improve_placement
    check_placement -verbose
    global_connect
    count_open_supplies

    # ------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------

    estimate_parasitics -placement
    check_setup -verbose > $reports/5_place_check_setup.rpt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports/5_place_setup.rpt
    report_checks -path_delay min -group_path_count 10 > $reports/5_place_hold.rpt
    report_wns > $reports/5_place_wns.rpt
    report_tns > $reports/5_place_tns.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
    report_design_area > $reports/5_place_area.rpt
    report_cell_usage > $reports/5_place_cells.rpt

    # ------------------------------------------------------------------------
    # Static drop on the placed grid
    # ------------------------------------------------------------------------

    # An estimate at the default activity, fed at the pads' points and with
    # the macros' powers of the plan. The kit gives M8 and M9 no resistance,
    # which stops the analysis, so they take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::env(MACRO_POWER) $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(MACRO_POWER) $master] * 1e-3}]
        }
    }
    foreach net [list $::env(POWER_NET) $::env(GROUND_NET) $::env(SENSOR_POWER_NET)] {
        analyze_power_grid -net $net -vsrc $::env(BUILD_DIR)/power_sources_$net.vsrc \
            -voltage_file $reports/5_place_drop_$net.csv > $reports/5_place_drop_$net.rpt
    }

    save_stage 5_place
    write_netlist 5_place
}
