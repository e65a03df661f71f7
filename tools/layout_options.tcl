# Options that the place-and-route tool adds to OpenROAD's commands

# The tree builder's slew bound on the subtrees
proc tree_slew_options {slew} {
    return [list -max_slew $slew]
}

# Setup repair without the last pass over the remaining endpoints, which only
# trades hold margin for a few picoseconds that the next stage repairs again
set setup_repair_options {-skip_last_gasp}
