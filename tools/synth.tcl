# ------------------------------------------------------------------
# synth.tcl    Synthesis of kws_chip at the slow corner
# ------------------------------------------------------------------
# Called by make as: gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES...

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---- Libraries ------------------------------------------------------
# Standard cells first (they set the units), pads next, macros last.

set_thread_count $threads

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, not the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ---- Cells ----------------------------------------------------------
# Pads only where instantiated. Scan flops, latches and clock gates are
# placed by the RTL wrappers and the scan stage, never inferred.

set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---- Registers ------------------------------------------------------
# Registers keep their RTL names and polarity so that sign-off can
# pair them with the RTL.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# ---- Design ---------------------------------------------------------

# The die's defines, such as its part number's
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach name $::env(SYNTH_DEFINES) {
        lappend defines -D $name=1
    }
}

read_slang {*}$defines {*}$rtl_files
link_design kws_chip
read_sdc -read_dir /opt/signoff $sdc_file

# ---- Build ----------------------------------------------------------

synthesize -effort high -stages $out_dir/stages
report_results
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_cells.txt
write_verilog $out_dir/kws_chip.v
