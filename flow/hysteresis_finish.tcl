# ============================================================================
# hysteresis_finish.tcl
# Repair, fill and final database of the alarm hysteresis ECO
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_constraints
set eco_dir $::env(BUILD_DIR)
set reports $eco_dir/reports
file mkdir $reports

source $eco_dir/eco/plan.tcl
source $eco_dir/eco/released.tcl

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc touch_net {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::touched [$net getName] $net
    }
}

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

proc route_touched {name} {
    foreach net [dict values $::touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $::touched] nets to route in $name"
    global_route -end_incremental
    detailed_route -output_drc $::reports/${name}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

# ----------------------------------------------------------------------------
# The routed patch
# ----------------------------------------------------------------------------

# The patch's nets were routed around the held wiring. A normal detailed
# route clears what conflicts are left between the two.
detailed_route -output_drc $reports/9_eco_routed_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set touched [dict create]
set out [open $eco_dir/eco/touched.txt]
set patch_nets [split [string trim [read $out]] "\n"]
close $out

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage 9_eco_patched

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Paths through the leaves that gained sinks and through the new logic are
# repaired like any other, with every released cell held in place. The
# router's hold repair also pads every endpoint that meets hold by less
# than its margin (7,234 of them here), which would rebuild the released
# design, so it runs only where a path misses the margin.
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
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

# The patch's nets, and the nets into and out of every sink of a leaf that
# gained sinks, so that any path that starts or ends at those sinks can be
# repaired
set repairable [dict create]
set out [open $eco_dir/eco/routed.txt]
foreach name [split [string trim [read $out]] "\n"] {
    dict set repairable $name 1
}
close $out
foreach leaf $eco_leaves {
    foreach iterm [[$block findNet $leaf] getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach pin [[$iterm getInst] getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ne [$iterm getNet]} {
                dict set repairable [$net getName] 1
            }
        }
    }
}
global_route -start_incremental
hold_released 1
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[worst_slack -min -corner fast] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
hold_released 0
place_unlocked

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && $placed($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
    }
}
if {[dict size $touched] > 0} {
    route_touched 9_eco_repair
} else {
    global_route -end_incremental
}
set repair_nets [dict keys $touched]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Released fill goes back where it stood unless a new, moved or resized cell
# covers part of it; the gaps left are filled anew.
set taken [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lrange $before($name) 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach item $fill {
    lassign $item name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every supply pin must be on its net, the put-back fill's too.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    error "eco: $open supply pins without a net"
}
puts "eco: [llength $fill] fill cells taken out, $restored put back, [llength $dropped] dropped"

save_stage 9_eco
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $eco_dir/9_eco.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage 9_eco
leaf_arrivals $reports/9_eco_arrivals_after.txt

set added 0
set resized 0
set moved 0
set removed 0
set fill_names [dict create]
foreach item $fill {
    dict set fill_names [lindex $item 0] 1
}
foreach name [array names before] {
    if {![dict exists $fill_names $name] && [$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![info exists before($name)]} {
        incr added
        continue
    }
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[lrange $before($name) 1 2] ne [$inst getLocation]} {
        incr moved
    }
}
set summary [open $reports/9_eco_summary.txt w]
puts $summary "cells added        $added"
puts $summary "cells removed      $removed"
puts $summary "cells resized      $resized"
puts $summary "cells moved        $moved"
puts $summary "fill dropped       [llength $dropped]"
puts $summary "fill added         [expr {[llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [$inst getName] : ""}}] {.}]] - $restored}]"
puts $summary "nets routed, patch  [llength $patch_nets]"
puts $summary "nets routed, repair [llength $repair_nets]"
close $summary
puts [exec cat $reports/9_eco_summary.txt]
