Receiver partition: outline for a 2.5:1 die
===========================================

The partition was 1,023.36 um wide (52 steps of the 19.68 um grid). At 12 taps its 52% core came out
1,338 um tall, which made the die 4,250.88 x 1,501 um, or 2.83:1, against the specification's
2.5:1. The die's width is four partitions plus margins and channels, and its height one partition
plus the 151 um strip, so only a narrower and taller partition moves the ratio.

Solving 4 W + 157.44 = 2.5 (H + 162.54) with W x H fixed by the 52% core gives W of about 956 um. The
partition now takes 49 grid steps, 964.32 um, which leaves a logic column of about 265 um west of
the SRAMs. The height follows from the utilization: 1,417.50 um. The die becomes about 4,014.72 x
1,580 um, 2.54:1. The same run took in the estimate flag's new reset, and the hold margin behind
the tree went from 0.05 to 0.08 ns after a first pass ended at -0.006 ns on extracted wires.

=========================  ========================  ========================
Figure                     52 steps (sign-off 3)     49 steps (sign-off 4)
=========================  ========================  ========================
Outline (um)               1,023.36 x 1,338.12       964.32 x 1,417.50
Placed cells               16,840 (synthesis)        20,286 (sign-off)
Setup, slow corner         +0.511 ns                 +0.427 ns
Hold, fast corner          +0.046 ns                 +0.021 ns
Clock latency, skew        1.019, 0.142 ns           1.146, 0.179 ns
Port register skew         0.077 ns                  0.136 ns
Static IR drop             0.120%                    0.073%
Router markers, DRC, LVS   0, clean, clean           0, clean, clean
Power                      25.6 mW                   25.8 mW
=========================  ========================  ========================

Sign-off ended as below; the full run took about ten minutes on eight cores.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 69 s
   PASS  ir           2 of 2 items passed, 342 s
   PASS  drc          3 of 3 items passed, 584 s
   figures: ... setup_slack_ns=0.42734 hold_slack_ns=0.020874 ...
   SIGNOFF PASS prd_rx: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The narrower logic column did not overflow at global route. Hold at the fast corner has only 21 ps
to spare, on the reset input's port register, so the top's clock must not arrive later at the
partition than its views assume. Flat timing with the top was not run.

Stripe pitch
------------

At 964.32 um the partition pitch is 1,003.68 um, which the 118.08 um stripe pitch did not divide, so
the four copies' TopMetal1 supply pins lay on no common pitch. The stripes now run on a 111.52 um
pitch, nine to the partition pitch, with the channel between two stripes. The rebuild also took the
kit's own SRAM views in place of the flow platform's.

The first sign-off of that layout failed drc and lvs on 299,790 missing shapes: the GDS was from an
earlier database, because make never read the new date of the DEF that the final stage writes beside
its database. With an empty recipe on the DEF the GDS follows it, and drc and lvs passed (536 s and
288 s). The other 26 checks passed in the same run, with setup +0.623 ns, hold +0.032 ns, IR drop
within the partition's 1.5% and 25.5 mW.
