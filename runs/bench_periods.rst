Bench at every clk period
=========================

The speed grade at 125 MHz needs a bench that holds at any ``clk`` period
before its layout work starts. Release 1.2's bench and vectors were run at
other periods with ``reg_clk`` at 40 ns, through ``scripts/check_periods.py`` on
the IHP RTL with the 1.2 copy of the sources (``build/metal/src``). Two runs
failed:

.. code-block:: text

   clk 7.7 ns, test=polarity: ERROR cycle 646433 (script 594933): the cycle in which a write acts is not fixed against its request
   clk 8 ns, test=profile: ERROR cycle 134813 (script 134813): the ARM sweep did not cross the end of the capture

The ARM sweep of ``test=profile`` lands an ARM around the end of a capture's
tap load. It left the position to the ratio of the clocks: each trial came one
stream period (2,575 cycles) after the last, which at 8.51 ns moves
``reg_clk`` by 0.79 ``clk`` cycles against the capture. At 8.0 ns that period
is exactly 515 ``reg_clk`` periods, so all 36 trials landed in the same cycles,
and every ARM came during the capture. Even at 8.51 ns only 4 of the 36 were
taken.

The TRIG_POL sweep of ``test=polarity`` read the taken cycle of a request at
the ``reg_clk`` edge that took it. Where that edge falls in the same time step
as a ``clk`` edge, the design samples the request one cycle later than the
bench counted. At 7.7 ns this happens in some trials and not in others, so the
old polarity seemed to judge edges up to 3 cycles after the request and the new
one from 3, and the bench found no fixed cycle W. Every later step that is
placed from W then failed. The same two weaknesses could have stayed hidden in
any stimulus placed by a count of ``clk`` cycles.

Fix
---

The host now plans a request at a ``reg_clk`` edge that it chooses ahead, from
the edge times of its own clock generators, and checks at the first ``clk``
edge after the taking edge that the design sampled it in the planned cycle.
Stimuli that must meet a write are placed from that taken cycle: the trig
edges of the TRIG_POL sweep, the trig and ``mbist_en`` changes around W, and,
in the ARM sweep, the whole trial. Before each trial the bench moves its cycle
count, and the sample stream with it, by the few cycles that put the planned
ARM's taken cycle exactly ``lead`` cycles after the capture's first sample.
The leads run from 30 to 65, one trial each. The reset sweeps of ``test=regs``
take their span from the longest of four measured transfers instead of fixed
ends of 46 and 51 cycles.

Every sweep now fails where it did not cross what it sweeps: the ARM sweep
needs both outcomes and one switch point, and an ARM taken at or after the
model's bound on the capture's end (48 cycles after its first sample) must
act; the reset sweeps need the reset before
the request at their first offset and after the acknowledge at their last,
reg_rst_n's write sweep needs a write performed without its acknowledge, the
ARM cut by reg_rst_n must be lost at the first offset and taken at the last,
and the stopped captures must include one that loaded no new tap and one that
loaded all. Each of these checks was seen to fail on a copy of the bench with
its sweep cut short, and the ARM sweep's bound on the RTL with the capture's
end moved two cycles later. The host also fails where it reaches a scripted
wait late, a reset edge that would fall on an edge of the other clock moves
0.1 ns later, and ``+reg_phase_ns`` offsets ``reg_clk`` against ``clk``. Only
``profile_script.hex`` changed among the vectors, for the new ARM sweep. The
review of the change, rows 37 to 41 of the design review, found the last three
of these fixes.

``make periods-check`` runs the twelve runs at 7.5, 8.0 and 8.51 ns, each with
``reg_clk`` offset by 3.3 and 7.3 ns, on both kits' RTL, and compares the
kits' records at each setting. Its bad case is release 1.2's bench at 8.0 ns.

Results
-------

The rows come from ``scripts/check_periods.py`` at 7.5, 7.7, 8.0, 8.25 and
8.51 ns on the IHP RTL, before with release 1.2's bench (commit ``f75e9c2``)
and after with commit ``d062bf3``. The ARM column gives trials taken and
ignored, the W column the last cycle after the taken cycle at which an edge is
judged by the old polarity and the first at which it is judged by the new one.

==========  =======  =============  =========  ========  ======  ==========
clk (ns)    Phase    Runs passed    ARM        Switch    W       Transfer
==========  =======  =============  =========  ========  ======  ==========
7.5         3.3      12 / 12        4 / 32     none      2, 3    48
7.7         3.3      11 / 12        5 / 31     none      3, 3    47
8.0         3.3      11 / 12        0 / 36     none      2, 3    45
8.25        3.3      12 / 12        4 / 32     none      2, 3    44
8.51        3.3      12 / 12        4 / 32     none      2, 3    42
7.5         both     12 / 12        19 / 17    46, 47    2, 3    48
7.7         both     12 / 12        19 / 17    46, 47    2, 3    47
8.0         both     12 / 12        19 / 17    46, 47    2, 3    45
8.25        both     12 / 12        19 / 17    46, 47    2, 3    44
8.51        both     12 / 12        19 / 17    46, 47    2, 3    43
==========  =======  =============  =========  ========  ======  ==========

The first five rows are before the change, the last five after it. The switch
column gives the last lead at which the ARM was ignored and the first at which
it acted, in cycles after the capture's first sample, and the transfer column
the longest register transfer measured, in ``clk`` cycles. Both kits gave the
same records at every setting of ``make periods-check``. On Verilator, which
sign-off's bench check uses, the twelve runs of commit ``d062bf3`` passed at
every period from 7.50 to 8.51 ns in steps of 0.01 ns, with ``reg_clk``
offset by 3.3 and by 7.3 ns (2,448 runs).

Sign-off
--------

A ``make signoff`` from a clean checkout of ``d062bf3``, with an empty HOME and
with ``PDK_ROOT`` and ``FLOW_HOME`` unset, judged release 1.2's layout against
the folded sources and this bench:

.. code-block:: text

   SIGNOFF PASS prd_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults
   periods-check          pass
   periods-check-bad      pass
   sources-check          pass
   sources-check-bad      pass
   30 passed, 0 failed
   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)
   make signoff ended with 0 after 3137 s

``signoff run signoff/NAME.toml --release`` then passed on each level. The
routed DEFs were byte-identical to release 1.2's, and so were the figures:

==============================  ===============  ===============
Figure                          Release 1.2      ``d062bf3``
==============================  ===============  ===============
Setup slack, partition and top  +0.538, +0.870   +0.538, +0.870
Hold slack, partition and top   +0.071, +0.023   +0.071, +0.023
Static IR drop, top             0.073%           0.073%
Block power, typical corner     118.28 mW        118.28 mW
Mutants caught, both levels     96.7%            96.7%
Bench cycles of the workload    21,535           21,535
==============================  ===============  ===============

Not checked
-----------

The netlists run at 8.51 ns only, in ``make kits-check``, and sign-off's bench
check runs at the design file's period. The specification gives no cycle for
the capture's end, and the model's bound is checked against the cycle in which
an ARM's request is taken, not against its cycle W, so a capture that ends one
cycle later than the RTL's does still passes.
