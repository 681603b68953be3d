# Partition abstract: LEF and one timing view

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corner $::env(ABSTRACT_CORNER)
set source_db $::env(ABSTRACT_SOURCE)
set out_dir $::env(ABSTRACT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl
set_thread_count 4
file mkdir $out_dir

# Read the libraries of this corner alone. Several corners in one session
# would give every view the slow corner's clock-to-output.
set corner_codes {slow SS typical TT fast FF}
set code [dict get $corner_codes $corner]
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_2*.lib*]] 0]
    }
}
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${code}_nldm_2*.lib]] 0]
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}
read_db $source_db

# Drop set_driving_cell from the constraints, because the timing model
# would count the driver of the clock port into every arc.
set sdc_in [open $constraints]
set sdc_text [read $sdc_in]
close $sdc_in
set model_sdc $out_dir/$level.$corner.sdc
set sdc_out [open $model_sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
read_sdc $model_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the view, and the LEF once, from the slow session
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
puts "Wrote $out_dir/${level}_$corner.lib from [file tail $source_db]"
if {$corner ne "slow"} {
    exit
}
set lef_file $out_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Obstruct every routing layer of the partition up to its top layer. Before
# routing, the abstract leaves the signal layers that hold no shapes yet
# (M3 and M4) open, and the top would route across the partition.
set lef_in [open $lef_file]
set lef_text [read $lef_in]
close $lef_in
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "0 0 %g %g" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
set obstructions ""
regexp {\n  OBS\n.*?\n  END\n} $lef_text obstructions
set added {}
for {set number 1} {$number <= [string range $top_layer 1 end]} {incr number} {
    if {[string first "LAYER M$number ;" $obstructions] < 0} {
        append added "    LAYER M$number ;\n     RECT  $outline ;\n"
    }
}
if {$added ne ""} {
    if {[string first "  OBS\n" $lef_text] >= 0} {
        set lef_text [string map [list "  OBS\n" "  OBS\n$added"] $lef_text]
    } else {
        set lef_text [string map [list "END $level\n" "  OBS\n$added  END\nEND $level\n"] $lef_text]
    }
}
set lef_out [open $lef_file w]
puts -nonewline $lef_out $lef_text
close $lef_out
puts "Wrote $lef_file, obstructed on M1 to $top_layer"
