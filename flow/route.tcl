# ============================================================================
# route.tcl
# Global and detailed routing, fill and routed timing of cqw
# ============================================================================

source [file dirname [info script]]/corners.tcl

read_constraints
set reports $::env(BUILD_DIR)/reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

global_route -congestion_report_file $reports/7_global_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 7_global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_global_repaired_congestion.rpt

estimate_parasitics -global_routing
report_stage 7_global_repaired
save_stage 7_global

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ASAP7's technology LEF states no antenna rules, so the check has nothing
# to find and no repair follows. The count is kept to show that it ran.
set antennas [check_antennas -report_file $reports/7_route_antennas.rpt]
puts "route: antenna violations $antennas"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row is filled, so that each n-well reaches a tap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 7_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_stage 7_route
