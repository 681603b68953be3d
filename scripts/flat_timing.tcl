# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set constraints $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_parasitics $::env(FLAT_TOP_SPEF)
set partitions $::env(FLAT_PARTITIONS)
set record_clocks $::env(FLAT_CLOCKS)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_128x64 fakeram7_64x28}
set_thread_count 4
file mkdir $out

# Read the cell libraries of the corner and the SRAM views
set process [dict get {slow SS fast FF} $corner]
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]] 0]
    }
}
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${process}_nldm_2*.lib]] 0]
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top with the partitions' routed netlists
read_verilog $top_netlist
set partition_netlists {}
foreach {instance netlist parasitics} $partitions {
    if {$netlist ni $partition_netlists} {
        read_verilog $netlist
        lappend partition_netlists $netlist
    }
}
link_design asu_top

# Read the parasitics of every level, each partition's at its instance
if {$top_parasitics ne ""} {
    read_spef $top_parasitics
}
foreach {instance netlist parasitics} $partitions {
    read_spef -path $instance $parasitics
}

# Count the drivers left without parasitics that have loads, and those
# inside the partitions. The outputs of spare cells drive nothing, so they
# have no parasitics and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated} $annotation]} {
    error "the parasitics annotation report has no count"
}
set instances [lmap {instance netlist parasitics} $partitions { set instance }]
set unannotated 0
set unannotated_inside 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$name eq "" || $pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        continue
    }
    incr unannotated
    if {[lindex [split $name /] 0] in $instances} {
        incr unannotated_inside
    }
}

# Read the top's constraints for the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# The SRAMs have a typical view alone. The bank's constraints give them 10%
# of derate in place of 5%, and the top's constraints cannot name them, so
# the same derate is set here.
foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Write the worst slack and total negative slack of setup and hold
set summary [open $out/summary.txt w]
puts $summary "unannotated_drivers $unannotated"
puts $summary "unannotated_partition_drivers $unannotated_inside"
foreach {check path_delay} {setup max hold min} {
    puts $summary "${check}_wns [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]"
    puts $summary "${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]"
    report_checks -path_delay $path_delay -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/$check.rpt

    # List each failing endpoint with the start of its worst path
    set listing [open $out/${check}_failing.tsv w]
    foreach path [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        puts $listing [join [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
    close $listing
}
close $summary

if {!$record_clocks} {
    exit 0
}

# Write the clock arrival at every register and SRAM clock pin of clk
set sinks [open $out/clock_sinks.tsv w]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![get_property [get_property $pin instance] is_clock_gate]} {
        lappend clock_pins $pin register
    }
}
foreach macro $macros {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin is_clock]} {
                lappend clock_pins $pin macro
            }
        }
    }
}
set clock_pins [lsort -unique -stride 2 -index 0 $clock_pins]
foreach {pin kind} $clock_pins {
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        continue
    }
    puts $sinks [join [list [get_full_name $pin] $kind [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $sinks

# Write the launch and capture pins of every path through a partition pin
set pairs [open $out/boundary_pairs.tsv w]
foreach {instance netlist parasitics} $partitions {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set launches [lmap start [get_fanin -to $pin -flat -startpoints_only] {
            expr {[get_property $start is_register_clock] ? [get_full_name $start] : [continue]}
        }]
        if {![llength $launches]} {
            continue
        }
        set captures [lmap end [get_fanout -from $pin -flat -endpoints_only] { get_full_name $end }]
        foreach launch $launches {
            foreach capture $captures {
                puts $pairs [join [list [get_full_name $pin] $launch $capture] \t]
            }
        }
    }
}
close $pairs
