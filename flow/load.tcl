# ============================================================================
# load.tcl
# Views, design and constraints for one flow stage
# ============================================================================

# A stage names its starting point in STAGE_INPUT: the synthesized netlist or
# the database of the stage before it.

set_thread_count $::env(THREADS)

set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}

if {[file extension $stage_input] ne ".odb"} {
    read_verilog $stage_input
    link_design $::env(TOP)
}

read_sdc $::env(FUNC_SDC)
source $::env(KIT_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}
