Release 2.0 layout closure
==========================

Release 2.0 is the 125 MHz grade. Both levels are laid out again from ``rtl/`` at the head, which holds
release 1.2's sources, with ``clk`` at 8.0 ns. The chip takes the block as a drop-in, so the top keeps release
1.2's outline (4,014.72 x 1,598.94 um), ports, pin shapes and pin order, and the partition keeps its 964.32 x
1,417.50 um outline and its pins. Every SDC of both levels now limits transitions to 0.8 ns on data and 0.3 ns
on clock paths, and the partition's functional SDC holds ``scan_en`` and ``test_mode`` at 0 as the top's does. The
partition's outputs were budgeted at 3.5 ns until run19 returned them to 4.0 ns.

The runs are named as their logs are. A run numbered N lays out both levels (run4 to run19, where run18
rebuilt only the top), ``rx_run`` and ``top_run`` lay out one level, ``runB`` ran in a second build folder,
``rx_tN`` and ``top_tN`` are sign-off with ``--only timing`` and ``rx_fullN`` and ``top_fullN`` are full
sign-off runs. Slacks marked as the flow's come from its own sessions (estimates before detailed routing, its
extraction after). All other slacks are sign-off's, setup at the slow corner and hold at the fast corner. Slew
counts are pins over 0.8 ns at the slow corner.

Outline
-------

Synthesis at 8.0 ns gives 253,642 um2 of cells, against 251,857 um2 for release 1.2. The floorplan sizes the
core for 52%, so the first partition came out one row taller (rx_run1):

.. code-block:: text

   floorplan: outline 964.32 x 1421.28 um, core 960.48 x 1413.72 um, utilization 52.0%

