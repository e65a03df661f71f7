# Layout settings of the 48 KB derivative, read over flow/settings.tcl

# Twelve banks, six mirrored pairs. Each pair's channel still carries the same 278 nets at its worse mouth, so
# channel_width stays the release's 6.72 um.
set bank_count 12

# Floorplan: outline
# Sized at the derivative's first synthesis (57,211 cells, 57,191 of them standard cells) for 48% starting
# utilization, counted as the release counts it: 7,924.2 um2 of cells (LEF sizes), 665.8 um2 more for their scan
# twins and 17,670.9 um2 for the 20 macros, 26,260.9 um2 in all, so the core needs 26,260.9 / 0.48 = 54,710 um2.
# The die is 3:2 and the core is what the 2.16 um margins leave, so the die height h solves
# (1.5 h - 4.32) (h - 4.32) = 54,710, h = 194.58 um. The core is then 190.26 um tall, rounded to 705 rows
# (190.35 um), and 287.70 um wide, rounded to 5,328 sites (287.712 um). That core is 54,766 um2, for 47.95%, and the
# die 292.032 x 194.670 um, an aspect of 1.5001. The bank row of six pairs is 241.0 um long, which leaves a west
# band of 46.7 um and strips of 53.2 um above and below the banks.
set core_width 287.712
set core_height 190.35

# Release 3.0's pins, layer, place and size, from its committed abstract, so that the tile takes a later layout of
# the derivative in its place without routing its links again. A new layout writes the same LEF back.
set pin_template [file join $repo_dir d48k views mcr.lef]

# Timing repair must leave the scan_en tree as stitched (flow/README.rst)
set scan_enable_hold 1

# Hold at the fast corner came out 0.4 ps over the 10 ps kept for the tile in release 1.2, with the release's
# margins. As in the 1.2 GHz grade, the repair on the global routes keeps 14 ps, the ECO on the routed database
# repairs what routing left under 12 ps in both modes, and slew and load are repaired again behind the hold repair.
set route_hold_margin 14
set eco_hold_margin 12
set eco_function_hold 1
# Setup on the routed database. Run 44's detailed route took a branch-to-arbiter request path from +33.2 ps at global
# route to +26.9 ps, 19 ps under sign-off's figure for it, which the view check holds to 2% of the period.
set eco_setup_margin 35
set route_repair_after_hold 1

# Clock tree
# In run 35 pads ahead of the wide inferred gates took 33 to 38 ps where 24 are counted, and the reclaimer's
# subtrees ended 24 ps past the latest unpadded sink (branch 5's queue), which set the insertion delay.
set clock_pad_trim 1
# Trimmed level with it, the padded subtrees still ended 12 ps past the latest unpadded sink once routed, because
# the placement estimate prices the trunk's and spine's long wires above the router's upper layers. Trimmed to
# 18 ps under it, they end about 4 ps past it (runs/run36.rst).
set clock_trim_margin -18.0
# Sign-off allows a 60 ps clock edge at the typical corner, about 70 ps at the slow corner here (run 35's worst
# register pin read 67.5 ps slow and 57.6 ps typical). The tree builder keeps clock_max_slew, 40 ps slow, which
# leaves 30 ps for the routed wires and the corner. The inferred gates that drove their registers straight are
# outside the tree builder: in run 35 those whose registers spread over more than 40 um gave them 40 to 67.5 ps,
# and the others 39.5 ps at most. The wider ones, 141 of 144 in the reclaimer, get one buffer at their registers'
# centre. A tree under each made the reclaimer's registers the latest of the block by 40 ps.
set clock_tree_span 40.0
set clock_wide_buffer BUFx12f_ASAP7_75t_SL

# Scan chains
# Two in three links between leaf nets took hold buffers in run 35, and no link within one.
set scan_leaf_order 1

# Repair behind the tree
# Run 36 ended 10.8 ps short of run 35's setup slack on a 32-bit event counter's carry chain, whose cells run 35's
# repair had happened to speed up while it sat under the 10 ps margin. Margins of 25 ps at the tree and 15 ps on
# the global routes lift every path near the worst, so the routed slack no longer rests on that chance.
set setup_margin 25
set route_setup_margin 15
