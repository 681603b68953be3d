# Top power grid

source flow/scripts/setup.tcl
read_db $build/3_scan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 and M6 straps of the partitions' own grid serve the top's
# cells in the channels and the south-east quarter. M7 straps cross the
# whole L, partitions included, under a mesh of M8 and M9, whose M9 straps
# are the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Centre a pair of M7 straps on the middle of every partition, where
# sign-off draws each supply pin's current. The middles of the west column
# (x = 82.215) and of bank 1 (x = 248.103) lie 16 pitches of 10.368 um
# apart. At a 10.8 um pitch the nearest vias stood up to 4 um off the
# middle, and the thin M6 pins between them took over half of a 3.4% drop.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.368 -offset 8.587

# The M8 and M9 mesh carries every partition's current from the bumps, so
# its straps are as wide as the deck allows (2 um) and as close as the
# 1 um spacing of long straps allows. At a 21.6 um pitch of 1.6 um straps
# the drop at the banks read 5.1%.
add_pdn_stripe -grid top -layer M8 -width 1.92 -spacing 1.32 -pitch 6.48 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 1.32 -pitch 6.48 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the via cuts above M6, where the default arrays break the cut
# spacing of V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 8

# Join the partitions' supply pins from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers [list $partition_supply_layer M7] -cut_pitch 0.078

pdngen
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Stop at a partition whose supply pins got no via from M7
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bottom_layer [$tech findLayer $partition_supply_layer]
foreach net_name {VDD VSS} {
    set cuts {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[$via getBottomLayer] eq $bottom_layer} {
                lappend cuts [list [$box xMin] [$box yMin]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set count 0
        foreach cut $cuts {
            lassign $cut x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                incr count
            }
        }
        puts "[$inst getName] $net_name: $count vias from $partition_supply_layer to M7"
        if {!$count} {
            error "the grid does not reach $net_name of [$inst getName]"
        }
    }
}

write_db $build/4_pdn.odb