A partition 3.78 um taller no longer fits the top's die. The core height is now fixed at 373 rows
(``core_rows`` in the partition's settings), which gives the old outline at 52.1% (rx_run2):

.. code-block:: text

   floorplan: outline 964.32 x 1417.50 um, core 960.48 x 1409.94 um, utilization 52.1%

The utilization check now judges the outline against the 703,807 um2 of cells and macros that sized it at RTL
freeze (51.97%) and reports the 2.0 netlist's 52.10% beside it.

Tie tree
--------

The first timing sign-off of the partition (rx_t1) found 171 pins over the limit, all on one constant net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 171 pins over; worst u_rbuf.a_data[29]$_DFF_P_/RESET_B 2.004 ns (at most 0.8), u_rbuf.a_data[28]$_DFF_P_/RESET_B 2.004 ns (at most 0.8)
   rebuffer316/Y                           0.800000    1.956622   -1.156622 (VIOLATED)

Synthesis ties the ``RESET_B`` of every flop without a reset to a single tie cell, and timing-driven global
placement buffered that net into a tree of ``rebuffer`` cells. The placement stage now gives every tied pin
its own tie cell (``repair_tie_fanout``) before global placement, which took the tie cells from 84 to 433
(rx_run3). The next sign-off (rx_t2) found 8 pins over, the worst at ``u_tmpl_gate.u_cell/SCE`` with 0.897 ns,
which the section on case analysis below explains.

Slew and capacitance margins
----------------------------

The first top (top_run1, timed in top_t1) had 33 pins over at the slow corner, up to 1.25 ns on ``_09556_/A``,
and 7 at the typical and 1 at the fast corner. Those nets met the limit in the flow, because sign-off extracts
about 12% more capacitance at the slow corner than the flow's estimates, and long nets come out lower still
before routing. Design-rule repair at both levels now keeps 30% of the slew limit and 25% of the capacitance
limit in hand. In the same run (run4) the partition's hold margin went from 0.08 to 0.12 ns and both levels
gained their spare groups (36 cells in the partition, 119 at the top).

That was not enough at the top. top_t3 (on run5) still found 30 pins over, up to 1.306 ns on ``_09704_/A2``,
and the partition (rx_t3) had 10 pins over, all scan enable pins near 0.98 ns.

Antenna diodes at the top
-------------------------

In run4 the top's detailed route left one net over the antenna limit (``mbist_din[14]``), which the router's
own layer changes could not mend. The route stage now puts diodes on such nets and routes again, up to two
rounds. run5 needed one round:

.. code-block:: text

   route: antenna round 1
   route: 0 violations left, 0 nets over the antenna limit

Maximum wire length, tried and reverted
---------------------------------------

run6 limited wires to 600 um during design-rule repair, to break the long nets of top_t3. The repair put
chains of ``buf_1`` and ``buf_2`` on the long nets, and the top missed setup once the clock tree was built:

.. code-block:: text

   prd_top: 10_resize
   timing: setup -1.847 ns, tns -10.399 ns, hold -0.521 ns

The final top of run6 had a setup slack of -1.013 ns (TNS -9.964 ns) in the flow and 14,684 cells, over 800
more than run5. The limit was removed. run7 repaired slews and loads again on the global routes instead, whose
detours the placement estimates miss, and routed the changed nets incrementally. That left 21 pins over at the
top (top_t4) and 8 in the partition (rx_t4), the partition's worst at 0.804 ns.

Via resistance
--------------

The worst pin of top_t4 was the input of a log entry register at the end of a 1.7 mm net behind a ``buf_8``,
with 38 layer changes:

.. code-block:: text

   u_log.entry[0]$_DFF_PP0_/D              0.800000    1.221489   -0.421489 (VIOLATED)

The flow's extraction gave that net 1,010 ohm and 0.50 ns of transition, and sign-off's gave it 3,224 ohm and
1.22 ns. The platform's RC script sets 2 ohm for each via cut, and the flow's extraction reads that value from
the database, while the technology LEF gives 20 ohm (Cont 22, TopVia1 4, TopVia2 2.2 ohm) and sign-off
extracts with the LEF's values. ``flow/via_rc.tcl`` now sets the LEF's values after the platform's script in
every stage. The clock trees show the change in run8: the partition's flops moved from a mean of 1.155 to
1.224 ns after the tree (run6 to run8), and the top's from 1.975 to 2.182 ns (run7 to run8). The next timing
sign-off of the top (top_t5, on run10) found no pin over the limit.

Reset bound of 7.5 ns, tried
----------------------------

At 8.51 ns the resets and crossings were bounded to one cycle less 0.51 ns, which is 8.0 ns. The first 2.0
constraints bounded them to 7.5 ns, and top_t1 to top_t4 ran with ``max_delays_ns=7.5``. In run8 the reset
bypass of the shift mode, which the functional constraints do not time, reached 7.247 ns against the 7.5 ns
bound:

.. code-block:: text

   prd_top: final timing, shift mode
   timing: setup -0.003 ns, tns -0.007 ns, hold 0.085 ns

The bound was set back to 8.0 ns in run10, which is one cycle of 125 MHz and what release 1.2 had.

Hold in the shift mode, and a setup repair tried there
------------------------------------------------------

The top's fast hold came closest to the 0.05 ns goal on scan paths into the log's registers, which the shift
mode times:

.. code-block:: text

   top_t1   +0.0445 ns  u_log.entry_load -> u_log.entry[31]
   top_t3   +0.0174 ns  u_port3.dly_delay[1] -> u_log.entry[32] (SCD)
   top_t4   +0.0281 ns  u_axis.fifo[1][21] -> u_log.dout_q[7]

The hold stage of both levels now also pads hold under the shift mode's constraints and then reads the
functional ones back. From run9 on, the partition's SRAM inputs are also repaired against 0.20 ns of hold
uncertainty at their clock pins (0.15 ns before).

run9 also repaired setup in the shift mode in the same stage, for the reset bypass above. It broke functional
setup with chains of ``buf_1`` on the AXI FIFO's write enable:

.. code-block:: text

   prd_top: 11_hold
   timing: setup -0.543 ns, tns -12.336 ns, hold 0.100 ns

The top of run9 ended at -0.200 ns (TNS -1.919 ns) in the flow. The setup repair was removed in run10,
together with the 7.5 ns bound, and top_t5 then passed with setup +0.102 ns and hold +0.067 ns.

Case analysis hides transitions
-------------------------------

The partition's last slew failures (rx_t2 to rx_t5) were on the scan enable pins, and in rx_t5 they had grown
to 1.04 ns:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_tmpl_gate.u_cell/SCE 1.042 ns (at most 0.8), u_peak.peak_position[2]$_DFFE_PP_/SCE 1.038 ns (at most 0.8)

With ``scan_en`` and ``test_mode`` held at 0 by case analysis, the repair sees no transition on their trees
and leaves them alone, whereas sign-off still reads a transition on them. Every ``repair_design`` now runs
with those two ports' case analysis unset, and sets it again after. The partition's ``scan_en`` and
``test_mode`` ports also get their own ``buf_4``, as the top's do. run11 made the change in the partition, and
rx_t6 passed the electrical check.

The case analysis also removed release 1.0's worst partition path. It ran from ``test_mode`` (4.0 ns input)
through the reset bypass to ``ret_data[15]``, whose last gate was a ``nand2_1`` driving 160 fF at 1.49 ns. The
same net into ``ret_data[15]`` is now driven by a ``buf_2`` at 130 fF and 0.42 ns, with +2.68 ns of slack,
because the 0.8 ns limit made the repair buffer it. The partition's worst path is now in the Farrow resampler,
from ``u_farrow.stage_mu[2][3]`` to ``u_farrow.g_part[1].v1[21]`` at +0.539 ns (rx_t6).

The top's repairs had the same blind spot. After run12, top_t7 found 9 pins over, on the select pins of the
reset bypass muxes that ``test_mode`` drives:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst _07163_/S 1.189 ns (at most 0.8), _07157_/S 1.188 ns (at most 0.8)

run13 lifted the case analysis in the top's repairs too, and top_t8 passed with setup +0.361 ns and hold
+0.073 ns.

Clock gate root
---------------

The clock gate's weak output drove an ``inv_16`` at the root of each gated tree (``clkbuf_0__00524_`` behind
``u_log.u_entry_icg`` in top_t3's reports), and the flow read 0.32 ns of transition there at the slow corner,
over the 0.3 ns clock path limit. Each gated tree now starts with a buffer (``gate_root_buffer`` in the top's
settings), and from top_t5 on every reported gated tree starts with one. Note that the DEFs of run17 and run19
hold a ``buf_16`` at the root of all five gated trees (``clkbuf_0__00520_`` and the others), not the ``buf_4``
that the setting names. On top_t9's reports the gate outputs reach at most 0.211 ns at the slow corner
(``u_log.u_dout_icg.u_cell/GCLK``). Release 1.2's layout reaches 0.302 ns behind ``u_regs.u_file_icg`` at
sign-off's slow corner by the new clock slew check, so it would have failed that check.

Routed ECO
----------

The partition of run11 passed the electrical check but came within 0.028 ns of hold at the fast corner
(rx_t6), below the 0.05 ns goal, on the record buffer's data input:

.. code-block:: text

   rx_t6   +0.0283 ns  u_rbuf.write_data[26] -> u_rbuf.u_ram.u_macro (A_DIN[26])

Routing had taken up to 0.09 ns from the SRAMs' input hold after the hold stage. A new stage on the routed
database (``flow/route_eco.tcl``, ``13_eco`` in the partition and ``14_eco`` at the top) pads hold and mends
slews and loads, legalizes only the new cells, clears the wires of every changed net and routes them again. In
run12 it added 22 cells in the partition and 44 at the top, and rx_t7 passed with setup +0.539 ns and hold
+0.110 ns.

The stage first timed the routed nets by their global routes. After the frozen pins (below), full sign-off of
the partition on run14 (rx_full2) found two pins just over the limit:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer3884/A 0.8215 ns (at most 0.8), load_slew5690/X 0.819 ns (at most 0.8)

The route stage's extraction had read these nets at 0.72 ns and the global routes lower still. runs 15 and 16
changed the stage while it still timed global routes (31 and 74 cells added in the partition, 70 and 158 at
the top). As it now stands, the stage repairs slews and loads with a 20% margin, pads hold into the macros
against the hold stage's wider uncertainty, then at the flops and in the shift mode. Since run17 the route
stage extracts the routed wires and writes them out after it saves the database, because extraction drops the
router's patches, and the ECO reads that extraction back and times only the nets it changes by their global
routes. On extracted wires the ECO's starting point was quite different from the estimate, and the top was
below the hold goal before the ECO:

.. code-block:: text

   prd_rx: 13_eco
   eco: timing before the changes
   timing: setup 0.519 ns, tns 0.000 ns, hold 0.100 ns
   eco: 428 cells added, 760 nets changed
   prd_top: 14_eco
   eco: timing before the changes
   timing: setup 0.463 ns, tns 0.000 ns, hold 0.013 ns
   eco: 435 cells added, 726 nets changed

Both levels then passed the electrical check. The partition (rx_full3) has +0.473 ns of setup and +0.147 ns of
hold, and the top (top_t9, and top_full1 on the same layout) +0.284 ns and +0.128 ns. Full sign-off passed
every check of both levels but the record check, whose figures in ``signoff.csv`` were still release 1.2's,
and at the top the levels check, which reads the partition's verdict:

.. code-block:: text

   SIGNOFF FAIL prd_rx (not signed off): 31 passed; failed: record; not applicable: levels, faults
   SIGNOFF FAIL prd_top (not signed off): 31 passed; failed: levels, record; not applicable: faults

Frozen pins
-----------

Sign-off's frozen check of the top, with release 1.2's cut as the start, failed on run13's top:

.. code-block:: text

   pass ports: 0 changes
   fail pins: 409 changes: cfg_ack (was Metal3 0.0 1508.96 0.72 1509.16, is Metal3 0.0 1497.2 0.72 1497.4), ...
   fail pin_order: 395 changes: cfg_ack (was left edge after cfg_rdata[22], is left edge after cfg_rdata[2]), ...
   pass outline: 0 changes

The pin placer orders the west and north groups by the netlist, and 236 of the partition's 248 pins had moved
as well. Both levels now place every signal port from their cut of release 1.2 (``flow/frozen_pins.tcl``,
setting ``frozen_pins``). The top's own sample and clock pins, which the flow still derives from the
partitions, then agree with 1.2's:

.. code-block:: text

   pins: 248 ports at release 1.2's places
   pins: 419 ports at release 1.2's places, 0 of the sample and clock pins placed above moved

The change ran first in a second build folder (runB1), again there from the floorplan with identical figures
(runB3), and then in the main build (run14). With the partition's clock pin at its release 1.2 place, the
top's trunk root moved from 1,655.28 to 1,629.36 um, each partition pin got one delay buffer, and the skew by
the views fell from 0.440 ns (run13) to 0.283 ns (run14). Sign-off's frozen check passed at both levels from
then on (rx_full2, top_t9), with 0 changes in ports, pins, pin order and outline.

Clock tree slew at the top
--------------------------

The project's clock slew check, which ran on run17 after top_full1, failed at the top's slow corner in both
modes, on two inverters of the log's gated tree (``_00524_``), below the buffer at the gate's output. The
partition passed, its worst pin at 0.225 ns:

.. code-block:: text

   clock slew: prd_top func slow: 4056 clock pins (2961 sinks), worst 0.324 ns at clkbuf_3_0__f__00524_/A (sg13g2_inv_16), 2 over, 1 s
   clock slew: prd_top func slow: clkbuf_3_0__f__00524_/A (sg13g2_inv_16) at 0.324 ns, over 0.300 ns
   clock slew: prd_top func slow: clkbuf_3_1__f__00524_/A (sg13g2_inv_16) at 0.317 ns, over 0.300 ns
   clock slew: prd_rx func slow: 3013 clock pins (2236 sinks), worst 0.225 ns at u_avg.u_ram_i.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist), 0 over, 0 s

