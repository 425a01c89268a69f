# ============================================================================
# clock_arrivals.tcl : clock pin arrivals of a stage with its extraction
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source $flow_dir/clock_balance.tcl

set stage  [expr {[info exists ::env(ARRIVALS_STAGE)] ? $::env(ARRIVALS_STAGE) : "eco"}]
set prefix $build_dir/$stage/coadd
set report $build_dir/$stage/clock_arrivals.tsv

load_stage $stage
foreach corner {slow fast} {
  if {![file readable ${prefix}_$corner.spef]} {
    error "clock_arrivals: cannot read ${prefix}_$corner.spef"
  }
}
read_corner_spef $prefix
write_clock_arrivals $report "stage $stage, extracted ${prefix}_slow.spef"
