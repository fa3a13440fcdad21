Release 3.0 layout closure
==========================

The second whole sign-off run of release 3.0 (commit ``26fcdd1``, ``signoff_3.0_first.rst``) left two
antenna nets at the top's partition scan inputs and two ``reg_clk`` tree pins at 0.302 ns against the
0.3 ns clock slew limit. Both were fixed at their cause, and a whole ``make signoff`` of commit ``eebce5c``
in a clean clone with an empty HOME, on CPUs 0 to 7 at the project's 8 threads, then failed only on the
record of figures, on the lock of a scratch copy of the limits beside that clone, and at the top on the
levels check, which reads the partition's verdict. The figures below come from that run.

Antenna at the partition scan inputs
------------------------------------

Sign-off found two top nets over the limit on Metal4:

.. code-block:: text

   Net: net2607
     Pin:   u_rx3/scan_in[0] (prd_rx)
       Layer: Metal4
         Cumulative area ratio:  274.27
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The partition's abstract does give its inputs their gate area, but for the layer on which the partition's
own wires reach the gate. Inside the partition the pin's wire runs 117 um south on Metal4 and reaches the
delay cell ``input4741`` only through a Metal5 jumper, so the LEF reads:

.. code-block:: text

   PIN scan_in[0]
     ANTENNAPARTIALMETALAREA 23.509900 LAYER Metal4 ;
     ANTENNAGATEAREA 0.109200 LAYER Metal5 ;

The router's antenna check honours the layer and sees no gate behind the pin until Metal5, and the stricter
deck on the merged GDS, which reads the real wires, finds the same. Sign-off's check takes the gate area for
every layer and charges the top's Metal4 wire to it. The top's route of ``net2607`` reached its driver,
the repair buffer ``rebuffer2607``, only through Metal5, so the driver's drain did not protect the Metal4
wire either. ``top_antenna.tcl`` had put no diode at a partition input driven by a top cell on the
assumption that the driver joins the net on Metal1.

The abstract now gives each input's gate area for every layer (143 pins, 42 of which were given on Metal5),
so the top's repair judges every input of every partition copy as sign-off does. ``top_antenna.tcl`` still
puts diodes only at inputs driven by another partition and at top gates that a partition drives, and leaves
the inputs driven by top cells to the repair. The layout of ``eebce5c`` needed no repair there, and
sign-off's antenna check passed at the top. ``make antenna-check`` runs the router's check on both routed
levels with the new abstract and fails on any net over the limit. Its bad case, ``make
antenna-check-bad``, holds the two nets of the ``26fcdd1`` top with their wiring and now fails:

.. code-block:: text

   antenna check: net net2607 at u_rx3/scan_in[0], Metal4 ratio 490.88 against 200.00
   antenna check: net net2615 at u_rx2/scan_in[0], Metal4 ratio 433.08 against 200.00

The router's check adds the pin's partial Metal4 area inside the partition, so its ratios stand above
sign-off's 274 and 216. With the abstract as the writer leaves it, the same check passes both nets.

``reg_clk`` root slew
---------------------

The register port's flops sit about 0.55 mm east of the west edge, and the port's own driver carried the
whole wire to the two ``inv_16`` cells at the top of the tree. A ``buf_16`` now stands beside the port in the
nearest strip row and drives that wire, and the tree is built below it:

.. code-block:: text

   before: clkbuf_1_0__f_reg_clk/A (sg13g2_inv_16) 0.302 ns, limit 0.300 ns (slow corner)
   after:  clkbuf_1_0__f_reg_clk_trunk_port/A (sg13g2_inv_16) 0.113 ns, limit 0.300 ns (slow corner)

The worst pin of the ``reg_clk`` tree is now 0.113 ns at the slow corner, 0.187 ns inside the limit. The
register port's flops arrive at 0.377 to 0.386 ns at the slow corner. The top's worst clock pin is on the
``clk`` tree, ``clkbuf_leaf_12_clk_leaf_1/A`` at 0.298 ns at the slow corner in both modes, where the four
leaf buffers of ``clkbuf_3_5__f_clk_leaf_1`` leave 2 ps of the limit. The previous layout's worst ``clk`` pin
was below 0.302 ns, and the routing changed with the new buffer.

