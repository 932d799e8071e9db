# ============================================================================
# command_finish.tcl
# Final database and timing of the release 2.1 metal ECO
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_constraints
set eco_dir $::env(BUILD_DIR)
set reports $eco_dir/reports
file mkdir $reports

set out [open $eco_dir/eco/touched.txt]
set touched_nets [split [string trim [read $out]] "\n"]
close $out

save_stage 9_eco
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $eco_dir/9_eco.v

# ----------------------------------------------------------------------------
# Cells against release 2.0
# ----------------------------------------------------------------------------

set out [open $eco_dir/eco/released_cells.txt]
foreach line [split [string trim [read $out]] "\n"] {
    set before([lindex $line 0]) [lrange $line 1 end]
}
close $out

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        incr added
        continue
    }
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[lrange $before($name) 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
    unset before($name)
}
set removed [array size before]

# ----------------------------------------------------------------------------
# Timing with extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage 9_eco

# Every path through a touched net, setup at the slow corner and hold at
# the fast one
set timing [open $reports/9_eco_touched_timing.txt w]
puts $timing [format "%-40s %12s %12s" net slow_setup fast_hold]
set worst_setup 1e9
set worst_hold 1e9
foreach name $touched_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $timing [format "%-40s %12s %12s" $name removed removed]
        continue
    }
    set setup untimed
    set hold untimed
    set paths [find_timing_paths -through $net -path_delay max -corner slow]
    if {[llength $paths] > 0} {
        set setup [format %.1f [get_property [lindex $paths 0] slack]]
    }
    set paths [find_timing_paths -through $net -path_delay min -corner fast]
    if {[llength $paths] > 0} {
        set hold [format %.1f [get_property [lindex $paths 0] slack]]
    }
    if {[string is double $setup] && $setup < $worst_setup} { set worst_setup $setup }
    if {[string is double $hold] && $hold < $worst_hold} { set worst_hold $hold }
    puts $timing [format "%-40s %12s %12s" $name $setup $hold]
}
close $timing

set summary [open $reports/9_eco_summary.txt w]
puts $summary "cells added         $added"
puts $summary "cells removed       $removed"
puts $summary "cells resized       $resized"
puts $summary "cells moved         $moved"
puts $summary "nets routed         [llength $touched_nets]"
puts $summary "touched setup (ps)  $worst_setup"
puts $summary "touched hold (ps)   $worst_hold"
close $summary
puts [exec cat $reports/9_eco_summary.txt]

if {$added + $removed + $resized + $moved > 0} {
    error "eco: the metal ECO changed cells (added $added, removed $removed, resized $resized, moved $moved)"
}
