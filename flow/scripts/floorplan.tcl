# Floorplan

source flow/scripts/setup.tcl

# Read the technology, cells, macros and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
    read_lef $macro_lef
}
read_verilog $build/synth.v
link_design $level
read_constraints $constraints
check_endpoints

# Sum the cell area, counting each flop as the scan flop that replaces it
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Find the placement site
foreach library [$db getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# Size the core for the target utilization, in whole rows and sites,
# unless the level draws its own outline or holds a fixed core
if {$outline_script ne ""} {
    source $outline_script
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    if {[info exists core_size]} {
        set core_width [lindex $core_size 0]
        set core_area [expr {[lindex $core_size 0] * [lindex $core_size 1]}]
    } elseif {$width_like ne ""} {
        set floorplan [open build/$width_like/3_scan.def]
        regexp {DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} [read $floorplan] -> left right
        close $floorplan
        set core_width [expr {double($right - $left) / $micron - 2 * $core_margin}]
    } else {
        set core_width [expr {sqrt($core_area / $aspect_ratio)}]
    }
    set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height - 1e-6) * $row_height}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
        $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / $core_width / $core_height}]]

    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
}
source $platform/openRoad/make_tracks.tcl

# Place the macros
if {$macro_script ne ""} {
    source $macro_script
}
check_macros

# Cut the rows around the macros, keeping their halos free. Row pieces
# under 14 um would get no tap cell, so they are dropped.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Place the pins by interface
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
foreach {edge start end patterns} $pin_regions {
    set names {}
    foreach pattern $patterns {
        if {$pattern in $ports} {
            lappend names $pattern
        } else {
            foreach port $ports {
                if {[string match $pattern $port]} {
                    lappend names $port
                }
            }
        }
    }
    if {![llength $names]} {
        error "pin region $edge $start $end matches no port: $patterns"
    }
    if {$edge in {top bottom}} {
        set length $die_width
    } else {
        set length $die_height
    }
    set region [format "%s:%.3f-%.3f" $edge [expr {$start * $length}] [expr {$end * $length}]]
    set_io_pin_constraint -pin_names $names -region $region
}
if {$pin_script ne ""} {
    source $pin_script
}
lassign $pin_layers vertical_layer horizontal_layer
place_pins -ver_layers $vertical_layer -hor_layers $horizontal_layer -min_distance $pin_spacing -min_distance_in_tracks

write_db $build/2_floorplan.odb
