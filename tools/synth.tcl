# ============================================================================
# synth.tcl
# gatesyn synthesis of cqw_top
# ============================================================================

# Run as: gatesyn tools/synth.tcl, with the variables of tools/tools.mk in
# the environment.

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return [string trim $::env($name)]
}

set top          [setting SYNTH_TOP]
set sources      [setting SYNTH_SOURCES]
set sdc          [setting SYNTH_SDC]
set cell_libs    [setting SYNTH_CELL_LIBS]
set macro_libs   [setting SYNTH_MACRO_LIBS]
set netlist      [setting SYNTH_NETLIST]
set reports      [setting SYNTH_REPORTS]
set stages       [setting SYNTH_STAGES]
set sdc_dirs     [setting SYNTH_SDC_DIRS]

file mkdir $reports
set_thread_count [setting THREADS]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is read first, so it sets the units and is the flavour that flops and
# buffers default to. SLVT follows for late paths only, and the macros'
# Liberty comes last.
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# Small-drive cells crowd the pins of ASAP7 rows.
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flip-flop is a DFFHQNx1, whose scan twin SDFHx1 is swapped in after
# the floorplan. Only the reset synchronizers' first stages keep an
# asynchronous reset cell.
set_dont_use -quiet {DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}
set_dont_use -quiet {DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_SL}

# The leakier SLVT twins count as larger, so they are taken only where the
# clock needs them.
set_layout_estimate -figures {leak_price 0.25}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$sources

# Registers keep the names and values of the RTL, so the sign-off comparison
# with the RTL can pair them, and clock gates stay as instantiated.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_tap_names

foreach dir $sdc_dirs {
    lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort high -provable -stages $stages

report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt
write_register_record -flat $reports/synth_registers.tsv

write_netlist -flat $netlist
