# ============================================================================
# views.tcl
# Hand-off abstract, constraints, timing models and parasitics
# ============================================================================

# VIEW_STEP names the session: arrivals (clock arrivals of VIEW_MODE at
# VIEW_CORNER), constraints (one mode's SDC), abstract (the raw LEF and the
# supply shapes), timing (one corner's Liberty and SPEF) or compare (flat
# timing of sampled ports).

set_thread_count $::env(THREADS)

set step   $::env(VIEW_STEP)
if {$step ni {arrivals constraints abstract timing compare}} {
    error "views: unknown VIEW_STEP $step"
}
set name   $::env(TOP)
set views  $::env(BUILD_DIR)/views
set work   $::env(BUILD_DIR)/views_work
file mkdir $views $work

proc corner_libs {corner} {
    set prefix [dict get {slow SLOW typical TYPICAL fast FAST} $corner]
    return [concat $::env(${prefix}_CELL_LIBS) $::env(${prefix}_MACRO_LIBS)]
}

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc write_text {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Each clock's mean register arrival is measured in a session of one mode and
# one corner, with the mode's driving cells, as sign-off measures it.
if {$step eq "arrivals"} {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $::env(STAGE_INPUT)

    # The same extraction as the timing models', read back from SPEF
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -allow_connection_faults
    write_spef $work/${name}_${mode}_$corner.spef
    read_spef $work/${name}_${mode}_$corner.spef

    set ::clock_tree_built 1
    read_sdc $::env([string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]

    set arrivals {}
    foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
        dict set arrivals $clock [format %.1f [mean_clock_arrival $clock]]
        puts "views: $mode $clock mean arrival [dict get $arrivals $clock] ps at $corner"
    }
    write_text $work/${name}_${mode}_$corner.arrivals "$arrivals\n"
    file delete $work/${name}_${mode}_$corner.spef
}

# Each port delay that counts from a clock's mean register arrival is
# rewritten as a plain number on that clock. Maximum delays take the slow
# corner's mean and minimum delays the fast one's, where setup and hold are
# signed off.
if {$step eq "constraints"} {
    set mode $::env(VIEW_MODE)
    set mode_sdc $::env([string toupper $mode]_SDC)

    set arrivals {}
    foreach {side corner} {-max slow -min fast} {
        dict for {clock arrival} [read_text $work/${name}_${mode}_$corner.arrivals] {
            dict set arrivals $clock $side $arrival
        }
    }

    set lines [split [read_text $mode_sdc] \n]
    if {[string match "# ====*" [lindex $lines 0]] && [string match "# ====*" [lindex $lines 3]]} {
        set lines [lrange $lines 4 end]
    }

    set rule "# [string repeat = 76]"
    set out [list $rule "# ${name}_$mode.sdc" "# Hand-off constraints of the $mode mode of $name" $rule ""]
    lappend out "# Port delays include each clock's mean register arrival after the tree,"
    lappend out "# taken at SS for the maximum and at FF for the minimum (ps):"
    dict for {clock sides} $arrivals {
        lappend out [format "#   %-8s %7.1f  %7.1f" $clock [dict get $sides -max] [dict get $sides -min]]
    }

    set references {}
    set plain {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}(?:\$(\w+)|\[at_mean_arrival\s+(\w+)\])\s+(.*)$}
    foreach line $lines {
        if {[regexp {^\s*source\s} $line]} {
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            dict set references $variable $clock
            continue
        }
        if {[regexp $plain $line -> indent command variable clock rest]} {
            if {$variable ne ""} {
                set clock [dict get $references $variable]
            }
            if {![regexp {^(?:(-max|-min)\s+)?([-0-9.eE]+)\s+(.*)$} $rest -> side value objects]} {
                error "views: cannot read the delay of: $line"
            }
            set sides [expr {$side eq "" ? {-max -min} : $side}]
            foreach side $sides {
                set arrival [dict get $arrivals $clock $side]
                set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
                lappend out [format "%s%s -clock %s %s %.1f %s" $indent $command $clock $side $delay $objects]
            }
            continue
        }
        if {[regexp {mean_arrival|clock_arrival|::clock_tree_built} $line]} {
            error "views: $mode_sdc line left unresolved: $line"
        }
        lappend out $line
    }
    while {[lindex $out end] eq ""} {
        set out [lrange $out 0 end-1]
    }

    lappend out "" "# [string repeat - 76]" "# Built clock trees" "# [string repeat - 76]" ""
    lappend out "set_propagated_clock \[all_clocks\]"
    write_text $views/${name}_$mode.sdc "[join $out \n]\n"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The raw abstract blocks every layer in use. scripts/abstract_lef.py then
# puts the supply straps in as pins and limits the blockage to the signal
# layers, so the shapes that it needs are listed here.
if {$step eq "abstract"} {
    read_db $::env(STAGE_INPUT)
    write_abstract_lef -bloat_occupied_layers $work/${name}_raw.lef

    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set shapes [open $work/${name}_shapes.txt w]

    foreach net_name [list $::env(POWER_NET) $::env(GROUND_NET) $::env(SENSOR_POWER_NET)] {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $::env(POWER_LAYERS)} continue
                puts $shapes [format "pin %s %s %.3f %.3f %.3f %.3f" $net_name $layer \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }

    # Sensor footprint with its placement halo
    set sensor [[$block findInst $::env(SENSOR_INSTANCE)] getBBox]
    set halo [expr {round($::env(SENSOR_HALO) * $dbu)}]
    puts $shapes [format "keepout %.3f %.3f %.3f %.3f" \
        [expr {([$sensor xMin] - $halo) / double($dbu)}] [expr {([$sensor yMin] - $halo) / double($dbu)}] \
        [expr {([$sensor xMax] + $halo) / double($dbu)}] [expr {([$sensor yMax] + $halo) / double($dbu)}]]
    close $shapes
}

# ----------------------------------------------------------------------------
# Timing model and parasitics of one corner
# ----------------------------------------------------------------------------

# A session loads its own corner alone, since with several loaded every
# model takes the slow clock-to-output. The model is written from the func
# view without the ports' driving cell, which would otherwise be counted into
# every arc and read again at the top. scripts/derate_liberty.py then adds
# the OCV derates to the delay arcs.
proc read_model_constraints {} {
    set text [read_text $::env(BUILD_DIR)/views/$::env(TOP)_func.sdc]
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    set copy $::env(BUILD_DIR)/views_work/$::env(TOP)_model.sdc
    write_text $copy $text
    read_sdc $copy
}

if {$step eq "timing"} {
    set corner $::env(VIEW_CORNER)
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $::env(STAGE_INPUT)

    # A layout with the router's shorts left in it still gets its views,
    # which then carry those shorts as the sign-off's pending list does.
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -allow_connection_faults
    write_spef $views/${name}_$corner.spef
    read_spef $views/${name}_$corner.spef

    read_model_constraints
    write_timing_model -library_name ${name}_$corner $work/${name}_${corner}_raw.lib
}

# ----------------------------------------------------------------------------
# Flat timing of sampled ports at SS
# ----------------------------------------------------------------------------

# Each sampled port gets a zero delay on its own clock, so that a path's
# arrival and required time give the figures that the model's arcs hold:
# setup as data delay plus the register's setup less the capture clock's
# latency, hold likewise, and clock-to-output as the arrival at the port.
if {$step eq "compare"} {
    foreach lib [corner_libs slow] {
        read_liberty $lib
    }
    read_db $::env(STAGE_INPUT)
    read_spef $views/${name}_slow.spef
    read_model_constraints

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set per_group $::env(COMPARE_PORTS)
    set skipped {clk ctl_clk sns_clk rst_n ctl_rst_n sns_rst_n scan_en test_mode scan_in* scan_out*}

    # Ports by edge and direction, in order along the edge
    set groups {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set skip 0
        foreach pattern $skipped {
            if {[string match $pattern $port]} { set skip 1 }
        }
        if {$skip} continue
        set box [$bterm getBBox]
        if {[$box yMax] >= [$die yMax]} {
            set edge north
            set along [$box xMin]
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set along [$box xMin]
        } elseif {[$box xMin] <= [$die xMin]} {
            set edge west
            set along [$box yMin]
        } else {
            set edge east
            set along [$box yMin]
        }
        set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        dict lappend groups "$edge $direction" [list $along $port]
    }

    set table [open $work/${name}_flat_slow.tsv w]
    puts $table "edge\tport\tdirection\tclock\tfigure\tflat_ps"
    foreach key [lsort [dict keys $groups]] {
        lassign $key edge direction
        set ports [lmap item [lsort -integer -index 0 [dict get $groups $key]] { lindex $item 1 }]
        set count [llength $ports]
        set picks [expr {min($per_group, $count)}]
        for {set index 0} {$index < $picks} {incr index} {
            set port [lindex $ports [expr {$index * $count / $picks}]]
            set object [get_ports $port]
            set clock [expr {$edge eq "west" ? "ctl_clk" : "clk"}]

            if {$direction eq "input"} {
                set_input_delay 0 -clock $clock $object
                set late [lindex [find_timing_paths -from $object -path_delay max -path_group $clock] 0]
                set early [lindex [find_timing_paths -from $object -path_delay min -path_group $clock] 0]
                if {$late eq "" || $early eq ""} {
                    error "views: $port has no timed path to $clock registers"
                }
                set setup [expr {[$late data_arrival_time] + [$late margin] - [$late target_clk_delay]}]
                set hold [expr {[$early target_clk_delay] + [$early margin] - [$early data_arrival_time]}]
                puts $table [format "%s\t%s\tinput\t%s\tsetup\t%.2f" $edge $port $clock [sta::time_sta_ui $setup]]
                puts $table [format "%s\t%s\tinput\t%s\thold\t%.2f" $edge $port $clock [sta::time_sta_ui $hold]]
            } else {
                set_output_delay 0 -clock $clock $object
                set late [lindex [find_timing_paths -to $object -path_delay max -path_group $clock] 0]
                set early [lindex [find_timing_paths -to $object -path_delay min -path_group $clock] 0]
                if {$late eq "" || $early eq ""} {
                    error "views: $port has no timed path from $clock registers"
                }
                puts $table [format "%s\t%s\toutput\t%s\tclock_to_output_max\t%.2f" $edge $port $clock \
                    [sta::time_sta_ui [$late data_arrival_time]]]
                puts $table [format "%s\t%s\toutput\t%s\tclock_to_output_min\t%.2f" $edge $port $clock \
                    [sta::time_sta_ui [$early data_arrival_time]]]
            }
        }
    }
    close $table
}
