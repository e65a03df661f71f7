Run 2: region guides refused
============================

Run 1 showed branches and arbiters away from their segments and channels. This run put the registers
and clock gates of each branch into a region over its segment, those of each bank pair's arbiters into
a region over their pin channel, and those of the west units into a region west of the bank row.

Global placement stopped at once::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type: cells of
    no region, buffers of ports and clock trees among them, need rows outside.
    [ERROR GPL-0301] Utilization 5147.407 % exceeds 100% in region top-level.

The router treats every region as a fence that shuts out all cells outside its group. After flat
synthesis only registers keep their unit's name, so the logic of each unit, and every buffer that repair
adds to it, would have been kept out of its own unit's area. With the regions covering the die, the rest
of the logic had 107 um2 of rows left.

Regions were dropped. Run 3 holds chosen registers at fixed places while the placer runs and then
releases them, which leaves the logic and the repair buffers free.
