# Timing budget of the change's gates in the routed bank

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $::env(ECO_BASE)/10_final.odb
set ::clock_tree_built 1
read_flow_constraints
read_spef $::env(ECO_BASE)/final.spef
set block [ord::get_db_block]
set period 1111.0

# Arrival at a net of the routed design: at its driver, or at a flop's
# output for a register that the change adds
set flop_arrival [get_property [get_pins [lindex [lmap inst [$block getInsts] {
    expr {[string match spare_c*_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] ? "[$inst getName]/QN" : [continue]}
}] 0]] arrival_max_rise]
proc net_arrival {name} {
    global block flop_arrival
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return $flop_arrival
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [sta::db_to_sta_pin $iterm]
            return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        }
    }
    foreach bterm [$net getBTerms] {
        return 0.0
    }
    error "net $name has no driver"
}

# Required time at the routed pins that an output of the change drives,
# and at a flop's data input for a register that the change adds
set required {}
set change [open $::env(ECO_CHANGE)]
set flop_required ""
while {[gets $change line] >= 0} {
    switch [lindex $line 0] {
        connect {
            lassign $line kind inst pin net
            set sta_pin [get_pins $inst/$pin]
            set arrival [expr {max([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}]
            set slack [get_property $sta_pin slack_max]
            set time [expr {$arrival + $slack}]
            if {![dict exists $required $net] || $time < [dict get $required $net]} {
                dict set required $net $time
            }
        }
        register {
            lassign $line kind name master pins
            if {$flop_required eq ""} {
                set clock_pin [get_pins [lindex [lmap inst [$block getInsts] {
                    expr {[string match spare_c*_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] ? "[$inst getName]/CLK" : [continue]}
                }] 0]]
                set flop_required [expr {$period + [get_property $clock_pin arrival_max_rise] - 35.0 - 30.0}]
            }
            dict set required [dict get $pins D] $flop_required
        }
    }
}
close $change

# Write the constraints of the module on a virtual clock of the period
set ports [open $::env(PATCH_PORTS)]
set sdc [open $::env(PATCH_SDC) w]
puts $sdc "create_clock -name vclk -period $period"
set inputs 0
set outputs 0
while {[gets $ports line] >= 0} {
    lassign $line direction port net
    if {$direction eq "input"} {
        puts $sdc [format "set_input_delay -clock vclk %.1f \[get_ports %s\]" [net_arrival $net] $port]
        incr inputs
    } else {
        if {![dict exists $required $net]} {
            error "no required time for the output $port on $net"
        }
        puts $sdc [format "set_output_delay -clock vclk %.1f \[get_ports %s\]" [expr {$period - [dict get $required $net]}] $port]
        incr outputs
    }
}
puts $sdc "set_load 3.0 \[all_outputs\]"
puts $sdc "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L \[all_inputs\]"
close $sdc
close $ports
puts "Timed $inputs inputs and $outputs outputs of the change's gates."

# List the masters of the free spare gates, which the synthesis may use
set masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_c[0-9]+_[0-9]+$} [$inst getName]] && ![regexp {^(SDFH|HB|TIE)} $master]} {
        dict set masters $master 1
    }
}
set listing [open $::env(PATCH_CELLS) w]
puts $listing [join [lsort [dict keys $masters]] \n]
close $listing
puts "[dict size $masters] spare masters may be used."
