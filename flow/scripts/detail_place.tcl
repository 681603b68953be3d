# Detailed placement and the placed timing report

source flow/scripts/setup.tcl
read_db $build/6_stitch.odb
read_constraints $constraints
source $platform/setRC.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Move each pin that lies on top of another one along its edge to the
# nearest free place. Stitching puts the scan pins at the chain ends
# without regard to the pins already there, and the router refuses
# pins that share a place.
set block [ord::get_db_block]
set die [$block getDieArea]
proc pin_box {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc pin_is_free {box others gap} {
    lassign $box layer x1 y1 x2 y2
    foreach other $others {
        lassign $other other_layer u1 v1 u2 v2
        if {$layer eq $other_layer && $x1 < $u2 + $gap && $u1 < $x2 + $gap && $y1 < $v2 + $gap && $v1 < $y2 + $gap} {
            return 0
        }
    }
    return 1
}
set bterms [lsort -command {apply {{a b} {
    expr {[string match scan_* [$b getName]] - [string match scan_* [$a getName]]}
}}} [$block getBTerms]]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach bterm $bterms {
    set box [pin_box $bterm]
    set others [lmap other $bterms { expr {$other eq $bterm ? [continue] : [pin_box $other]} }]
    if {[pin_is_free $box $others 0]} {
        continue
    }
    lassign $box layer x1 y1 x2 y2
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set along_x [expr {$y1 == [$die yMin] || $y2 == [$die yMax]}]
    set found 0
    for {set step 1} {$step < 200 && !$found} {incr step} {
        foreach shift [list [expr {$step * $pitch}] [expr {-$step * $pitch}]] {
            if {$along_x} {
                set trial [list $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
            } else {
                set trial [list $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
            }
            if {[pin_is_free $trial $others $pitch]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        error "no free place for pin [$bterm getName] along its edge"
    }
    lassign $trial layer x1 y1 x2 y2
    set location [list [expr {($x1 + $x2) / 2.0 / $micron}] [expr {($y1 + $y2) / 2.0 / $micron}]]
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
    puts "Moved pin [$bterm getName] to $location, clear of the pin it covered."
    incr moved
}
puts "Moved $moved pins that covered others."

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
