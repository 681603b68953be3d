# Slow and fast corners

# The slow libraries are read by the common setup. Read the fast ones
# beside them and time each set in a scene of its own. The SRAM macros
# have a typical view alone, which serves both scenes.
set slow_libraries [lmap library [get_libs *] { get_name $library }]
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]] 0]
    }
}
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_2*.lib]] 0]
set macro_libraries [lmap library $slow_libraries { expr {[string match asap7sc7p5t_* $library] ? [continue] : $library} }]
set fast_libraries [lmap library [get_libs *] {
    set name [get_name $library]
    expr {$name in $slow_libraries ? [continue] : $name}
}]
define_scene slow -liberty $slow_libraries
define_scene fast -liberty [concat $fast_libraries $macro_libraries]

# Read the functional constraints with scan_en free, for the repairs. They
# hold it at 0, which would leave its paths to the scan flops without hold
# repair, so it gets the shift mode's least input delay in place of the
# constant. The reports read each mode's own constraints instead.
proc read_flow_constraints {} {
    global scan_enable_port
    read_mode_constraints func
    set port [get_ports $scan_enable_port]
    unset_case_analysis $port
    set_input_delay {*}[at_mean_arrival clk] -min 0 $port
    if {[info exists ::eco_margin_held] && $::eco_margin_held} {
        hold_eco_margin
    }
}

# Ask the repairs for more setup slack at the registers that a planned
# change lengthens, by a larger setup uncertainty on their clock pins
proc eco_margin_clock_pins {} {
    global eco_margin_registers
    set pins {}
    foreach pattern $eco_margin_registers {
        lappend pins {*}[get_pins $pattern/CLK]
    }
    return $pins
}

# Find the outputs of the clock gates among those registers
proc eco_margin_gate_outputs {} {
    global eco_margin_registers
    set pins {}
    foreach pattern $eco_margin_registers {
        lappend pins {*}[get_pins -quiet $pattern/GCLK]
    }
    return $pins
}

proc hold_eco_margin {} {
    global eco_margin eco_margin_uncertainty
    if {![info exists eco_margin]} {
        return
    }
    set_clock_uncertainty -setup [expr {$eco_margin_uncertainty + $eco_margin}] [eco_margin_clock_pins]

    # OpenSTA passes the uncertainty of a clock pin on to every clock pin
    # behind it. Give each gate's output the plain uncertainty again, so
    # that the margin holds at the gate's enable check and not at the
    # registers, gates and macros that it clocks.
    set gate_outputs [eco_margin_gate_outputs]
    if {[llength $gate_outputs]} {
        set_clock_uncertainty -setup $eco_margin_uncertainty $gate_outputs
    }
    puts "Setup margin of $eco_margin ps held at [llength [eco_margin_clock_pins]] registers behind the planned change,\
        [llength $gate_outputs] of them clock gates that hold it at their enable alone."
}

# Take the margin off again, for the reports
proc drop_eco_margin {} {
    global eco_margin
    if {![info exists eco_margin]} {
        return
    }
    unset_clock_uncertainty -setup [concat [eco_margin_clock_pins] [eco_margin_gate_outputs]]
}

# Read the clock uncertainty of the worst path to a pin or cell, as it is
# subtracted from the required time, or "" where no path ends there
proc check_uncertainty {object side} {
    with_output_to_variable report {
        report_checks -path_delay $side -to $object -format full_clock_expanded
    }
    if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $report -> value]} {
        return ""
    }
    return [expr {abs($value)}]
}

# Find the clock pins that a clock pin drives through buffers and inverters
proc clock_pins_behind {pin} {
    set found {}
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $sink]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            lappend found {*}[clock_pins_behind [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
            lappend found $sink
        }
    }
    return $found
}

# Report, as the repairs see them, the setup uncertainty at the enable
# check of each clock gate that holds the margin, and the setup and hold
# uncertainties at the clock pins behind it
proc report_eco_gates {stage} {
    global eco_margin build
    if {![info exists eco_margin]} {
        return {}
    }
    set listed [lmap pin [eco_margin_clock_pins] { get_full_name $pin }]
    set lines {}
    foreach output [eco_margin_gate_outputs] {
        set gate [get_full_name [get_cells -of_objects $output]]
        set line [format "clock gate %s: setup uncertainty %s ps at ENA" $gate [check_uncertainty [get_pins $gate/ENA] max]]
        set behind {unlisted {} listed {}}
        foreach pin [clock_pins_behind $output] {
            set cell [get_cells -of_objects $pin]
            set group [expr {[get_full_name $pin] in $listed ? "listed" : "unlisted"}]
            dict lappend behind $group "[check_uncertainty $cell max] / [check_uncertainty $cell min]"
        }
        dict for {group values} $behind {
            append line [format "; %d %s clock pins behind it at %s ps setup / hold" \
                [llength $values] $group [join [lsort -unique $values] ", "]]
        }
        lappend lines $line
    }
    set report [open $build/${stage}_eco_gates.txt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    return $lines
}

# Report the worst setup slack, without the margin, at those registers in
# functional mode
proc report_eco_margin {stage} {
    global eco_margin build
    if {![info exists eco_margin]} {
        return {}
    }
    drop_eco_margin
    read_mode_constraints func
    set worst ""
    set worst_pin ""
    foreach clock_pin [eco_margin_clock_pins] {
        set inst [string range [get_full_name $clock_pin] 0 end-4]
        foreach pin [get_pins -quiet [list $inst/D $inst/ENA]] {
            set slack [get_property $pin slack_max]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin [get_full_name $pin]
            }
        }
    }
    read_flow_constraints
    set line [format "planned-change registers: worst func setup slack %.1f ps at %s, margin asked %d ps" $worst $worst_pin $eco_margin]
    puts $line
    return [list $line]
}

# Return the worst slack of one scene
proc scene_slack {scene side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

# Report the worst setup and hold slack of each mode at both corners, each
# mode timed from its own constraints, with the paths of setup at the slow
# corner and of hold at the fast one. The repairs' constraints are read
# again after.
proc report_corners {stage} {
    global build
    drop_eco_margin
    set lines {}
    foreach mode {func shift} {
        read_mode_constraints $mode
        report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/${stage}_${mode}_setup.rpt
        report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/${stage}_${mode}_hold.rpt
        foreach {check side} {setup max hold min} {
            lappend lines [format "%s %s WNS %.1f ps slow, %.1f ps fast, TNS %.1f ps" $mode $check \
                [scene_slack slow $side] [scene_slack fast $side] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
        }
    }
    read_flow_constraints
    foreach line $lines {
        puts $line
    }
    return $lines
}
