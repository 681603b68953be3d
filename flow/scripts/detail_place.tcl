# Detailed placement and the placed timing report

source flow/scripts/setup.tcl
read_db $build/6_stitch.odb
read_constraints $constraints
source $platform/setRC.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Setup at the slow corner, with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build/7_detail_paths.rpt
report_worst_slack -max
report_tns
with_output_to_variable summary {
    report_worst_slack -max
    report_tns
}

# Count the SLVT share of the cells, which the specification caps at 25%
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
puts $share

set channel [open $build/7_detail_timing.txt w]
puts $channel $summary
puts $channel $share
close $channel

write_db $build/7_detail.odb
write_def $build/7_detail.def
