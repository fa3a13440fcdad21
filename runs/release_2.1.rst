Release 2.1 release run
=======================

Release 2.1 is the power recovery of the 125 MHz grade, laid out at 8.0 ns from ``rtl/`` with release 2.0's
outline, ports and pins, which are release 1.2's (``closure_2.1.rst``). Its release run was a ``make signoff``
of commit ``21845f0`` in a clean checkout, with an empty HOME and with ``PDK_ROOT`` and ``FLOW_HOME`` unset, on 12
threads (``make signoff THREADS=12 CPUS=0-11``), followed by ``signoff run signoff/NAME.toml --release`` on each
level. ``make signoff`` passed in 3,299 s and both release runs passed, 3,665 s after the start. The commits
after ``21845f0`` change only this record and the documents that name the commit.

The run's routed DEFs are byte-identical to those of t3 (partition) and t4 (top) in ``closure_2.1.rst``:

=======  ============================  ====================================================================
Level    DEF                           sha256
=======  ============================  ====================================================================
prd_rx   ``build/prd_rx/final.def``    ``093837025600ea8a5c801e1879842b12204f172524cfed9a597e2ad4dd14f6ce``
prd_top  ``build/prd_top/final.def``   ``9dee7e8cdcc7e272afd3f801d75c6ad6800b046dc3283aabac694805d89f968a``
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
   PASS  antenna      1 of 1 items passed
   PASS  bench        12 of 12 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  frozen       4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   figures: bench_update_rate_msps=500 bench_sustained_rate_msps=497.1 bench_cycles=21572 synth_cells=17414 die_area_um2=1.3669e+06 core_area_um2=1.3542e+06 cell_area_um2=3.212e+05 wire_length_um=1.22e+06 power_mw=21.763 period_ns=8 setup_slack_ns=0.43985 hold_slack_ns=0.15687 timed_endpoints=9816 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS prd_rx: 32 passed; not applicable: levels, faults

Top sign-off
------------

The same for ``prd_top``. The levels check judged the partition's sign-off of the same run on the same GDS:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      36 of 36 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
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
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   figures: bench_update_rate_msps=500 bench_sustained_rate_msps=497.1 bench_cycles=21572 synth_cells=7890 die_area_um2=6.4193e+06 core_area_um2=6.3889e+06 cell_area_um2=2.9703e+05 wire_length_um=1.8376e+06 power_mw=91.583 period_ns=8 setup_slack_ns=0.90583 hold_slack_ns=0.14081 timed_endpoints=15859 exceptions=16 excepted_endpoints=2740 max_delays_ns=8 own_power_mw=4.5325
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults

The frozen check found 0 changes of the ports, pins, pin order and outline at either level against release
1.2's routed layouts, which release 2.0 kept. The goals held ``period_ns`` at 8.0, ``bench_update_rate_msps`` at
500, fast hold above 0.05 ns in both modes, and the power at the typical corner on the workload (run
test=workload, mode func, 172,580 ns) at 21.763 mW for the partition (goal 25.0), 91.583 mW for the block (goal
111.0) and 4.533 mW for the top's own cells (``own_power_mw``, goal 11.0).

Release runs
------------

.. code-block:: text

   SIGNOFF PASS prd_rx: 32 passed; not applicable: levels, faults
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults

Block power
-----------

``make power-corners`` computed the block's power at the typical and fast corners on the workload of sign-off's
power check (``build/power/corners.txt``):

.. code-block:: text

   level    corner            vdd_v   power_mw  current_ma  counts
   prd_rx   typ_1p20V_25C      1.20      21.69       18.08  one copy
   prd_rx   fast_1p32V_m40C    1.32      27.19       20.60  one copy
   prd_top  typ_1p20V_25C      1.20       4.45        3.70  own cells and log macro
   prd_top  fast_1p32V_m40C    1.32       5.39        4.08  own cells and log macro
   block    typ_1p20V_25C      1.20      91.23       76.02  prd_top + 4 x prd_rx
   block    fast_1p32V_m40C    1.32     114.16       86.48  prd_top + 4 x prd_rx
   level    corner                internal     switching       leakage    sequential combinational         clock         macro  annotated
   prd_rx   typ_1p20V_25C          17.7772        3.9126        0.0050        7.4686        2.6962        2.0392        9.4909    100.00%
   prd_rx   fast_1p32V_m40C        22.5559        4.6240        0.0119        9.1120        3.2773        2.4671       12.3355    100.00%
   prd_top  typ_1p20V_25C           3.0635        1.3783        0.0041        2.1439        0.2891        2.0123        0.0006    100.00%
   prd_top  fast_1p32V_m40C         3.7848        1.5973        0.0088        2.6125        0.3433        2.4340        0.0012    100.00%
   level       this_mw signoff_mw difference  sign-off figure
   prd_rx       21.695     21.763     -0.31%  power_mw
   prd_top       4.446      4.533     -1.92%  power_mw less 4 x prd_rx
   block        91.225     91.583     -0.39%  prd_top power_mw

``make power-units`` split both levels by unit and class and found every one of the 43 clock gates within 2
points of its share in the specification. Its table against release 2.0's release run is
``power_units_2.1.rst``, written from the same layouts.

Own checks
----------

``make checks`` ran the project's own checks and their bad cases in this order, each even when one before it
failed, and every step passed (``build/checks/steps.txt``, times in seconds):

=========================  ======  ======
Step                       Result  Time
=========================  ======  ======
``reset-check``            pass         3
``reset-check-bad``        pass         0
``delay-loop-check``       pass         0
``delay-loop-check-bad``   pass         1
``kits-check``             pass       280
``kits-check-bad``         pass         1
``periods-check``          pass        52
``periods-check-bad``      pass         2
``scan-check``             pass         9
``scan-check-bad``         pass         1
``flat-timing-check``      pass         9
``flat-timing-check-bad``  pass         0
``clock-tree-check``       pass         2
``clock-tree-check-bad``   pass         0
``utilization-check``      pass         6
``utilization-check-bad``  pass         0
``ir-check``               pass         1
``ir-check-bad``           pass         0
``em-check``               pass        10
``em-check-bad``           pass         0
``clock-slew-check``       pass         7
``clock-slew-check-bad``   pass         0
``budget-check``           pass         5
``budget-check-bad``       pass         5
``power-units``            pass         1
``power-units-bad``        pass         1
``path-classes``           pass         8
``path-classes-7.5``       pass         7
``path-classes-bad``       pass         0
``antenna-strict``         pass       694
``antenna-strict-bad``     pass       494
=========================  ======  ======

Hand-off
--------

.. code-block:: text

   handoff: PASS (60 views in build/handoff)
   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)
   handoff_check_bad: fails as expected

Not run here
------------

``make release-2.0``, ``make release-1.2`` and ``make frozen-start``, which rebuild the earlier releases from
their commits and cuts, are not part of ``make signoff``. They ran in a build of their own and are recorded in
the README. ``make ci`` ran on a clean clone of ``21845f0`` apart from this run and passed its nine steps in
634 s on three threads.