Partition Metal2 edges
----------------------

The four gcell edges over the adjusted capacity stay. ``prd_rx_metal2_3.0.rst`` traces them to the averager's
memory test bus and the I banks' address and enables, which must pass west of the macro column and turn at
the banks' pin corners, shows that the routed layout uses at most 11 of the 15 real Metal2 tracks across any
of them with no detailed routing violation, and records blockage trials that cleared the first route but
not the repair's, at a cost in setup and hold.

Wrapper checks
--------------

The wrappers' check of accesses next to a BIST_EN change and the banked wrappers' check of a cycle's two banks
skipped a fixed 1,000 time units. They now start at the eighth successive ``clk`` edge with ``rst_n`` low,
in code that runs in simulation alone, and stay on through every later reset. The netlists of both IHP levels
and the sky130 top are byte-identical to those before. ``make wrapper-checks`` drives each wrapper at its
pins on both kits, and ``make wrapper-checks-bad`` fails each check once at cycle 36 or 40, inside the first
microsecond, and fails the bench's memory test with the partition's BIST enable stages given their reset again
(row R1 of the review).

Clock gates
-----------

The specification's table of clock gates now gives release 3.0's flop counts from the routed netlists, and
``make power-units`` fails where a count differs. Eight gates moved against release 2.1, and every share stays
within the table's.

Results
-------

.. list-table:: Sign-off runs of commit ``26fcdd1`` and commit ``eebce5c``, ``clk`` at 8.0 ns
   :header-rows: 1

   * - Figure
     - ``26fcdd1``
     - ``eebce5c``
   * - Sign-off checks failed, ``prd_rx``
     - record
     - record, and lock of the scratch copy
   * - Sign-off checks failed, ``prd_top``
     - antenna, levels, record
     - levels, record, and lock of the scratch copy
   * - Setup slack, ``prd_rx`` and ``prd_top``
     - +0.762 ns, +0.995 ns
     - +0.762 ns, +1.323 ns
   * - Hold slack, ``prd_rx`` and ``prd_top``
     - +0.151 ns, +0.139 ns
     - +0.151 ns, +0.138 ns
   * - Flat timing, setup and hold
     - +0.761 ns, +0.139 ns
     - +0.761 ns, +0.137 ns
   * - Flat ``clk`` insertion and skew, slow corner
     - 2.274 ns, 0.405 ns
     - 2.240 ns, 0.384 ns
   * - Worst clock slew, ``prd_top``, slow corner
     - 0.302 ns (``reg_clk``), FAIL
     - 0.298 ns (``clk``), ``reg_clk`` 0.113 ns
   * - Antenna nets over the limit, ``prd_top``
     - 2
     - 0
   * - Block power and the top's own cells, typical corner
     - 90.18 mW, 4.23 mW
     - 90.19 mW, 4.24 mW

The partition's layout did not change, and its routed DEF is byte-identical between the two runs of the
closure's layout, one built step by step and one from a clean clone. The lock check failed in the clone because
the scratch folder beside it held release 2.1's limits. It passes in the project and in every later clone.

Not checked
-----------

The top's repair of an antenna at a partition input was not seen to act, because no such net arose in the
new layout. The ``clk`` tree's 2 ps of slew margin at ``clk_leaf_1`` was left as routed. The flops' clock pins
span 0.323 ns at the slow corner (``make clock-tree-check``, pins at the midpoint of their early and late
arrival), from a correlator register of ``u_rx3`` at 1.917 ns to the top's ``u_port3.dly_delay[12]`` at
2.240 ns, 0.023 ns over the 0.3 ns window of the specification's clock plan, and the partition macros arrive
from 0.062 ns before the earliest flop to 0.044 ns after it. The flat skew of 0.384 ns is inside its 0.6 ns
limit, and the tree was not tuned for the window.
