# Bank macro placement

# Find the data and tag macros by their masters
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend data_macros $inst }
        fakeram7_64x28 { lappend tag_macros $inst }
    }
}
set data_macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_macros]
if {[llength $data_macros] != 4 || [llength $tag_macros] != 1} {
    error "expected four data macros and one tag macro, found [llength $data_macros] and [llength $tag_macros]"
}
set tag_macro [lindex $tag_macros 0]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set centre [expr {($core_left + $core_right) / 2}]

# Snap x to the sites and y to the M4 tracks, where the macro pins lie.
# In R0 and MY the pins sit on M4 tracks when y is a multiple of 48 nm.
set track_pitch 0.048
proc snap_x {x} {
    global core_left site_width
    expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}
}
proc snap_y {y} {
    global track_pitch
    expr {floor($y / $track_pitch + 1e-6) * $track_pitch}
}

# Face the data macros in pairs across the west and east row logic.
# The pins are on the west edge in R0 and on the east edge in MY, so the
# outer macros stand at the core edges and the inner two back to back.
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $micron}]
set data_height [expr {double([$data_master getHeight]) / $micron}]
set data_y [snap_y [expr {($core_bottom + $core_top - $data_height) / 2}]]
set data_columns [list \
    $core_left MY \
    [expr {$centre - $macro_halo - $data_width}] R0 \
    [expr {$centre + $macro_halo}] MY \
    [expr {$core_right - $data_width}] R0]
foreach inst $data_macros {x orientation} $data_columns {
    set x [snap_x $x]
    if {$x + $data_width > $core_right} {
        set x [expr {$x - $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $data_y] -orientation $orientation -exact
}

# Put the tag macro under the inner pair, with its pins toward the west
# row logic, where the issue stage drives it and the read stage compares.
set tag_master [$tag_macro getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $micron}]
set tag_height [expr {double([$tag_master getHeight]) / $micron}]
set tag_x [snap_x [expr {$centre - $tag_width / 2}]]
set tag_y [snap_y [expr {$data_y - $macro_halo - $tag_height}]]
place_macro -macro_name [$tag_macro getName] -location [list $tag_x $tag_y] -orientation R0 -exact

# Keep the halos free of cells
foreach inst [concat $data_macros [list $tag_macro]] {
    set box [$inst getBBox]
    set left [expr {max($core_left, double([$box xMin]) / $micron - $macro_halo)}]
    set bottom [expr {max($core_bottom, double([$box yMin]) / $micron - $macro_halo)}]
    set right [expr {min($core_right, double([$box xMax]) / $micron + $macro_halo)}]
    set top [expr {min($core_top, double([$box yMax]) / $micron + $macro_halo)}]
    create_blockage -region [list $left $bottom $right $top]
}
