# Layout settings of the 1.2 GHz grade, read over flow/settings.tcl

# Timing repair must leave the scan_en tree as stitched (flow/README.rst)
set scan_enable_hold 1

# clock_tree_span stays the release's. At 45 um, which answered a 61 ps clock edge on release 1.2's RTL (run 28),
# 117 inferred gates got a tree, the reclaimer's latest sinks moved 80 ps later and every other subtree was padded
# up to them, for 371 ps of insertion (run 29). Without it the grade's RTL had at most 52.5 ps of edge at the
# typical corner on a trial layout.

# Hold at the fast corner came out 9.6 ps after routing with the release's margins (run 28), under the 10 ps
# that the block keeps for the tile. At 14 ps, scan_in[1]'s path into the hclk chain still read 8.7 ps in sign-off
# (trial layout), since routing took 4 ps of what repair left at global route and sign-off reads 1 ps less.
set route_hold_margin 18

# hclk's 54 registers came out 240 ps before clk's 8,600 at the slow corner. The shift mode times both clocks
# from one tester edge, so every functional path from hclk into clk took hold padding there, up to 440 ps at the
# slow corner, which the crossings' one-period bound in the functional mode could not hold (run 29: -162 ps,
# 122 endpoints). hclk is padded to clk's latest sink instead.
set clock_fabric_target core

# A hold buffer of the repair on the global routes drove the 16 write-mask pins of a queue SRAM with a 493 ps edge
# at the slow corner (run 30), and nothing repaired slew after it.
set route_repair_after_hold 1
