# ============================================================================
# hysteresis_eco.tcl
# Alarm hysteresis patched into the released layout and placed
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_constraints
set eco_dir $::env(BUILD_DIR)
set reports $eco_dir/reports
file mkdir $reports

source $eco_dir/eco/plan.tcl

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: $inst_name or $net_name not found"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc touch_net {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::touched [$net getName] $net
    }
}

# Clock arrival at every sink of the leaves that take new registers, setup
# at the slow corner and hold at the fast one
proc leaf_arrivals {file} {
    set out [open $file w]
    puts $out [format "%-44s %-52s %10s %10s" leaf sink slow_max fast_min]
    foreach leaf $::eco_leaves {
        foreach iterm [[$::block findNet $leaf] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins $name]
            puts $out [format "%-44s %-52s %10.1f %10.1f" $leaf $name \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
    close $out
}

# ----------------------------------------------------------------------------
# The released layout
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage 9_eco_released
leaf_arrivals $reports/9_eco_arrivals_before.txt

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Fill is taken out for the edits and put back after them wherever no new
# or changed cell stands on it.
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------------

set touched [dict create]
source $eco_dir/eco/patch.tcl

foreach name $eco_removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Clock leaves and scan chains
# ----------------------------------------------------------------------------

# Each new register joins the ungated leaf chosen by the plan and goes into
# its chain between two registers of ctl_clk, so no lockup latch is needed.
foreach item $eco_plan {
    set register [$block findInst [dict get $item register]]
    set next [$block findInst [dict get $item before]]
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$register findITerm SI] connect $scan_in
    [$next findITerm SI] connect [[$register findITerm QN] getNet]
    [$register findITerm SE] connect [[$next findITerm SE] getNet]
    [$register findITerm CLK] connect [$block findNet [dict get $item leaf]]
    touch_net $scan_in
    touch_net [$block findNet [dict get $item leaf]]
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# A register starts at its planned place, a gate at the mean of the placed
# pins that it connects to. Every released cell is locked, so only new
# cells move in legalization.
set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        lappend new_cells $inst
    }
}
set targets [dict create]
foreach item $eco_plan {
    lassign [dict get $item target] x y
    dict set targets [dict get $item register] [list [um $x] [um $y]]
}
# Gates inside a cone take the mean of their neighbours' targets, in rounds.
proc neighbour_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            set name [$owner getName]
            if {$owner eq $inst} continue
            if {[info exists ::before($name)]} {
                lappend places [$owner getLocation]
            } elseif {[dict exists $::targets $name]} {
                lappend places [dict get $::targets $name]
            }
        }
    }
    return $places
}

set pending [lmap inst $new_cells {expr {[dict exists $targets [$inst getName]] ? [continue] : $inst}}]
while {[llength $pending] > 0} {
    set waiting {}
    foreach inst $pending {
        set places [neighbour_places $inst]
        if {[llength $places] == 0} {
            lappend waiting $inst
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach place $places {
            incr sum_x [lindex $place 0]
            incr sum_y [lindex $place 1]
        }
        dict set targets [$inst getName] [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
    }
    if {[llength $waiting] == [llength $pending]} {
        error "eco: [llength $waiting] new cells connect to nothing placed"
    }
    set pending $waiting
}
foreach inst $new_cells {
    $inst setLocation {*}[dict get $targets [$inst getName]]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
    }
}

proc place_unlocked {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[info exists ::before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex $::before([$inst getName]) 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

place_unlocked
global_connect

# Slew is repaired on estimated wires before the one route of the patch,
# with the margin of the flow's stages before routing. Released cells and
# the nets that the patch leaves alone are held untouched, so the repair
# acts only on the patch's nets and buffers rather than resizes.
proc hold_released {state} {
    foreach inst [$::block getInsts] {
        if {[info exists ::before([$inst getName])]} {
            $inst setDoNotTouch $state
        }
    }
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $::repairable [$net getName]]} {
            $net setDoNotTouch $state
        }
    }
}

set repairable $touched
hold_released 1
repair_design -slew_margin $::env(SLEW_MARGIN)
hold_released 0
place_unlocked
global_connect
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        foreach iterm [$inst getITerms] {
            touch_net [$iterm getNet]
        }
    }
}

set moves [open $reports/9_eco_new_cells.txt w]
puts $moves [format "%-44s %-24s %9s %9s %9s" cell master x_um y_um moved_um]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lassign [dict get $targets [$inst getName]] target_x target_y
    puts $moves [format "%-44s %-24s %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [microns [expr {abs($x - $target_x) + abs($y - $target_y)}]]]
}
close $moves

# ----------------------------------------------------------------------------
# Hand-over to the route
# ----------------------------------------------------------------------------

# The touched nets lose their wires and are routed in a session of their
# own (flow/hysteresis_route.tcl), where every other net is held.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $eco_dir/eco/touched.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out

# The new cells' outlines, over which released wiring is set free
set out [open $eco_dir/eco/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        set box [$inst getBBox]
        puts $out "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
puts "eco: [dict size $touched] nets to route"

# The released cells and fill, for the steps after the route
set out [open $eco_dir/eco/released.tcl w]
puts $out "# Written by flow/hysteresis_eco.tcl: cells and fill of the released layout."
puts $out "array set before [list [array get before]]"
puts $out "set fill [list $fill]"
close $out

save_stage 9_eco_placed
