# ============================================================================
# eco.tcl
# Repair on the routed and extracted layout of cqw
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_constraints
set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------

# The estimates before detailed routing leave a few slew misses and hold
# paths under the margin once the wires are extracted. They are mended here
# by sizing and buffers, with every other cell held in place.
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage 7_eco_before

# Place and master of every cell before the repair
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $locked] cells held, [dict size $changed] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
save_stage 7_eco

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage 7_eco
