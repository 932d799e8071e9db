# ============================================================================
# hysteresis_route.tcl
# Route of the ECO's nets with every other net held
# ============================================================================

# STAGE_INPUT is the placed ECO's DEF in which every net that the patch
# leaves alone is special wiring, so the router takes it as fixed and
# routes only the patch's nets around it.

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

set reports $::env(BUILD_DIR)/reports
global_route -congestion_report_file $reports/9_eco_held_congestion.rpt -verbose
detailed_route -output_drc $reports/9_eco_held_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_def $::env(BUILD_DIR)/9_eco_held_routed.def