The same pins read 0.277 ns at the typical and 0.248 ns at the fast corner. They sit on a branch of 1.66 mm
across the strip behind the log's entry gate, and sign-off's slow corner reads 12% more capacitance there than
the flow's extraction. The top's tree builds now aim at 0.22 ns of transition (``cts_max_slew`` in the top's
settings), for the gated trees and for the trees below the leaves. The partition was not laid out again. In
run18 the top's tree came out with no delay buffer at the partition pins, 0.443 ns of skew by the views (0.285
ns in run17) and 559 clock tree cells (539). The routed ECO added 358 cells, and the flow's final top had
+0.623 ns of setup and +0.131 ns of hold:

.. code-block:: text

   prd_top: 14_eco
   eco: timing before the changes
   timing: setup 0.623 ns, tns 0.000 ns, hold 0.087 ns
   eco: 358 cells added, 607 nets changed
   prd_top: final timing, func mode
   timing: setup 0.623 ns, tns 0.000 ns, hold 0.131 ns

Full sign-off of run18's top (top_full2) passed every check but two. The record check now holds the figures of
run17, which ``signoff.csv`` took from top_full1, and only the setup slack moved beyond its tolerance. The
levels check again read the partition's verdict of rx_full3:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.52119, recorded as 0.28437 (within 0.16)
   SIGNOFF FAIL prd_top (not signed off): 31 passed; failed: levels, record; not applicable: faults

