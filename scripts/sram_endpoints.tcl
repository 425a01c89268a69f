# ============================================================================
# sram_endpoints.tcl : worst read and input slack of each SRAM
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set database [setting SRAMS_DB     build/coadd/eco/coadd.odb]
set spef     [setting SRAMS_SPEF   build/coadd/signoff/parasitics/slow_1p08V_125C.spef]
set corner   [setting SRAMS_CORNER slow]
set report   [setting SRAMS_REPORT build/coadd/eco/sram_endpoints_$corner.rpt]

foreach file [list $database $spef $root/constraints/func.sdc] {
  if {![file readable $file]} {
    error "sram_endpoints: cannot read $file"
  }
}

# ---------------------------------------------------------------- views
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {$corner eq "slow"} {
  read_liberty $cell_lib_slow
  set sram_corner $sram_corner_slow
} else {
  read_liberty $cell_lib_fast
  set sram_corner $sram_corner_fast
}
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- endpoints
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return [list "" ""]
  }
  set best [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $best slack]} {
      set best $path
    }
  }
  return [list [get_property $best slack] [get_full_name [get_property $best endpoint]]]
}

set out [open $report w]
puts $out "func mode, $corner corner, parasitics $spef"
puts $out [format "%-50s %9s %9s %9s %9s  %s" SRAM "read max" "read min" "input max" "input min" "worst input pin (min)"]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  lassign [worst max -from $cell] read_max
  lassign [worst min -from $cell] read_min
  lassign [worst max -to $inputs] input_max
  lassign [worst min -to $inputs] input_min input_pin
  puts $out [format "%-50s %9s %9s %9s %9s  %s" [$inst getName] $read_max $read_min $input_max $input_min $input_pin]
  incr count
}
close $out
if {$count != 13} {
  error "sram_endpoints: $count SRAMs found, 13 expected"
}
puts [exec cat $report]
