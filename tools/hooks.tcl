# Router hooks for the stage scripts

# Return the tree builder's own bounds on skew and slew. The router takes
# -max_skew and -max_slew on clock_tree_synthesis; without them it spends
# skew on timing. OpenROAD's builder has no such options: return {} there.
proc clock_tree_bounds {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}
