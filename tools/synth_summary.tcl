# Synthesis summary for the run table

lassign $argv level folder
set cells 0
set flops 0
set slvt 0
set area 0.0
set macros 0
set channel [open $folder/synth_cells.txt]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count cell_area name] || $name eq "cells"} {
        continue
    }
    set area [expr {$area + $cell_area}]
    if {![string match *_ASAP7_75t_* $name]} {
        incr macros $count
        continue
    }
    incr cells $count
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops $count
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt $count
    }
}
close $channel
puts [format "%s synthesis: %d cells, %d flops, %d macros, area %.1f um2, SLVT %.1f%% of cells" \
    $level $cells $flops $macros $area [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
