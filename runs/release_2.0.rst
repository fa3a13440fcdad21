Release 2.0 release run
=======================

Release 2.0 is the 125 MHz grade, laid out at 8.0 ns from ``rtl/`` with release 1.2's outline, ports and pins
(``closure_2.0.rst``). Its release run was a ``make signoff`` of commit ``ba9f9e2`` in a clean checkout, with an
empty HOME and with ``PDK_ROOT`` and ``FLOW_HOME`` unset, on 12 threads (``make signoff THREADS=12
CPUS=0-11``), followed by ``signoff run signoff/NAME.toml --release`` on each level. ``make signoff`` passed
in 3,369 s and both release runs passed, 3,722 s after the start. The commits after ``ba9f9e2`` change only
this record and the documents that name the commit.

The run's routed DEFs are byte-identical to those of run19 in ``closure_2.0.rst``:

=======  ============================  ====================================================================
Level    DEF                           sha256
=======  ============================  ====================================================================
prd_rx   ``build/prd_rx/final.def``    ``15ff2cc2625146ced655585ef4c86740bd5af43e882fcdd1860364ebe488fb8c``
prd_top  ``build/prd_top/final.def``   ``ffce52b0aebf770905d538f12c6a892aa27fd2ebbc28a94287710ec2a70a89ae``
=======  ============================  ====================================================================

Partition sign-off
------------------

The check lines, the figures and the verdict of ``prd_rx`` in the run, times left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      36 of 36 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        12 of 12 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        30 of 30 items passed
   PASS  frozen       4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   figures: bench_update_rate_msps=500 bench_sustained_rate_msps=497.1 bench_cycles=21572 synth_cells=17447 die_area_um2=1.3669e+06 core_area_um2=1.3542e+06 cell_area_um2=3.2065e+05 wire_length_um=1.162e+06 power_mw=26.749 period_ns=8 setup_slack_ns=0.45044 hold_slack_ns=0.15175 timed_endpoints=9780 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS prd_rx: 32 passed; not applicable: levels, faults

Top sign-off
------------

The same for ``prd_top``. The levels check judged the partition's sign-off of the same run on the same GDS:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      36 of 36 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    10 of 10 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   figures: bench_update_rate_msps=500 bench_sustained_rate_msps=497.1 bench_cycles=21572 synth_cells=9499 die_area_um2=6.4193e+06 core_area_um2=6.3889e+06 cell_area_um2=2.9922e+05 wire_length_um=1.8066e+06 power_mw=123.79 period_ns=8 setup_slack_ns=0.99062 hold_slack_ns=0.13996 timed_endpoints=15799 exceptions=16 excepted_endpoints=2708 max_delays_ns=8
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults

The frozen check found 0 changes of the ports, pins, pin order and outline at either level against release
1.2's routed layouts, and the goals held ``period_ns`` at 8.0, ``bench_update_rate_msps`` at 500 and fast
hold above 0.05 ns in both modes.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS prd_rx: 32 passed; not applicable: levels, faults
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults

Block power
-----------

``make power-corners`` timed the block's power at the typical and fast corners on the workload of sign-off's
power check (``build/power/corners.txt``):

.. code-block:: text

   level    corner            vdd_v   power_mw  current_ma  counts
   prd_rx   typ_1p20V_25C      1.20      26.71       22.26  one copy
   prd_rx   fast_1p32V_m40C    1.32      33.40       25.31  one copy
   prd_top  typ_1p20V_25C      1.20      16.70       13.92  own cells and log macro
   prd_top  fast_1p32V_m40C    1.32      20.44       15.49  own cells and log macro
   block    typ_1p20V_25C      1.20     123.53      102.94  prd_top + 4 x prd_rx
   block    fast_1p32V_m40C    1.32     154.06      116.71  prd_top + 4 x prd_rx
   level    corner                internal     switching       leakage    sequential combinational         clock         macro  annotated
   prd_rx   typ_1p20V_25C          22.2002        4.5019        0.0050       11.0664        2.5725        3.2094        9.8589    100.00%
   prd_rx   fast_1p32V_m40C        28.0410        5.3517        0.0120       13.5685        3.1393        3.8968       12.8001    100.00%
   prd_top  typ_1p20V_25C          13.5452        3.1510        0.0040       11.9644        0.3916        4.3435        0.0006    100.00%
   prd_top  fast_1p32V_m40C        16.6798        3.7541        0.0088       14.6705        0.4611        5.3101        0.0012    100.00%
   level       this_mw signoff_mw difference  sign-off figure
   prd_rx       26.707     26.749     -0.16%  power_mw
   prd_top      16.700     16.794     -0.56%  power_mw less 4 x prd_rx
   block       123.529    123.789     -0.21%  prd_top power_mw

Own checks
----------

``make checks`` ran the project's own checks and their bad cases in this order, each even when one before it
failed, and every step passed (``build/checks/steps.txt``, times in seconds):

=========================  ======  ======
Step                       Result  Time
=========================  ======  ======
``reset-check``            pass         2
``reset-check-bad``        pass         1
``delay-loop-check``       pass         0
``delay-loop-check-bad``   pass         0
``kits-check``             pass       327
``kits-check-bad``         pass         0
``periods-check``          pass        48
``periods-check-bad``      pass         2
``scan-check``             pass         8
``scan-check-bad``         pass         1
``flat-timing-check``      pass         8
``flat-timing-check-bad``  pass         0
``clock-tree-check``       pass         2
``clock-tree-check-bad``   pass         0
``utilization-check``      pass         6
``utilization-check-bad``  pass         1
``ir-check``               pass         0
``ir-check-bad``           pass         1
``em-check``               pass         9
``em-check-bad``           pass         0
``clock-slew-check``       pass         6
``clock-slew-check-bad``   pass         0
``path-classes``           pass         8
``path-classes-7.5``       pass         8
``path-classes-bad``       pass         0
``antenna-strict``         pass       724
``antenna-strict-bad``     pass       506
=========================  ======  ======

Hand-off
--------

.. code-block:: text

   handoff: PASS (60 views in build/handoff)
   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)
   handoff_check_bad: fails as expected

Not run here
------------

``make release-1.2`` and ``make frozen-start``, which rebuild release 1.2 from its commit and its cuts, are
not part of ``make signoff``. They ran in the working build and are recorded in the README. ``make ci`` ran on
a clean clone of ``ba9f9e2`` apart from this run and passed its nine steps in 525 s on three threads.
