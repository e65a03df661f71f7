# Layout settings of the 1.2 GHz grade, read over flow/settings.tcl

# Timing repair must leave the scan_en tree as stitched (flow/README.rst)
set scan_enable_hold 1

# The six ingress release registers of the reclaimer spread 52 um along the south edge, and the wide gate that
# drove them straight left a 61 ps clock edge at the typical corner, over sign-off's 60 (run 28).
set clock_tree_span 45.0

# Hold at the fast corner came out 9.6 ps after routing with the release's margins (run 28), under the 10 ps
# that the block keeps for the tile.
set route_hold_margin 14

# hclk's 54 registers came out 240 ps before clk's 8,600 at the slow corner. The shift mode times both clocks
# from one tester edge, so every functional path from hclk into clk took hold padding there, up to 440 ps at the
# slow corner, which the crossings' one-period bound in the functional mode could not hold (run 29: -162 ps,
# 122 endpoints). hclk is padded to clk's latest sink instead.
set clock_fabric_target core
