# Common setup of every stage

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl
set_thread_count 4

# Slow-corner libraries
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] 0]
    }
}
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib]] 0]
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}

# Read the constraints, and stop at any query that matches nothing
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# Read one mode's constraints in place of those read before, as sign-off
# reads them. Deleting the clocks takes their port delays with them, and
# the case analysis on scan_en is the one other setting that the two
# modes do not share. No command takes a driving cell off a port, so once
# shift mode has been read scan_en keeps its driver. Functional mode holds
# scan_en constant and times the same with it.
set mode_constraints [dict create func $constraints shift flow/constraints/$level.shift.sdc]
proc read_mode_constraints {mode} {
    global mode_constraints scan_enable_port
    if {[llength [all_clocks]]} {
        delete_clock [all_clocks]
    }
    unset_case_analysis [get_ports $scan_enable_port]
    read_constraints [dict get $mode_constraints $mode]
}

# Stop at any timing endpoint that no constraint reaches. Pins that match
# one of the patterns are passed over, such as scan inputs before stitching.
proc check_endpoints {{passed_over {}}} {
    global constant_outputs
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set open {}
    foreach line [split $text \n] {
        set pin [string trim $line]
        # Skip the timer's messages, in either of its two forms
        if {$pin eq "" || [string match Warning:* $pin] || [string match {\[WARNING *} $pin]} {
            continue
        }
        set skip [expr {$pin in $constant_outputs}]
        foreach pattern $passed_over {
            if {[string match $pattern $pin]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend open $pin
        }
    }
    if {[llength $open]} {
        puts [join $open \n]
        error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
    }
    puts "Every endpoint is constrained."
}

# Stop at a macro outside the core, off the grid, unfixed or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners ox1 oy1 ox2 oy2
            if {[lindex $corners 0] < $ox2 && $ox1 < [lindex $corners 2] && [lindex $corners 1] < $oy2 && $oy1 < [lindex $corners 3]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "[expr {[llength $boxes] / 2}] macros are legal."
}

# Stop at a supply pin that is left without a net
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]"
    }
    puts "Every supply pin is connected."
}
