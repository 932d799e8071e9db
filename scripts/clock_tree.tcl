# ============================================================================
# clock_tree.tcl
# Clock arrival at the registers of each clock
# ============================================================================

# Views and design come from the environment that check_clock_tree.py sets.
# One session times one corner.

set_thread_count $::env(CLOCK_THREADS)

read_lef $::env(CLOCK_TECH_LEF)
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

switch $::env(CLOCK_PARASITICS) {
    spef {
        read_spef $::env(CLOCK_PARASITICS_FILE)
    }
    extract {
        if {!$routed} {
            error "clock_tree: the design has no routed wires to extract"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(CLOCK_PARASITICS_FILE)
        # The timer sees the extracted wires only through a SPEF read back;
        # without it every net is timed with its pins' load alone (run r24).
        write_spef $::env(CLOCK_SPEF)
        read_spef $::env(CLOCK_SPEF)
    }
    estimate {
        # A placed design takes the kit's wire estimate, which serves only
        # for a trial before routing.
        source $::env(CLOCK_PARASITICS_FILE)
        estimate_parasitics -placement
    }
}
puts "CLOCK_PARASITICS $::env(CLOCK_PARASITICS) routed $routed"

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]

set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# One line per register clock pin: clock, late and early arrival in the
# Liberty's time unit, and whether the register is on a port path.
puts "CLOCK_UNIT [sta::unit_scale_suffix time]"
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "CLOCK_PERIOD $name [get_property $clock period]"
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set on_port [dict exists $port_registers $cell]
        puts "CLOCK_PIN $name [get_full_name $pin] [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise] $on_port"
    }
}
puts "CLOCK_DONE"
