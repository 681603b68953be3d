# Top slow and fast corners

# The common setup reads the slow cell libraries and the partitions' slow
# views. Read the fast ones beside them, each partition with its own fast
# view, and time each set in a scene of its own.
set slow_libraries [lmap library [get_libs *] { get_name $library }]
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]] 0]
    }
}
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_2*.lib]] 0]
foreach partition $partitions {
    read_liberty $abstract_dir/${partition}_fast.lib
}
set fast_libraries [lmap library [get_libs *] {
    set name [get_name $library]
    expr {$name in $slow_libraries ? [continue] : $name}
}]
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries

# Read the functional constraints with scan_en free, for the repairs. They
# hold it at 0, which would leave its paths to the scan flops and the
# partitions' scan pins without hold repair, so it gets the least input
# delay instead. The reports read each mode's own constraints.
proc read_flow_constraints {} {
    global scan_enable_port
    read_mode_constraints func
    set port [get_ports $scan_enable_port]
    unset_case_analysis $port
    set_input_delay {*}[at_mean_arrival clk] -min 0 $port
}

# Return the worst slack of one scene
proc scene_slack {scene side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

# Report the worst setup and hold slack of each mode at both corners, each
# mode timed from its own constraints, with the paths and endpoints of
# setup at the slow corner and of hold at the fast one. The repairs'
# constraints are read again after.
proc report_corners {stage} {
    global build
    set lines {}
    foreach mode {func shift} {
        read_mode_constraints $mode
        report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/${stage}_${mode}_setup.rpt
        report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/${stage}_${mode}_hold.rpt
        report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end > $build/${stage}_${mode}_setup_endpoints.rpt
        report_checks -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 -format end > $build/${stage}_${mode}_hold_endpoints.rpt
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

# Report each partition's clock pin arrival, its internal insertion delay
# from its view, and the sum against the mean arrival at the top's own
# registers on the same clock
proc report_partition_clocks {scene} {
    global partitions
    set block [ord::get_db_block]
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match SDFH* [$master getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$total / $count}]
    set lines [list [format "%s: %d top registers on clk, mean arrival %.1f ps" $scene $count $mean]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [get_pins [$inst getName]/clk]
        set arrival [get_property $pin arrival_max_rise]
        set insertion [partition_insertion [[$inst getMaster] getName] $scene]
        lappend lines [format "%s: %-9s clock pin %.1f ps, inside %.1f ps, leaf clocks at %.1f ps, %+.1f ps from the top's mean" \
            $scene [$inst getName] $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

# Read the latest clock tree delay of a partition from its view, at a
# clock slew of 20 ps
proc partition_insertion {master scene} {
    global abstract_dir
    set view [open $abstract_dir/${master}_$scene.lib]
    set text [read $view]
    close $view
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"\)} $text -> values]} {
        error "the $scene view of $master gives no clock tree delay"
    }
    lindex [split $values ,] 3
}
