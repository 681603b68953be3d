# Routed top picture

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
    read_lef $macro_lef
}
read_def $build/final.def

# Show the partitions, the top's cells and its signal routing, without
# the rows and the power mesh
save_image -resolution 0.1 \
    -display_option {Rows/asap7sc7p5t false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/final.png
