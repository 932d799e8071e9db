# ============================================================================
# hysteresis_load.tcl
# Database of the ECO from its routed DEF
# ============================================================================

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_INPUT)
write_db $::env(BUILD_DIR)/9_eco_routed.odb
