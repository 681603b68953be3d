# Macro clocks, clock gate enables and hold cells of a routed level

source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
read_db $build/10_final.odb
source $platform/setRC.tcl
read_spef $build/final.spef
set ::clock_tree_built 1
read_mode_constraints func
set block [ord::get_db_block]
set lines {}

# Find the driving instance of a net, or "" for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Take the registers' clock arrivals: late at the slow corner, early at the fast one
set late_total 0.0
set early_total 0.0
set registers 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pin [get_pins [$inst getName]/CLK]
        set late_total [expr {$late_total + [get_property $pin arrival_max_rise]}]
        set early_total [expr {$early_total + [get_property $pin arrival_min_rise]}]
        incr registers
    }
}
set late_mean [expr {$late_total / $registers}]
set early_mean [expr {$early_total / $registers}]
lappend lines [format "registers: %d, mean clock arrival %.1f ps slow (late), %.1f ps fast (early)" $registers $late_mean $early_mean]

# Report each macro clock pin against the registers, and each macro clock
# gate's enable check
set macros {}
foreach inst [$block getInsts] {
    if {[dict exists $macro_clock_pins [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    foreach pin_name [dict get $macro_clock_pins [[$inst getMaster] getName]] {
        set pin [get_pins [$inst getName]/$pin_name]
        set driver [net_driver [[$inst findITerm $pin_name] getNet]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend lines [format "macro clock %s/%s: driven by %s, arrival %.1f ps slow (%.1f ahead of the registers), %.1f ps fast (%.1f ahead), slew %.1f ps slow" \
            [$inst getName] $pin_name [[$driver getMaster] getName] $late [expr {$late_mean - $late}] $early [expr {$early_mean - $early}] \
            [get_property $pin slew_max_rise]]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set enable [get_pins [$driver getName]/ENA]
            set source [net_driver [[$driver findITerm ENA] getNet]]
            while {$source ne "" && [regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
                set source [net_driver [[$source findITerm A] getNet]]
            }
            lappend lines [format "clock gate %s: enable from %s, setup slack %.1f ps slow, hold slack %.1f ps fast" \
                [$driver getName] [$source getName] [get_property $enable slack_max] [get_property $enable slack_min]]
        }
    }
}

# Count the hold cells ahead of the macros' data inputs. A hold cell is one
# that hold repair named, found by walking back from each input through
# single-input cells.
set macro_inputs 0
set hold_cells {}
set groups [dict create]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$mterm getName] in [dict get $macro_clock_pins [[$inst getMaster] getName]]} {
            continue
        }
        incr macro_inputs
        set net [$iterm getNet]
        set group "[$inst getName]/[regsub {\[[0-9]+\]$} [$mterm getName] {}]"
        set pin_holds 0
        set source ""
        while 1 {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set inputs [lmap term [$driver getITerms] {
                expr {[[$term getMTerm] getIoType] eq "INPUT" && [[$term getMTerm] getSigType] eq "SIGNAL" ? $term : [continue]}
            }]
            if {[llength $inputs] != 1} {
                set source $driver
                break
            }
            if {[string match hold* [$driver getName]]} {
                lappend hold_cells [$driver getName]
                incr pin_holds
            }
            set net [[lindex $inputs 0] getNet]
        }
        # Per group of inputs: pins, hold cells, and how far the first cell
        # that is not a buffer (the logic or register that the data comes
        # from) lies from the macro pin, in um
        if {![dict exists $groups $group]} {
            dict set groups $group [list 0 0 1e9 0.0]
        }
        lassign [dict get $groups $group] pins holds near far
        incr pins
        incr holds $pin_holds
        if {$source ne ""} {
            set pin_box [$iterm getBBox]
            set cell_box [$source getBBox]
            set distance [expr {(abs([$cell_box xMin] - [$pin_box xMin]) + abs([$cell_box yMin] - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
            set near [expr {min($near, $distance)}]
            set far [expr {max($far, $distance)}]
        }
        dict set groups $group [list $pins $holds $near $far]
    }
}
set hold_cells [lsort -unique $hold_cells]
lappend lines [format "macro data inputs: %d, with %d hold cells ahead of them" $macro_inputs [llength $hold_cells]]
dict for {group figures} $groups {
    lassign $figures pins holds near far
    if {$near > $far} {
        lappend lines [format "macro inputs %s: %d pins, %d hold cells, driven from the ports" $group $pins $holds]
    } else {
        lappend lines [format "macro inputs %s: %d pins, %d hold cells, source cells %.1f to %.1f um from the pins" $group $pins $holds $near $far]
    }
}

# Report the worst setup and hold slack of the paths out of the macros
set outputs {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach {check side scene} {setup max slow hold min fast} {
    set path [lindex [find_timing_paths -from $outputs -path_delay $side -scenes $scene] 0]
    lappend lines [format "paths from the macros' outputs: worst %s slack %.1f ps %s, to %s" $check \
        [get_property $path slack] $scene [get_full_name [get_property $path endpoint]]]
}

set report [open $build/13_macro_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
