# Layout settings of the 1.2 GHz grade, read over flow/settings.tcl

# Timing repair must leave the scan_en tree as stitched (flow/README.rst)
set scan_enable_hold 1

# The six ingress release registers of the reclaimer spread 52 um along the south edge, and the wide gate that
# drove them straight left a 61 ps clock edge at the typical corner, over sign-off's 60 (run 28).
set clock_tree_span 45.0

# Hold at the fast corner came out 9.6 ps after routing with the release's margins (run 28), under the 10 ps
# that the block keeps for the tile.
set route_hold_margin 14
