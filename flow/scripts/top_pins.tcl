# Top pin placement

set ingress_box [[dict get $partitions u_ingress] getBBox]
set ingress_left [expr {double([$ingress_box xMin]) / $micron}]
set ingress_span [expr {double([$ingress_box dx]) / $micron}]

# Plane links on the south edge under the ingress, in plane order
for {set plane 0} {$plane < 8} {incr plane} {
    set plane_ports [list "plane_req_valid\[$plane\]" "plane_req_credit\[$plane\]" \
        "plane_rsp_valid\[$plane\]" "plane_rsp_credit\[$plane\]" "plane_link_up\[$plane\]"]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend plane_ports "plane_req_flit\[[expr {128 * $plane + $bit}]\]"
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend plane_ports "plane_rsp_flit\[[expr {64 * $plane + $bit}]\]"
    }
    set start [expr {$ingress_left + $plane * $ingress_span / 8}]
    set end [expr {$ingress_left + ($plane + 1) * $ingress_span / 8}]
    set_io_pin_constraint -pin_names $plane_ports -region [format "bottom:%.3f-%.3f" $start $end]
}

# Ring, clocks, resets and scan on the west edge, the ring by the corner
# channel, where the ring node sits
set ring_ports [lsearch -all -inline -glob $ports ring_*]
set_io_pin_constraint -pin_names $ring_ports -region [format "left:%.3f-%.3f" [expr {$notch_y - 40}] [expr {$notch_y + 10}]]
set other_ports [concat {clk rst_n scan_en} [lsearch -all -inline -glob $ports scan_*]]
set_io_pin_constraint -pin_names [lsort -unique $other_ports] -region [format "left:%.3f-%.3f" 10 [expr {$notch_y - 50}]]

# AXI4 port on the notch's edge toward the HBM controller, spread evenly
set axi_ports [lsort -dictionary [lsearch -all -inline -glob $ports axi_*]]
set track 0.048
set first [expr {$column_width + 2.0}]
set pitch [expr {floor(($die_width - 2.0 - $first) / [llength $axi_ports] / $track) * $track}]
set x [expr {ceil($first / $track) * $track + 0.012}]
foreach port $axi_ports {
    place_pin -pin_name $port -layer [lindex $pin_layers 0] -location [list $x $notch_y]
    set x [expr {$x + $pitch}]
}
