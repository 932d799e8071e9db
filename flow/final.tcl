# ============================================================================
# final.tcl
# Final database, DEF and netlist of cqw for sign-off
# ============================================================================

source [file dirname [info script]]/corners.tcl

save_stage 8_final

# Fill, decap and tap cells carry no function and stay out of the netlist.
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD_DIR)/8_final.v

# Cell count and area of the finished layout
report_design_area > $::env(BUILD_DIR)/reports/8_final_area.rpt
report_cell_usage > $::env(BUILD_DIR)/reports/8_final_cells.rpt
