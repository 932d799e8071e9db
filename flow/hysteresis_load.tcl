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

# A DEF carries no supply connection rules, so the grid stage's are given
# again for the cells that the finish adds: the sensor's supply pin first,
# then every other VDD and VSS pin.
set block [ord::get_db_block]
set sensor_name $::env(SENSOR_INSTANCE)
foreach mterm [[[$block findInst $sensor_name] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
        add_global_connection -net $::env(SENSOR_POWER_NET) -inst_pattern "^${sensor_name}\$" \
            -pin_pattern "^[$mterm getName]\$" -power
    }
}
add_global_connection -net $::env(POWER_NET) -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(BUILD_DIR)/9_eco_routed.odb