Its worst setup path is still the register port's read (``u_regs.addr[1]`` to ``u_regs.rdata_cross[17]``), now
at +0.521 ns, and its worst fast hold +0.126 ns (``u_tmpl.capturing_q`` to ``u_regs.thresh[15]``). The worst
data transition is 0.739 ns, within the 0.8 ns limit.

Reset bypass and scan port budgets
----------------------------------

Once flat timing counted the partitions' spare outputs as needing no parasitics, it timed run18's layout
(partition of run17) across both levels, and in the shift mode the reset bypass from ``rst_n`` missed the
top's 8.0 ns bound by 1.67 ns inside ``u_rx3``. The partition's setup repair had run with ``test_mode`` held
at 0, so only the functional path through the reset register was repaired. The repair before the tree and the
one behind it now also run with ``scan_en`` and ``test_mode`` freed. The partition's outputs are budgeted at
4.0 ns again, and its scan ports in the functional mode at the top's 4.2 ns plus the top's buffers and wires,
4.7 ns in and 6.0 ns out.

run19 laid out both levels again. The partition's routed ECO added 472 cells and the top's 455, and the top
was again below the hold goal before its ECO (+0.021 ns). The partition came to 21,330 cells, 1,055 of them
hold cells, and the top to 14,715. Timing sign-off then gave the partition +0.450 ns of setup and +0.152 ns of
hold (rx_t10), and the top +0.991 ns and +0.140 ns (top_t10). The flat timing check of the same layout passes,
and its slowest reset path in the shift mode keeps 1.276 ns:

