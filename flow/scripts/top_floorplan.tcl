# Top floorplan

source flow/scripts/setup.tcl

# Read the technology, cells, partition abstracts and netlist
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

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
    global micron
    expr {double($value) / $micron}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}
proc snap_near {value step} {
    expr {round($value / $step) * $step}
}

# Take the partition outlines from their abstracts
foreach partition $partitions {
    set master [$db findMaster $partition]
    if {$master eq "NULL" || ![$master isBlock]} {
        error "no abstract of $partition is loaded"
    }
    dict set width $partition [um [$master getWidth]]
    dict set height $partition [um [$master getHeight]]
    puts [format "%s outline %.3f x %.3f um" $partition [dict get $width $partition] [dict get $height $partition]]
}
set bank_width [dict get $width asu_bank]
set bank_height [dict get $height asu_bank]
set ingress_width [dict get $width asu_ingress]
set ingress_height [dict get $height asu_ingress]

# Derive the L. The west column holds the ingress, bank 2 and bank 3, and
# sets the least height of the die. The south-east quarter holds bank 1 over
# its routing margin, bank 0 and the AXI unit's band, and sets b. The die
# height steps by two rows and M4 tracks at once (2.16 um).
set column [expr {max($ingress_width, $bank_width)}]
set a [snap_up [expr {$column + $partition_edge + $column_east_channel}] $block_step_x]
set west [expr {$partition_edge + $ingress_height + 2 * ($partition_gap + $bank_height) + $partition_edge}]
set south_east [expr {$partition_edge + $bank1_margin + 2 * $bank_height + $partition_gap + $axi_band}]
set b [snap_up [expr {max($south_east, $west / 2)}] 2.16]
set die [list 0 0 [expr {2 * $a}] 0 [expr {2 * $a}] $b $a $b $a [expr {2 * $b}] 0 [expr {2 * $b}]]
set inner_left $core_margin
set inner_bottom $core_margin
set inner_right [expr {2 * $a - $core_margin}]
set inner_notch_x [expr {$a - $core_margin}]
set inner_notch_y [expr {$b - $core_margin}]
set inner_top [expr {2 * $b - $core_margin}]
set core [list $inner_left $inner_bottom $inner_right $inner_bottom $inner_right $inner_notch_y \
    $inner_notch_x $inner_notch_y $inner_notch_x $inner_top $inner_left $inner_top]
puts [format "L of 2a x 2b = %.3f x %.3f um with a %.3f x %.3f um notch (a = %.3f, b = %.3f)" \
    [expr {2 * $a}] [expr {2 * $b}] $a $b $a $b]

# Make the die a polygon, so that the notch is outside it and has no rows
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Stack the west column up from the south edge margin, and bank 1 and
# bank 0 in the south-east quarter up from bank 1's routing margin,
# snapping so that no channel is wider than the channel setting.
set column_centre [expr {$partition_edge + $column / 2}]
set bank_x [snap_near [expr {$column_centre - $bank_width / 2}] $block_step_x]
set ingress_x [snap_near [expr {$column_centre - $ingress_width / 2}] $block_step_x]
set ingress_y [snap_up $partition_edge $block_step_y]
set bank2_y [snap_down [expr {$ingress_y + $ingress_height + $partition_gap}] $block_step_y]
set bank3_y [snap_down [expr {$bank2_y + $bank_height + $partition_gap}] $block_step_y]
set bank1_x [snap_down [expr {$ingress_x + $ingress_width + $partition_gap}] $block_step_x]
set bank1_y [snap_up [expr {$partition_edge + $bank1_margin}] $block_step_y]
set bank0_y [snap_down [expr {$bank1_y + $bank_height + $partition_gap}] $block_step_y]

set locations [dict create \
    u_ingress [list $ingress_x $ingress_y] \
    u_bank0 [list $bank1_x $bank0_y] \
    u_bank1 [list $bank1_x $bank1_y] \
    u_bank2 [list $bank_x $bank2_y] \
    u_bank3 [list $bank_x $bank3_y]]

