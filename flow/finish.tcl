# ============================================================================
# finish.tcl : fill, extraction, final timing and views
# ============================================================================

source [file dirname [file normalize [info script]]]/setup.tcl
load_stage route

# ---------------------------------------------------------------- fill
# Fill cells alone: decap cells next to the rails break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- database
# Written before extraction, which drops the router's patches.
save_stage finish

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $extraction_rules
write_corner_spef $build_dir/finish/$design_name
read_corner_spef $build_dir/finish/$design_name

# ---------------------------------------------------------------- report
report_stage finish
report_clock_latency -corner slow > $build_dir/finish/latency.rpt
report_clock_latency -corner fast >> $build_dir/finish/latency.rpt
