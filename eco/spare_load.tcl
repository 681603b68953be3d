# Database of the spliced layout

source flow/scripts/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
    read_lef $macro_lef
}
read_def $build/eco_routed.def
check_placement
write_db $build/10_route.odb
