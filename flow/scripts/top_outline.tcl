# Top outline and partition placement

# Find the partitions by their masters
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set partitions [$inst getName] $inst
    }
}
foreach name {u_ingress u_bank0 u_bank1 u_bank2 u_bank3} {
    if {![dict exists $partitions $name]} {
        error "partition $name is missing from the netlist"
    }
}
proc size_of {name} {
    global partitions micron
    set master [[dict get $partitions $name] getMaster]
    list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]
}
lassign [size_of u_bank0] bank_width bank_height
lassign [size_of u_ingress] ingress_width ingress_height

# Snap places to a grid on which the partitions' M4 and M5 pins meet the
# top's tracks and their rows meet the top's rows.
set step_x 0.432
set step_y 2.16
proc up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Stack the west column: the ingress on the south edge under the plane pins,
# bank 0 on it, then the corner channel, and the mirrored banks 2 and 3
# with their fill and eviction ports toward the channel.
set column_width [up [expr {max($bank_width, $ingress_width) + 2 * $partition_edge}] $step_x]
set ingress_y [up $partition_edge $step_y]
set bank0_y [up [expr {$ingress_y + $ingress_height + $partition_gap}] $step_y]
set notch_y [up [expr {$bank0_y + $bank_height + $corner_channel}] $step_y]
set bank2_y $notch_y
set bank3_y [up [expr {$bank2_y + $bank_height + $partition_gap}] $step_y]
set die_height [up [expr {$bank3_y + $bank_height + $partition_edge}] $step_y]

# Bank 1 takes the south-east corner over a routing margin for its request
# bus, and the top's own logic fills the rest of that corner.
set east_width [up [expr {$bank_width + 2 * $partition_edge}] $step_x]
set die_width [expr {$column_width + $east_width}]
set bank1_x [up [expr {$column_width + $partition_edge}] $step_x]
set bank1_y [up $bank1_margin $step_y]
set west_x [up [expr {($column_width - $bank_width) / 2}] $step_x]
set ingress_x [up [expr {($column_width - $ingress_width) / 2}] $step_x]
puts [format "Outline: L of %.3f x %.3f um, notch above y %.3f and east of x %.3f" $die_width $die_height $notch_y $column_width]

set margin $core_margin
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $column_width $notch_y $column_width $die_height 0 $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] $margin \
        [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$column_width - $margin}] [expr {$notch_y - $margin}] \
        [expr {$column_width - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]

# Place the partitions
foreach {name x y orientation} [list \
    u_ingress $ingress_x $ingress_y R0 \
    u_bank0 $west_x $bank0_y R0 \
    u_bank2 $west_x $bank2_y MX \
    u_bank3 $west_x $bank3_y MX \
    u_bank1 $bank1_x $bank1_y R0] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Keep a halo of the top's cells off each partition
foreach name [dict keys $partitions] {
    set box [[dict get $partitions $name] getBBox]
    create_blockage -region [list \
        [expr {double([$box xMin]) / $micron - $macro_halo}] [expr {double([$box yMin]) / $micron - $macro_halo}] \
        [expr {double([$box xMax]) / $micron + $macro_halo}] [expr {double([$box yMax]) / $micron + $macro_halo}]]
}