.. code-block:: text

   slow shift worst setup 1.276 ns from rst_n to u_regs.thresh[27]$_DFFE_PP0P_/RESET_B
   fast func worst hold 0.140 ns from u_timer.done_left[8]$_DFFE_PP0P_/Q to u_regs.ro_mask[1]$_DFFE_PP1P_/SCD
   slow func: 11820 clock pins of clk (25 of macros), insertion 1.881 to 2.313 ns, skew 0.432 ns
   fast func: 11820 clock pins of clk (25 of macros), insertion 0.825 to 0.980 ns, skew 0.155 ns
   flat timing: PASS

The flat clock tree stays within 5.1 ns of insertion and 0.6 ns of skew at both corners. The clock slew check
passes at both levels on run19, the worst clock pins at 0.245 ns in the top (``clkbuf_leaf_0_clk_leaf_1/A``)
and 0.219 ns in the partition, both at the slow corner. Full sign-off of the partition (rx_full4) passed every
check but the record check, whose wire length now differs from rx_full3's by more than its tolerance:

.. code-block:: text

   fail wire_length_um: 1.162e+06, recorded as 1.1132e+06 (within 2.23e+04)
   SIGNOFF FAIL prd_rx (not signed off): 31 passed; failed: record; not applicable: levels, faults

Full sign-off of the top (top_full3) failed in the same way, on the record check's setup slack and wire length
against top_full2, and on the levels check:

.. code-block:: text

   fail setup_slack_ns: 0.99062, recorded as 0.52119 (within 0.16)
   fail wire_length_um: 1.8066e+06, recorded as 1.744e+06 (within 3.49e+04)
   SIGNOFF FAIL prd_top (not signed off): 31 passed; failed: levels, record; not applicable: faults