# Place the partitions as fixed blocks
foreach {name orientation} $block_orientations {
    place_macro -macro_name $name -location [dict get $locations $name] -orientation $orientation -exact
    set box [[$block findInst $name] getBBox]
    puts [format "%-9s %-2s at x %.3f to %.3f, y %.3f to %.3f" $name $orientation \
        [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
check_macros

# Report the channels between the stacked partitions
proc edge {name side} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    um [$box $side]
}
foreach {lower upper} {u_ingress u_bank2 u_bank2 u_bank3 u_bank1 u_bank0} {
    set gap [expr {[edge $upper yMin] - [edge $lower yMax]}]
    puts [format "Channel %s to %s: %.3f um" $lower $upper $gap]
    if {$gap > $partition_gap + 1e-6} {
        error "the channel between $lower and $upper is wider than $partition_gap um"
    }
}
set gap [expr {[edge u_bank1 xMin] - [edge u_ingress xMax]}]
puts [format "Channel u_ingress to u_bank1: %.3f um" $gap]
if {$gap > $partition_gap + 1e-6} {
    error "the channel between u_ingress and u_bank1 is wider than $partition_gap um"
}
puts [format "Channel east of the west column: %.3f um" [expr {$a - max([edge u_bank2 xMax], [edge u_ingress xMax])}]]
puts [format "Routing margin under u_bank1: %.3f um" [edge u_bank1 yMin]]
puts [format "AXI unit band over u_bank0: %.3f um" [expr {$b - [edge u_bank0 yMax]}]]
puts [format "Free height over u_bank3: %.3f um" [expr {2 * $b - [edge u_bank3 yMax]}]]
puts [format "Bounding box %.1f um2" [expr {4 * $a * $b}]]

# Keep the top's cells out of the inner corner and the column's east
# channel, where the fill and eviction buses of bank 2 and bank 3 turn
proc dbu {value} {
    global micron
    expr {round($value * $micron)}
}
foreach box [list \
    [list [edge u_bank2 xMax] [edge u_bank0 yMax] [expr {$a + $corner_keepout}] $b] \
    [list [edge u_bank2 xMax] $b $a [edge u_bank3 yMin]]] {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
    puts [format "Soft placement blockage x %.3f to %.3f, y %.3f to %.3f" $x1 $x2 $y1 $y2]
}

# Cut the rows around the partitions, keeping their halos free
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo

# Find the ports that match a list of patterns, in dictionary order
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
proc matching {patterns} {
    global ports
    set names {}
    foreach pattern $patterns {
        foreach port $ports {
            if {[string match $pattern $port] && $port ni $names} {
                lappend names $port
            }
        }
    }
    return $names
}
lassign $pin_layers vertical_layer horizontal_layer
set pin_width 0.024
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Place each plane pin straight under the ingress pin on its net
proc plane_of {port} {
    regexp {^(\w+)\[(\d+)\]$} $port -> bus bit
    switch $bus {
        plane_req_flit { expr {$bit / 128} }
        plane_rsp_flit { expr {$bit / 64} }
        default { set bit }
    }
}
proc track_of {x} {
    expr {round(($x - 0.012) / 0.048)}
}
set ingress [$block findInst u_ingress]
set used_tracks {}
set plane_starts {}
set plane_ends {}
set leftover {}
set placed 0
foreach port [matching {plane_*}] {
    set pin_x ""
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $ingress} {
                set box [$iterm getBBox]
                set pin_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            }
        }
    }
    set plane [plane_of $port]
    if {$pin_x eq ""} {
        dict lappend leftover $plane $port
        continue
    }
    place_pin -pin_name $port -layer $vertical_layer -location [list $pin_x [expr {$pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth]
    dict set used_tracks [track_of $pin_x] 1
    if {![dict exists $plane_starts $plane] || [dict get $plane_starts $plane] > [track_of $pin_x]} {
        dict set plane_starts $plane [track_of $pin_x]
    }
    if {![dict exists $plane_ends $plane] || [dict get $plane_ends $plane] < [track_of $pin_x]} {
        dict set plane_ends $plane [track_of $pin_x]
    }
    incr placed
}
puts "Placed $placed plane pins on the south edge under the ingress pins."

# Put the plane bits that the ingress does not use (reserved request bits,
# and response bits that the top ties) on the free tracks between their
# plane's first and last pins, so that every plane keeps its own stretch
# of the edge. Where the ingress packed a plane's pins too tightly for
# that, take the free tracks beyond them that still lie in the plane's
# eighth of the ingress edge, east first, then west.
set ingress_box [$ingress getBBox]
set ingress_left [um [$ingress_box xMin]]
set ingress_width [expr {[um [$ingress_box xMax]] - $ingress_left}]
dict for {plane unused} $leftover {
    set start [dict get $plane_starts $plane]
    set end [dict get $plane_ends $plane]
    set eighth_first [track_of [expr {$ingress_left + 1.0 + $plane * $ingress_width / 8.0}]]
    set eighth_last [track_of [expr {$ingress_left - 1.0 + ($plane + 1) * $ingress_width / 8.0}]]
    set tracks {}
    for {set track $start} {$track <= $end} {incr track} {
        lappend tracks $track
    }
    for {set track [expr {$end + 1}]} {$track <= $eighth_last} {incr track} {
        lappend tracks $track
    }
    for {set track [expr {$start - 1}]} {$track >= $eighth_first} {incr track -1} {
        lappend tracks $track
    }
    set beyond 0
    foreach port $unused {
        while {[llength $tracks] && [dict exists $used_tracks [lindex $tracks 0]]} {
            set tracks [lrange $tracks 1 end]
        }
        if {![llength $tracks]} {
            error "plane $plane has no free track left in its eighth of the edge for $port"
        }
        set track [lindex $tracks 0]
        if {$track < $start || $track > $end} {
            incr beyond
        }
        place_pin -pin_name $port -layer $vertical_layer -location [list [expr {0.012 + $track * 0.048}] [expr {$pin_depth / 2}]] \
            -pin_size [list $pin_width $pin_depth]
        dict set used_tracks $track 1
    }
    puts "Placed [llength $unused] unused pins of plane $plane in its stretch, $beyond of them beyond its first and last pins."
}

# Spread the AXI4 pins along the notch's south-facing edge on M5 tracks,
# from the corner keep-out to 2 um short of the east edge. The router takes
# the notch for an obstruction, so each pin stops short of the edge by the
# M5 spacing to wide metal.
set names [matching $notch_pins]
set first [expr {$a + $corner_keepout}]
set step [expr {($a - $corner_keepout - 2.0) / ([llength $names] - 1)}]
set index 0
foreach port $names {
    set pin_x [on_track [expr {$first + $index * $step}] 0.012 0.048]
    place_pin -pin_name $port -layer $vertical_layer -location [list $pin_x [expr {$b - $notch_pin_clearance - $pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth]
    incr index
}
puts [format "Placed %d AXI4 pins on the notch edge, %.3f um apart." [llength $names] $step]

# Centre the ring, clock, reset and scan pins on the channel between the
# ingress and bank 2
set names [matching $west_pins]
set channel_centre [expr {([edge u_ingress yMax] + [edge u_bank2 yMin]) / 2}]
set first [expr {$channel_centre - ([llength $names] - 1) * $west_pin_pitch / 2}]
set index 0
foreach port $names {
    set pin_y [on_track [expr {$first + $index * $west_pin_pitch}] 0.012 0.048]
    place_pin -pin_name $port -layer $horizontal_layer -location [list [expr {$pin_depth / 2}] $pin_y] \
        -pin_size [list $pin_depth $pin_width]
    incr index
}
puts [format "Placed %d pins on the west edge, from y %.3f to %.3f um." [llength $names] \
    $first [expr {$first + ([llength $names] - 1) * $west_pin_pitch}]]

# Stop at any port left without a pin
set open [lmap bterm [$block getBTerms] { expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]} }]
if {[llength $open]} {
    error "[llength $open] ports have no pin, such as [lrange $open 0 4]"
}
puts "Every one of [llength $ports] ports has a pin."

write_db $build/2_floorplan.odb
