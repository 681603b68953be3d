# Timing views, abstract and netlist of a routed level

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl
set_thread_count 4
set views $build/12_views
file mkdir $views

# Read this corner's libraries alone. With several corners in one session
# every view would get the slow corner's clock-to-output.
set code [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_2*.lib*]] 0]
    }
}
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${code}_nldm_2*.lib]] 0]
# A top reads its partitions' views of the same corner, from the folder
# that VIEW_ABSTRACTS names if a revision gives its own
if {[info exists ::env(VIEW_ABSTRACTS)]} {
    set abstract_dir $::env(VIEW_ABSTRACTS)
}
if {[info exists partitions]} {
    set macro_libs [lmap partition $partitions { string cat $abstract_dir/${partition}_$corner.lib }]
}
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}
read_db $build/10_final.odb

# Time the tree as built, from the constraints without set_driving_cell,
# because the model would count the clock port's driver into every arc.
# Leave scan_en free too: held at 0 it makes scan_out a constant, and the
# model would then have no arc to scan_out for the top's shift mode.
set sdc_in [open $constraints]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set model_sdc $views/$level.$corner.sdc
set sdc_out [open $model_sdc w]
foreach line $sdc_lines {
    if {![regexp {^\s*set_driving_cell\s} $line] && ![regexp {^\s*set_case_analysis\s.*scan_en} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $build/final.spef

# Write the timing model of this corner
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "Wrote $views/${level}_$corner.lib"

# Write the abstract and the netlist once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_verilog $views/$level.v
    puts "Wrote $views/$level.lef and $views/$level.v"
}
