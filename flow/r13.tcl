# Layout settings of release 1.3, read over flow/settings.tcl

# Release 1.2's outline and pins, layer, place and size, from its committed abstract, so that the tile takes release
# 1.3 in its place without routing its links again
set pin_template [file join $repo_dir eco2 views mcr.lef]

# Timing repair must leave the scan_en tree as stitched (flow/README.rst)
set scan_enable_hold 1

# Hold at the fast corner, as in the 1.2 GHz grade and the 48 KB derivative: the repair on the global routes keeps
# 14 ps, the ECO on the routed database repairs what routing left under 12 ps in both modes, and slew and load are
# repaired again behind the hold repair.
set route_hold_margin 14
set eco_hold_margin 12
set eco_function_hold 1
set route_repair_after_hold 1

# Clock tree, as the derivative's (flow/d48k.tcl gives the runs behind each): pads that end a subtree past the
# latest unpadded sink trimmed to 18 ps under it, wide inferred gates through one buffer at their registers' centre,
# and the chains stitched again in leaf order after the tree
set clock_pad_trim 1
set clock_trim_margin -18.0
set clock_tree_span 40.0
set clock_wide_buffer BUFx12f_ASAP7_75t_SL
set scan_leaf_order 1

# Repair behind the tree, as the derivative's
set setup_margin 25
set route_setup_margin 15
