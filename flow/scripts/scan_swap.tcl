# Scan flop swap

source flow/scripts/setup.tcl
read_db $build/2_floorplan.odb
read_constraints $constraints

# Replace each plain flop by the scan flop of the same size and flavour.
# The scan flop has extra pins, so a new instance takes the old name and
# the old connections; the scan input stays open until stitching.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Swapped $swapped flops for scan flops."

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if {$left} {
    error "$left flops have no scan twin"
}

write_db $build/3_scan.odb
write_def $build/3_scan.def