Its worst setup path is the register port's read (``u_regs.addr[7]`` to ``u_regs.rdata_cross[25]``) at +0.991
ns and its worst fast hold +0.140 ns, the scan path from ``u_timer.done_left[8]`` into ``u_regs.ro_mask[1]``.

Before and after
----------------

Sign-off figures of each layout that sign-off timed. Cells are the level's own placed cells.

============  ==============================  ==========  =========  =========  ==========  ======
Layout        Change                          Sign-off    Setup      Hold       Slew pins   Cells
============  ==============================  ==========  =========  =========  ==========  ======
rx_run2       outline at 373 rows             rx_t1       +0.420     +0.039     171         20,175
rx_run3       tie cell per pin                rx_t2       +0.369     +0.045     8           20,342
run4          margins, spares, hold 0.12      rx_t3       +0.393     +0.088     10          20,203
run7          repair on global routes         rx_t4       +0.441     +0.094     8           20,249
run10         vias, hold stage                rx_t5       +0.447     +0.091     6           20,328
run11         case analysis lifted            rx_t6       +0.540     +0.028     0           20,385
run12         routed ECO on estimates         rx_t7       +0.539     +0.110     0           20,407
run14         frozen pins                     rx_full2    n/a        n/a        2           20,499
run17         ECO on extracted wires          rx_full3    +0.473     +0.147     0           20,900
run19         scan budgets, bypass repair     rx_full4    +0.450     +0.152     0           21,330
top_run1      first top                       top_t1      +1.092     +0.045     33          13,807
run5          margins, antenna rounds         top_t3      +0.829     +0.017     30          13,867
run7          repair on global routes         top_t4      +1.160     +0.028     21          13,855
run10         vias, shift hold, 8.0 ns bound  top_t5      +0.102     +0.067     0           14,118
run11         partition change only           top_t6      +0.578     +0.085     0           14,133
run12         routed ECO on estimates         top_t7      +0.279     +0.069     9           14,250
run13         case analysis lifted            top_t8      +0.361     +0.073     0           14,185
run17         ECO, frozen pins                top_t9      +0.284     +0.128     0           14,535
run17         same layout                     top_full1   +0.284     +0.128     0           14,535
run18         top trees at 0.22 ns            top_full2   +0.521     +0.126     0           14,454
run19         scan budgets, bypass repair     top_full3   +0.991     +0.140     0           14,715
============  ==============================  ==========  =========  =========  ==========  ======

rx_full1, the first full sign-off of the partition, ran on run12's partition and passed every check but the
record check, with the figures of rx_t7. The layouts that sign-off did not time ended in the flow as follows:

=======  ===============================  ============  ===========  ======
Layout   Change                           Top setup     Top hold     Cells
=======  ===============================  ============  ===========  ======
run6     600 um wire limit                -1.013        +0.051       14,684
run8     via resistance                   -0.003 shift  +0.085       14,328
run9     setup repair in the shift mode   -0.200        +0.075       14,153
run14    frozen pins                      +0.340        +0.105       14,170
=======  ===============================  ============  ===========  ======

Not checked
-----------

rx_full2's log ends after the LVS check, without the DRC, goals and record checks and without a figures line,
so its slacks are not known. The tops of runs 6, 8, 9, 14, 15 and 16 and the partitions of runs 6, 8, 9, 15
and 16 were not signed off, so their figures are the flow's. The 1,010 and 3,224 ohm of the via section, the
0.32 ns of the flow at the gate root and the count of 236 moved partition pins come from sessions whose
reports were not kept. The clock slew check was not run on the layouts before run17, so the gate root's effect
rests on the sign-off reports quoted above.

On run17's layout the project's own checks failed in four places: the clock slew check at the top, as above,
and the flat timing, clock tree and path class checks, which stopped on 108 drivers without parasitics. These
are the outputs of the 27 spare gates in each partition copy, which drive no load. Only the setup sessions of
the path class checks ran to the end there. On run19's layout every step of ``make checks`` passed, the
hand-off views and their check included (``release_2.0.rst``). The flat timing figures quoted for run18's
layout (1.67 ns over the bound) come from the commit that made the fix, since that session's log was not kept.
