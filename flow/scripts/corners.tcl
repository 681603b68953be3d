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

# Read the functional constraints with scan_en free. They hold it at 0,
# which would leave its paths to the scan flops without hold repair, so
# it gets the shift mode's least input delay in place of the constant.
proc read_flow_constraints {} {
    global constraints scan_enable_port
    read_constraints $constraints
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

proc hold_eco_margin {} {
    global eco_margin eco_margin_uncertainty
    if {![info exists eco_margin]} {
        return
    }
    set_clock_uncertainty -setup [expr {$eco_margin_uncertainty + $eco_margin}] [eco_margin_clock_pins]
    puts "Setup margin of $eco_margin ps held at [llength [eco_margin_clock_pins]] registers behind the planned change."
}

# Report the worst setup slack, without the margin, at those registers
proc report_eco_margin {stage} {
    global eco_margin build
    if {![info exists eco_margin]} {
        return {}
    }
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
    set line [format "planned-change registers: worst setup slack %.1f ps at %s, margin asked %d ps" $worst $worst_pin $eco_margin]
    puts $line
    return [list $line]
}

# Report the worst setup and hold slack over both corners, with the paths
# of setup at the slow corner and of hold at the fast one
proc report_corners {stage} {
    global build
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/${stage}_hold.rpt
    set lines [list \
        [format "setup WNS %.1f ps, TNS %.1f ps" $setup_slack $setup_tns] \
        [format "hold WNS %.1f ps, TNS %.1f ps" $hold_slack $hold_tns]]
    foreach line $lines {
        puts $line
    }
    return $lines
}
