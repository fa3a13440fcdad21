Release 2.0 release run
=======================

Release 2.0 is the 125 MHz grade, laid out at 8.0 ns from ``rtl/`` with release 1.2's outline, ports and pins
(``closure_2.0.rst``). Its release run is a ``make signoff`` of the final commit in a clean checkout, followed
by ``signoff run signoff/NAME.toml --release`` on each level. This record holds the form of that run. Its
sections are filled from the working build of the last layout, run19 of ``closure_2.0.rst``, as far as that
build has been checked. No line or figure below comes from the clean run, and times are left out. The clean
run's own lines, figures and times go in their place when it has run.

The working build's routed DEFs of run19, against which the clean run's can be compared:

=======  ============================  =======================
Level    DEF                           sha256, first 16 digits
=======  ============================  =======================
prd_rx   ``build/prd_rx/final.def``    ``15ff2cc2625146ce``
prd_top  ``build/prd_top/final.def``   ``ffce52b0aebf7709``
=======  ============================  =======================

Partition sign-off
------------------

The check lines and the figures line of ``build/signoff/prd_rx/report.json`` (rx_full4):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  placement    3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  corners      12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  rebuilt      36 of 36 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 17 items passed
           fail wire_length_um: 1.162e+06, recorded as 1.1132e+06 (within 2.23e+04)
   figures: bench_update_rate_msps=500 bench_sustained_rate_msps=497.1 bench_cycles=21572 synth_cells=17447 die_area_um2=1.3669e+06 core_area_um2=1.3542e+06 cell_area_um2=3.2065e+05 wire_length_um=1.162e+06 power_mw=26.749 period_ns=8 setup_slack_ns=0.45044 hold_slack_ns=0.15175 timed_endpoints=9780 exceptions=4 excepted_endpoints=0

The record check failed on the wire length, which ``runs/signoff.csv`` then held from rx_full3 (run17's
partition). Every other check passed, with 0 changes in the frozen ports, pins, pin order and outline.

Top sign-off
------------

The check lines and the figures line of ``build/signoff/prd_top/report.json`` (top_full3):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  frozen       4 of 4 items passed
   PASS  placement    3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  corners      12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  rebuilt      36 of 36 items passed
   FAIL  levels       0 of 1 items passed
           fail prd_rx: /var/cache/prd/lay_build/signoff/prd_rx/report.json says FAIL
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 18 items passed
           fail setup_slack_ns: 0.99062, recorded as 0.52119 (within 0.16)
           fail wire_length_um: 1.8066e+06, recorded as 1.744e+06 (within 3.49e+04)
   figures: bench_update_rate_msps=500 bench_sustained_rate_msps=497.1 bench_cycles=21572 synth_cells=9499 die_area_um2=6.4193e+06 core_area_um2=6.3889e+06 cell_area_um2=2.9922e+05 wire_length_um=1.8066e+06 power_mw=123.79 period_ns=8 setup_slack_ns=0.99062 hold_slack_ns=0.13996 timed_endpoints=15799 exceptions=16 excepted_endpoints=2708 max_delays_ns=8

The record check failed on the setup slack and the wire length, which ``runs/signoff.csv`` then held from
top_full2 (run18's top), and the levels check failed on the partition's verdict. Every other check passed,
with 0 changes in the frozen ports, pins, pin order and outline.

Block power
-----------

``make signoff`` then times the block's power at the typical and fast corners on the workload of sign-off's
power check. On run19's layout (``build/power/corners.txt``):

.. code-block:: text

   level    corner            vdd_v   power_mw  current_ma  counts
   prd_rx   typ_1p20V_25C      1.20      26.71       22.26  one copy
   prd_rx   fast_1p32V_m40C    1.32      33.40       25.31  one copy
   prd_top  typ_1p20V_25C      1.20      16.70       13.92  own cells and log macro
   prd_top  fast_1p32V_m40C    1.32      20.44       15.49  own cells and log macro
   block    typ_1p20V_25C      1.20     123.53      102.94  prd_top + 4 x prd_rx
   block    fast_1p32V_m40C    1.32     154.06      116.71  prd_top + 4 x prd_rx
   block       123.529    123.789     -0.21%  prd_top power_mw

The last line compares the block at the typical corner with sign-off's figure of the top (top_full3).

Own checks
----------

``make checks`` runs the project's own checks and their bad cases in the order below, each even when one
before it failed. On run19's layout every step passed (``build/checks/steps.txt``):

=========================  ======
Step                       Result
=========================  ======
``reset-check``            pass
``reset-check-bad``        pass
``delay-loop-check``       pass
``delay-loop-check-bad``   pass
``kits-check``             pass
``kits-check-bad``         pass
``periods-check``          pass
``periods-check-bad``      pass
``scan-check``             pass
``scan-check-bad``         pass
``flat-timing-check``      pass
``flat-timing-check-bad``  pass
``clock-tree-check``       pass
``clock-tree-check-bad``   pass
``utilization-check``      pass
``utilization-check-bad``  pass
``ir-check``               pass
``ir-check-bad``           pass
``em-check``               pass
``em-check-bad``           pass
``clock-slew-check``       pass
``clock-slew-check-bad``   pass
``path-classes``           pass
``path-classes-7.5``       pass
``path-classes-bad``       pass
``antenna-strict``         pass
``antenna-strict-bad``     pass
=========================  ======

The flat timing check found the slowest setup in the Farrow resampler at +0.450 ns and the slowest reset path
of the shift mode at +1.276 ns, and the flat clock tree 1.881 to 2.313 ns of insertion with 0.432 ns of skew
at the slow corner. The clock slew check found no clock pin over 0.3 ns, the worst at 0.245 ns in the top. The
release and frozen start targets (``make release-1.2``, ``make frozen-start`` and their bad cases) are outside
``make signoff``.

Hand-off
--------

``make signoff`` then builds the hand-off views and runs their check and its bad case. On run19's layout:

.. code-block:: text

   handoff: PASS (60 views in build/handoff)
   level    mode   corner     setup  sign-off       ps      hold  sign-off       ps
   prd_rx   func   slow      0.4504    0.4504      0.0    0.4273    0.4273      0.0
   prd_rx   func   fast      1.3060    1.3062     -0.1    0.1518    0.1518      0.0
   prd_rx   shift  slow     42.2413   42.2410      0.3    0.4273    0.4273      0.0
   prd_rx   shift  fast     44.4436   44.4434      0.1    0.1518    0.1518      0.0
   prd_top  func   slow      0.9906    0.9906      0.0    0.3617    0.3617      0.0
   prd_top  func   fast      2.4724    2.4726     -0.1    0.1400    0.1400      0.0
   prd_top  shift  slow      1.2780    1.2780      0.0    0.3617    0.3617      0.0
   prd_top  shift  fast      5.3529    5.3529      0.0    0.1400    0.1400      0.0
   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)
   handoff_check_bad: fails as expected

Release runs
------------

``signoff run signoff/prd_rx.toml --release`` and ``signoff run signoff/prd_top.toml --release`` run on the
clean build, each in a folder of its own. Neither has run on this layout.

Not checked
-----------

The clean run and the release runs have not been made. In the working build both levels failed sign-off on the
record check only, and the top on the levels check that follows from it, because ``runs/signoff.csv`` held the
figures of earlier layouts. It has since taken those of rx_full4 and top_full3. The excerpts above stand for
the working build only, so neither level can be recorded as signed off from it.
