# ============================================================================
# synth.tcl  Yosys synthesis of sbs_top for IHP SG13G2
# ============================================================================
yosys -import

set top        sbs_top
set rtl_files  $::env(SBS_RTL)
set out_dir    $::env(SBS_SYNTH_DIR)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib   $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps  7142
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty -lib -overwrite $cell_lib

# The macros stay black boxes with the ports of their Liberty views
set sram_libs [lsort [glob $sram_dir/lib/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib]]
foreach lib $sram_libs {
    read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Arrays become word registers before the generic script, whose memory pass
# merges the words of a shift line into wide ports and renames their bits
yosys proc
opt_clean
memory -nowiden

# ----------------------------------------------------------------------------
# Generic synthesis, hierarchy kept
# ----------------------------------------------------------------------------
synth -top $top -run :fine

# Fine-grain gates below the regional ones. SCE is tied low here and moved to
# scan_en after flattening, so that every gate opens in shift.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
techmap -map $platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt

setundef -zero

# ABC's area script maps for delay; it beat the speed script on this kit
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D $period_ps

splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Per-unit report
# ----------------------------------------------------------------------------
tee -q -o $out_dir/sbs_top_modules.txt stat -liberty $cell_lib -top $top

# read_slang names each module instance MODULE$sbs_top.PATH
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
set units {}
foreach module $modules {
    if {![regexp {^([^$]+)\$sbs_top\.(u_[^.]+)$} $module -> name unit]} continue
    dict set units $unit module $name
}

proc count {selection} {
    return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

set report [open $out_dir/sbs_top_units.txt w]
puts $report [format "%-16s %-16s %8s %7s %6s %7s" unit module cells flops gates macros]
set total 0
foreach unit [lsort [dict keys $units]] {
    set cells 0
    set flops 0
    set gates 0
    set macros 0
    foreach module $modules {
        if {![regexp "\\\$sbs_top\\.$unit\(\\.|\$\)" $module]} continue
        incr cells  [count [list $module/c:* $module/t:*\$sbs_top.* %d]]
        incr flops  [count [list $module/t:sg13g2_dfrbp* $module/t:sg13g2_sdf* %u]]
        incr gates  [count [list $module/t:sg13g2_slgcp_1]]
        incr macros [count [list $module/t:RM_IHPSG13_*]]
    }
    puts $report [format "%-16s %-16s %8d %7d %6d %7d" $unit [dict get $units $unit module] $cells $flops $gates $macros]
}
close $report

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
flatten
opt_clean -purge

# Inferred gates take scan_en, like the regional ones
yosys cd $top
set inferred [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:u_cg_* %d]
foreach gate [split [string trim $inferred] "\n"] {
    connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd ..

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -q -o $out_dir/sbs_top_check.txt check -assert -mapped
tee -q -o $out_dir/sbs_top_stat.txt stat -liberty $cell_lib
# ABC's cells keep private names through flattening; give them short names
# with their unit's prefix, so that regions and reports can find them
write_verilog -norename -noattr -noexpr -nohex -nodec $out_dir/sbs_top_raw.v
exec python3 [file dirname [info script]]/netlist_names.py $out_dir/sbs_top_raw.v $out_dir/sbs_top.v
