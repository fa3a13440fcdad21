Release 3.1 layout closure
==========================

Release 3.1 lays both levels out again with ``clk`` at 7.5 ns, on release 3.0's outline, pins, stripes and
macros. The first layout at 7.5 ns (commit ``de7116a``, which changed only the SDCs, the design files and the
goals) already met setup and hold at both levels. Sign-off's timing group (``signoff run --only timing``),
the flat timing, clock tree and clock slew checks then left four things to mend: one slew violation in the
partition, a partition macro clock pin at 0.298 ns against the 0.3 ns clock slew limit, the top's worst clock
pin at 0.270 to 0.295 ns, and the flops' window of the clock plan. Each was traced to its cause. The figures
below come from those timing runs, on sign-off's own extraction, and the last column from the layout of
commit ``f8f40c8``, which the release builds.

========================================  ===============  ===============  ===============
Figure, slow corner unless named          ``de7116a``      ``6ce221f``      ``f8f40c8``
========================================  ===============  ===============  ===============
partition setup, ``func``                 +0.244 ns        +0.268 ns        +0.268 ns
partition hold, fast                      +0.154 ns        +0.152 ns        +0.152 ns
partition slew violations                 6 pins, 1.215    0                0
partition worst clock pin                 0.298 ns         0.264 ns         0.264 ns
top setup, ``func``                       +0.426 ns        +0.525 ns        +0.516 ns
top hold, fast                            +0.136 ns        +0.139 ns        +0.136 ns
top worst clock pin                       0.270 ns         0.295 ns         0.267 ns
flat setup / hold (fast)                  +0.246 / +0.136  +0.267 / +0.115  +0.267 / +0.136
flops' window                             0.363 ns         0.293 ns         0.253 ns
partition macros ahead of the first flop  0.053 to 0.165   0.017 to 0.196   0.007 to 0.196
========================================  ===============  ===============  ===============

Slew behind the routed hold repair
----------------------------------

Sign-off's electrical check failed six partition pins at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer3609/A 1.215 ns (at most 0.8)

The routed ECO stage repairs slews first and hold after. At 7.5 ns its hold repair put a buf_1
(``hold6500``) ahead of a net whose two loads lie 300 um apart on the averager's memory test bus, and a buf_1
on 0.19 pF reads 1.2 ns. The stage now repairs slews and loads once more after the hold passes, in both
levels, and the partition has no slew violation.

Partition macro clock pins
--------------------------

A buf_4 leaf that the tree builder hung on two averager banks (four clock pins, A_CLK and A_BIST_CLK of each)
gave 0.298 ns at ``u_avg.u_ram_q.g_bank[0].u_macro/A_CLK``. Three fixes were tried at the clock tree stage:

* ``-max_slew 0.22`` on the partition's tree built another tree whose macros came 0.317 ns ahead of the first
  flop, past the plan's 0.3 ns, and the stage stopped.
* A buf_8 in place of the two weak leaves brought their banks 0.08 ns earlier, 0.311 ns ahead.
* A buf_8 beside the pins delayed those banks to 1.315 ns, after the first flops at 1.282 ns.

A buf_8 beside the leaf, driving only the macro pins that see a slow edge at placement (over 0.2 ns), keeps
the banks 0.05 ns later than before, ahead of every flop, and gives 0.264 ns at the worst partition clock pin.
The partition's setup gained 0.024 ns.

Top clock slew
--------------

The worst top pin moved with each layout of the top, from 0.270 ns at an inverter of a gated tree to 0.295 ns
at the inputs of four leaf buffers of ``clk_leaf_1``, all driven by one buf_1 (``clkbuf_5_4__f_clk_leaf_1``)
that the estimate at the tree stage gave 0.254 ns. The builder's aim of 0.22 ns holds at its own estimate
for most nets, and sign-off's slow corner reads about 16% slower. A tighter aim for the whole tree (0.20 and
0.18 ns) gave 0.290 and 0.282 ns but widened the flops' window to 0.362 and 0.339 ns, because the builder
then moved every branch. The tree stage now swaps a buffer inside the tree (one that drives only buffers)
for the next size where its loads see more than 0.24 ns at placement, which takes only
``clkbuf_5_4__f_clk_leaf_1``. Swapping the leaf buffers that drive registers as well moved those registers
0.09 ns ahead of the rest, so leaves keep their size. The worst top clock pin is then 0.267 ns, 33 ps inside
the limit.

Flops' window
-------------

The clock plan puts every flop of both levels in a window of 0.3 ns at the slow corner and every partition
macro up to 0.3 ns ahead of its opening. In the first layout the flops spanned 0.363 ns, from a correlator
register of ``u_rx3`` at 2.005 ns to the top's ``u_axis.g_entry[6].entry_data[26]`` at 2.367 ns. After the
fixes above they spanned 0.293 ns, with the partitions apart by 0.07 ns: the trunk leaves over ``u_rx0`` and
``u_rx3`` carry 11 sinks each against 228 and 48 over the middle two, so those two pins arrive first.

The tree stage already holds back a partition's clock pin behind delay buffers until its latest registers, by
its view, arrive with the mean of the top's flops. A buf_4 added more than that gap, so the loop never kept
one. A buf_16 adds about 0.08 ns at that pin, and the loop now keeps one ahead of ``u_rx0`` and one ahead of
``u_rx3``. The flops then span 0.253 ns, from a correlator register of ``u_rx2`` at 2.035 ns to
``u_rx0/u_rbuf.a_data[6]`` at 2.288 ns, and the partition macros arrive from 1.838 to 2.028 ns, 0.007 to
0.196 ns ahead of the first flop. With a buf_8 in the loop the window was 0.327 ns, and with the leaf buffers
swapped as well 0.288 ns with one bank 4 ps after the first flop.

``make clock-tree-check`` now judges the window and the macros' lead at the slow corner and reports the other
corners. At the fast corner the flops span 0.153 ns, and the partition macros arrive from 0.807 to 0.899 ns,
up to 0.040 ns after the first flop (``u_timer.rep_count[8]`` at 0.859 ns). The top's registers on
``clk_leaf_0`` come earlier at the fast corner than at the slow one relative to the partitions, because the
ratio of their cell to wire delay differs. Hold at the fast corner, which sign-off times on every macro
input, passes at +0.152 ns in the partition and +0.136 ns flat.

Partition Metal2 edges
----------------------

The partition's global route still ends with gcell edges over the capacity that it keeps back for the detailed
router on Metal2 (2 edges after the first route and 6 after the repair at stage ``11_groute``, by 3 and 7
tracks, all with free tracks), at the corners of the averager banks described in
``prd_rx_metal2_3.0.rst``. Detailed routing leaves no violation.

Not checked
-----------

The tree variants were compared on sign-off's timing group, flat timing and the clock checks of the top
alone, with the partition of commit ``6ce221f``, which the later commits do not change. Power, IR drop, DRC
and LVS come from the release run.
