# ============================================================================
# synth.tcl : gatesyn synthesis of coadd at the slow corner
# ============================================================================

# ---------------------------------------------------------------- arguments
# gatesyn tools/synth.tcl OUT_DIR LANES THREADS RTL_FILES..
if {[llength $argv] < 4} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR LANES THREADS RTL_FILES.."
}
lassign $argv out_dir lanes threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# ---------------------------------------------------------------- libraries
# The standard cells come first, since the first library sets the units;
# the SRAM views follow.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner   slow_1p08V_125C
set memories {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}

# Wires come from the technology LEF, so no wire-load model is used.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ---------------------------------------------------------------- cells
# Flip-flops are limited to those with a scan twin of the same drive, and the
# scan, latch, delay and three-state cells are left to the layout flow.
# sg13g2_slgcp_1 is not barred, because the clock_gate wrapper instantiates it.
set_dont_use {
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------- registers
# Registers keep their names and stored polarity, and constant or equal ones
# stay, so that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- hierarchy
# Each unit (coadd_*, lane_* and lag_* modules) keeps its border, so that
# every cell of the flat netlist carries its unit's path in its name. The
# wrappers are flattened into their units.
set_keep_hierarchy {coadd_* lane_* lag_*}

# ---------------------------------------------------------------- design
set_thread_count $threads
set_reset_inputs {rst_n aresetn}
read_rtl -top coadd -parameter LANES=$lanes {*}$rtl_files

# Functional constraints; the helper they source lies outside the project.
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Instantiated clock gates stay, also where the enable is constant. The
# clock_gate wrapper names its cell u_cell.
set clock_gates [get_cells -hierarchical -quiet *.u_cell]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# ---------------------------------------------------------------- build
# Paths between registers are built 5% longer than sign-off times them, as
# margin for what placement and the clock tree add.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.tsv

# ---------------------------------------------------------------- results
write_netlist -flat -paths $out_dir/coadd.v
write_register_record -flat $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

report_results             > $out_dir/results.txt
report_cell_usage          > $out_dir/cells_by_module.txt
report_cell_usage -flat    > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -digits 3 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_self_check          > $out_dir/self_check.txt
