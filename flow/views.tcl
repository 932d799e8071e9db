# ============================================================================
# views.tcl
# Hand-off abstract, constraints, timing models and parasitics
# ============================================================================

# VIEW_STEP is abstract, for the LEF and the SDC, or timing, for one
# corner's Liberty and SPEF. A timing session loads its own corner alone,
# since with several loaded every model takes the slow clock-to-output.

set_thread_count $::env(THREADS)

set corner [expr {$::env(VIEW_STEP) eq "timing" ? $::env(VIEW_CORNER) : "slow"}]
set prefix [dict get {slow SLOW typical TYPICAL fast FAST} $corner]
foreach lib [concat $::env(${prefix}_CELL_LIBS) $::env(${prefix}_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

set views $::env(BUILD_DIR)/views
set name $::env(TOP)
file mkdir $views

# The models are written without the ports' driving cell, which would
# otherwise be counted into every arc and read again at the top.
set source [open $::env(FUNC_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set copy [open $views/${name}_views_input.sdc w]
puts $copy $constraints
close $copy

set ::clock_tree_built 1
read_sdc $views/${name}_views_input.sdc
set_propagated_clock [all_clocks]

if {$::env(VIEW_STEP) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_sdc $views/$name.sdc
} else {
    # A layout with the router's shorts left in it still gets its views,
    # which then carry those shorts as the sign-off's pending list does.
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -allow_connection_faults
    write_spef $views/${name}_$corner.spef
    read_spef $views/${name}_$corner.spef
    write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
}
