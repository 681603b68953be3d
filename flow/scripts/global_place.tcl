# Tap cells and global placement

source flow/scripts/setup.tcl
read_db $build/4_pdn.odb
read_constraints $constraints
source $platform/setRC.tcl
check_macros

# Tap cells
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
check_supplies

# Timing-driven global placement
set_routing_layers -signal $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFF* ICG* DHL* DLL*}
global_placement -timing_driven -density $place_density
check_endpoints {*/SI}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Spare cells beside the placed logic
source flow/scripts/spares.tcl

write_db $build/5_place.odb
