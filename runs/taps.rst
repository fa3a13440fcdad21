Correlator taps from the first placed cell count
================================================

The specification plans about 83,000 cells as placed, with 16 taps and 12 to 24
accepted. The taps were set from the first placement of both levels, at 16 taps,
with the synthesized counts beside it. Cells are standard cells without fill;
the final figures include the clock tree, hold buffers, tie cells and antenna
diodes.

==========================  =========  ===========  ==========================
Level                       Synthesis  First place  Final (12 taps, routed)
==========================  =========  ===========  ==========================
``prd_rx`` at 16 taps       18,571     20,974
``prd_top`` at 16 taps      9,694      12,461
Block at 16 taps                       96,357
``prd_rx`` at 12 taps       17,274     19,371       20,286 (sign-off)
``prd_top`` at 12 taps      9,424      11,965       14,022 (final DEF)
Block at 12 taps                       89,449       95,166
==========================  =========  ===========  ==========================

A tap costs about 332 synthesized cells a receiver (16,976 cells at 12 taps,
18,315 at 16, 19,712 at 20 and 20,964 at 24, in a synthesis with the same
constraints), or about 1,450 placed cells for the block. At 16 taps the first
placement already held 13,000 cells more than planned before the clock tree
and hold cells, so the lowest accepted count, 12, comes nearest 83,000, and
``rtl/prd_pkg.sv`` sets it.

The final block still holds about 12,000 cells more than planned. The main
contributors, from the placed reports, are the tie cells (591 a partition at
16 taps, one for each tied SRAM mask and delay pin), about 470 hold buffers a
partition on the SRAM inputs, and 939 antenna diodes at the top beside the
partitions' pins. Sharing the tie cells would save about 2,300 cells and has
not been tried.
