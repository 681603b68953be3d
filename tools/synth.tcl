# Synthesis with gatesyn

set separator [lsearch -exact $argv --]
lassign [lrange $argv 0 [expr {$separator - 1}]] top out_dir sdc slvt macro_libs blocks
set rtl_files [lrange $argv [expr {$separator + 1}] end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count 4

# Slow-corner libraries, LVT first for the time unit, macros last
set flavours {LVT}
if {$slvt eq "mixed"} {
    lappend flavours SLVT
}
foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        read_liberty [lindex [lsort $found] 0]
    }
}
# The clock gate wrapper instantiates the RVT gate, so the RVT sequential
# library is read too, with every other RVT cell barred below.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]] 0]
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}

# Technology, cells and macros for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {$slvt eq "mixed"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach macro_lib $macro_libs {
    set name [file rootname [file tail $macro_lib]]
    if {[file exists $platform/lef/$name.lef]} {
        read_lef $platform/lef/$name.lef
    }
}

# Bar weak cells, flops without a scan twin, latches and inferred clock gates.
# Plain flops then map to DFFHQN, which the flow swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFL* DFFASRHQN* SDF* DHL* DLL* ICG*}

# Keep registers by name and polarity for the equivalence and RTL checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Arrays are built from flops, whatever their size.
set_memory_limit 1000000

foreach block $blocks {
    read_rtl -blackbox $block
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/synth.v
