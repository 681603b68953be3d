# Router hooks for the ECO scripts

# Return the router's own repair options for an ECO step. setup and finish
# keep every placed cell where it is, finish also times each small change,
# and hold pads only the ends that miss hold. OpenROAD's repair_timing moves
# no cells and has none of these options: return {} there.
proc eco_repair_options {step} {
    switch $step {
        setup { return {-skip_cell_moves} }
        finish { return {-skip_cell_moves -few_cells} }
        hold { return {-skip_cell_moves -hold_missed_only} }
    }
    error "no repair options for the ECO step $step"
}
