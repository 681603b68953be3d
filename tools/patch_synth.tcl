# Synthesis of an ECO patch onto the spare cells' masters, with gatesyn

lassign $argv module sdc cells out
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Slow-corner libraries of both flavours
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}

# Only the masters of the free spares may be used
set listing [open $cells]
set masters [split [string trim [read $listing]] \n]
close $listing
set_dont_use *
unset_dont_use $masters

read_rtl -top eco_patch $module
read_sdc $sdc
synthesize -goal speed -effort high
report_checks -path_count 5 > [file rootname $out]_paths.txt
write_netlist -flat -noattr $out
