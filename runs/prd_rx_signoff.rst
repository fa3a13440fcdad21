Receiver partition: first full sign-off
=======================================

The routed partition of the first route run was signed off in full, with every check of the block
configuration, on 8 cores. A run took about ten minutes, of which DRC took nine and ran beside the
others.

Runs
----

#. The first run passed 28 checks and failed ``record``, because the table of recorded figures had no
   row for the partition yet. Nothing in the layout or the timing failed.
#. The second run was made with ``--record``, which wrote the partition's figures into
   ``signoff.csv``. It passed.
#. The GDS was then written without dates, so that the same database gives the same file at every
   build, and the run was repeated on that flow. It passed with the same figures.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 541 s
   SIGNOFF PASS prd_rx: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures
-------

===============================  =========================================================
Figure                           Value
===============================  =========================================================
Setup, func, slow corner         +0.511 ns, Farrow resampler, ``v0`` to ``result[17]``
Hold, func, fast corner          +0.046 ns, ``rst_n`` to ``reset_q``
Hold, func, slow corner          +0.176 ns, the same path
Clock latency, slow corner       1.019 ns mean at the flops
Clock skew                       0.142 ns
Port register skew               0.077 ns of the 0.5 ns allowed
Clock slew at typical            59.5 ps of the 150 ps allowed
Static IR drop                   0.120% on VDD, 0.062% on VSS, of the 1.5% allowed
Router markers, DRC, LVS         0, 0, clean
Power                            25.6 mW on the bench's workload
Standard-cell area               312,186 um2 (16,840 cells)
===============================  =========================================================

Nothing is pending for the partition in the sign-off list.

What was not checked
--------------------

* The kit's density rules, which are off in the configuration. Fill is the fill cells alone, with no
  metal fill.
* The SRAMs' insides, which DRC and LVS take as the kit's black boxes.
* 210 of 7,756 compare points of the netlist against the RTL rest on 20,000 random cycles rather than
  a proof (the Farrow resampler's ``c1`` registers).
* The IR drop is static with ideal supplies on the TopMetal1 pins. The drop in the top comes on top of
  it and is judged there.
* Timing at the partition's boundary is judged against its own budgets. Flat timing with the top is
  not part of this run.
