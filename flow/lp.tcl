# Layout settings of the low-power version mcr-lp, read over flow/settings.tcl

# Release 1.2's outline and pins, layer, place and size, from its committed abstract, so that the tile takes mcr-lp
# in its place without routing its links again
set pin_template [file join $repo_dir eco2 views mcr.lef]

# Timing repair must leave the scan_en tree as stitched (flow/README.rst)
set scan_enable_hold 1

# Leaf clock gates
# Each of the 26 macro clock pins has a gate of its own. The floorplan puts it beside its pin, and the tree hangs it
# straight on the output of the bank or branch gate above it, with no buffer between the gate and the pin. A macro
# clock pin loads 25 fF, into which the RTL's ICGx1 gives a 357 ps edge at the slow corner, over the macros' 227 ps
# limit, and ICGx4 about 95 ps, close to sign-off's 60 ps clock edge at the typical corner once the wire is in.
# The strongest gate takes the pin and its short wire with room to spare.
set clock_leaf_gates 1
set clock_leaf_gate_master ICGx8DC_ASAP7_75t_SL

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
