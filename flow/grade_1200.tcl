# Layout settings of the 1.2 GHz grade, read over flow/settings.tcl

# Timing repair must leave the scan_en tree as stitched (flow/README.rst)
set scan_enable_hold 1

# clock_tree_span stays the release's. At 45 um, which answered a 61 ps clock edge on release 1.2's RTL (run 28),
# 117 inferred gates got a tree, the reclaimer's latest sinks moved 80 ps later and every other subtree was padded
# up to them, for 371 ps of insertion (run 29). Without it the grade's RTL had at most 52.5 ps of edge at the
# typical corner on a trial layout.

# Hold at the fast corner came out 9.6 ps after routing with the release's margins (run 28), under the 10 ps
# that the block keeps for the tile: routing takes up to 4 ps of what repair leaves at global route, and sign-off
# reads about 1 ps less than the flow. The repair on the global routes keeps 14 ps, and the ECO on the routed
# database repairs what routing left under 12 ps, in the functional mode as well as in the shift mode. At 18 ps on
# the global routes (run 31), the one path that 14 ps left short, scan_in[1] into the hclk chain, had cost 2,629
# more hold buffers across the block.
set route_hold_margin 14
set eco_hold_margin 12
set eco_function_hold 1

# hclk's tree takes its own length. The grade's shift mode takes the hold check off the functional crossings
# between the two clocks (constraints/shift_1200.sdc), which the tester's one edge had padded for hold (run 29).

# A hold buffer of the repair on the global routes drove the 16 write-mask pins of a queue SRAM with a 493 ps edge
# at the slow corner (run 30), and nothing repaired slew after it.
set route_repair_after_hold 1

# Release 1.2's pins, layer, place and size, from its committed abstract, so that the tile takes the grade in its
# place without routing its links again. The floorplan's own pin placement gave 1,289 of the 1,456 signal pins other places (run 32).
set pin_template [file join $repo_dir eco2 views mcr.lef]
