Receiver partition: first route to GDS
======================================

This run took the partition from the synthesized netlist (16,840 cells, 2,230 flops, three SRAMs)
through the new stages to a routed, filled database and its GDS, with the widened averager band of
the congestion run. Every stage ran once, and none needed a second setting.

Stages
------

Setup and hold are the worst over the corners that the stage times. Stages up to the tree time the
slow corner with estimated wires and an ideal clock; hold repair and the stages after it time slow
and fast together. The final line is on extracted wires.

============  ==========  =========  =======  ==========  =================================================
Stage         Setup (ns)  TNS (ns)   Hold     Wall time   Notes
============  ==========  =========  =======  ==========  =================================================
7_detail      +0.66       0          -0.66    2 s         ideal clock, hold not repaired
8_cts         +0.61       0          -0.50    3 s         tree of 2,230 flops, budgets follow it
9_resize      +0.62       0          -0.50    2 s         repair behind the tree
10_hold       +0.60       0          +0.05    1 s         470 hold buffers, 44 cells resized
11_groute     +0.37       0          +0.05    1 s         no edge over capacity, 2 antenna diodes
12_route      n/a         n/a        n/a      7 s         0 router markers, 0 antenna nets
13_fill       n/a         n/a        n/a      1 s         fill cells only, no decap
final         +0.52       0          +0.06    1 s         extracted
============  ==========  =========  =======  ==========  =================================================

Clock tree
----------

The tree has a fanout of 8 at most, the kit's limit, and a skew bound of 0.3 ns. The SRAMs' twelve
clock pins came out 0.20 to 0.24 ns ahead of the flops' mean as the tree builder placed them. The stage
measures this and stops if a macro arrives after the flops' mean or more than 0.3 ns ahead of the
first flop.

.. code-block:: text

   clock: 2230 flops from 0.907 to 1.035 ns, mean 0.984 ns
   clock: 12 macro clock pins from 0.745 to 0.784 ns, 0.201 to 0.239 ns ahead of the flops' mean

In a trial on the previous netlist, before the constraints were read again with the tree marked as
built, 601 port registers missed hold by up to 1.01 ns, because the port budgets still counted from
the ideal clock. Read again, only the 173 SRAM inputs missed. In this run 288 endpoints missed the
repair's hold target, the worst by 0.60 ns at an SRAM data input. Hold repair ran against 0.15 ns of
hold uncertainty on the SRAM clock pins and a margin of 0.05 ns elsewhere.

What was not checked
--------------------

Global route and the timing after it use the flow's estimates. The stages do not model the 12% more
capacitance that sign-off extracts at the slow corner, which is why repair aims 0.1 ns above zero.
