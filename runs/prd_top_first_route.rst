Top: first route to GDS
=======================

This run took the top from placement to a routed, filled database and a GDS with the four partition
copies, on the partition's routed abstract at RTL freeze (964.32 x 1,417.50 um) and the log at the east
end of the strip (see the record of the log's position). The die is 4,014.72 x 1,598.94 um. The whole
flow from the floorplan to GDS took under a minute on four threads.

Stages
------

Slacks are those of the flow's own sessions: the slow corner up to the clock tree and its repair, both
corners from hold repair on, estimates before detailed routing and the flow's extraction after it. The
figures are those of the last layout, with the margins that the sign-off runs below called for.

==============  ========  =========  ========  =========================================
Stage           Time (s)  WNS (ns)   Hold      Notes
==============  ========  =========  ========  =========================================
7_detail        2         +1.43      -0.38     ideal clocks, 12,426 cells, 272,485 um2
8_antenna       0                              938 diodes
9_cts           3         +1.30      -0.38     trunk, trees, insertion 2.02 ns by the views
10_resize       2         +1.30      -0.39
11_hold         1         +1.30      +0.10     both corners from here on
12_groute       4         +1.15      +0.06     no overflow, no antenna violation
13_route        10                             0 router markers
14_fill         0
final           1         +1.30      +0.08     extracted, 13,913 cells, 289,464 um2
==============  ========  =========  ========  =========================================

TNS was 0 at every stage. The final database in both modes, worst of each path group:

=====  ======  ==============  ==============  ==============
Mode   Corner  Setup clk (ns)  Setup, resets   Hold (ns)
=====  ======  ==============  ==============  ==============
func   slow    +1.297          +2.634          +0.297
func   fast    +2.812          +5.942          +0.078
shift  slow    +26.987         +2.510          +0.297
shift  fast    +28.502         +5.717          +0.078
=====  ======  ==============  ==============  ==============

The worst setup path in the functional mode runs from receiver 3's scan output to ``scan_out[1]`` on the
west edge, across the die against the 4.2 ns budget.

Clock tree
----------

``clk`` enters at the middle of the north edge and feeds a trunk of six buffers: one at the port, a root
at the middle of the four partition clock pins, a repeater halfway along each half and a branch point
between each pair of partitions, which drives one leaf buffer above each partition's clock pin. Every path
from the port to a leaf passes five buffers of the same size over the same length of wire. The tree builder grew the trees behind the
five clock gates first and then one tree below each leaf, with the partitions' pins at the latency of their
views:

.. code-block:: text

   clock: trunk root at 1629.36 um, branch points at 625.68 and 2633.04 um, leaves at 123.84 1127.52 2131.20 3134.88 um
   clock: u_rx0 pin behind 0 delay buffers at 0.886 ns, its registers from 1.584 to 1.892 ns by its view
   clock: 2866 top flops from 1.854 to 2.022 ns, mean 1.970 ns
   clock: log clock pins from 1.876 to 1.876 ns
   clock: insertion 2.022 ns at most, skew 0.439 ns, across both levels by the views

No partition pin needed a delay buffer in this run, since its latest registers already arrived within half
a buffer of the top's flops. The first build, with the gated trees in the same call as the leaves, put
their registers 0.4 to 0.7 ns after the rest and gave 1.38 ns of skew by the views. ``reg_clk`` has its own
tree of 14 buffers for its 81 registers.

Flat timing over the routed top and four partition copies, from the clock port to every register and macro
clock pin (11,811 pins), on sign-off's extraction of both levels:

=======  ===============  =========  ===========
Corner   Insertion (ns)   Skew (ns)  Limit
=======  ===============  =========  ===========
slow     1.752 to 2.183   0.430      5.1 and 0.6
fast     0.752 to 1.001   0.250      5.1 and 0.6
=======  ===============  =========  ===========

The earliest pins are the partitions' SRAMs, which are clocked ahead of the flops on purpose.

Capacitance at sign-off
-----------------------

The first sign-off of this layout failed the electrical check on six buffer outputs at the slow corner,
up to 326 fF against 300 fF, and on one log output at the typical corner:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst rebuffer1622/X 326.3 fF (at most 300), rebuffer1509/X 313.4 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_log.u_ram.u_macro/A_DOUT[13] 64.31 fF (at most 64)

These were chains that setup repair rebuffers up to the full limit, on long nets whose estimate before
routing comes lower than sign-off's extraction. A margin of 15% left eight pins over, because the second
pass of the design rule repair came before setup repair. With the repair run again after setup and after
hold repair, 15% left one delay cell at 303.8 fF, and 25% left none. The same run failed LVS, because the
top's GDS held an older copy of the partition's layout than its LEF, and passed once the GDS was merged
again.

Hold in flat timing
-------------------

Flat timing counts the port budgets from the mean clock arrival over both levels, which the partitions'
earlier SRAMs and flops pull below the top's own mean. With a hold margin of 0.05 ns an input port's
register missed hold there at the fast corner, although the top alone met it:

.. code-block:: text

   fast func worst hold -0.006 ns from mbist_din[0] to u_mbist.din_q[0]$_DFF_P_/D

Hold is now repaired 0.1 ns beyond the constraints, which took 82 hold buffers, and flat timing passes:

.. code-block:: text

   flat timing: slow func setup 0.739 ns, hold 0.300 ns, 3 s
   flat timing: fast func setup 2.699 ns, hold 0.039 ns, 3 s
   clock tree: PASS
   flat timing: PASS

The flat setup figure is the partition's own SRAM read path, inside receiver 1.

Sign-off
--------

The last sign-off passed at every check. The full run took about 20 minutes on four cores, most of it in
the kit's DRC deck:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1162 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=2.91e+05 wire_length_um=1.7881e+06 power_mw=118.69 period_ns=8.51 setup_slack_ns=1.3377 hold_slack_ns=0.046718 ...
   SIGNOFF PASS prd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The run before it failed the gate-level simulation on the RAM wrapper's check of accesses next to a change
of BIST_EN, in the first cycle from a random start, and the levels check on a partition report that was
not yet complete. Both passed once the wrapper held its check until a cycle after reset and the partition's
sign-off was complete. The run's figures are in ``signoff.csv`` for the record check.

Not checked
-----------

The antenna diodes at the partitions' pins are not seen by sign-off's antenna check, which reads the
abstract's own antenna values, and the stricter antenna deck was not run on the top's GDS. The clock slew
limit on clock paths is not set in the constraints, so no slew of the tree was measured beyond sign-off's
clock check. The congestion map's use figures are estimates drawn from the router's routes and not the
router's own capacities.
