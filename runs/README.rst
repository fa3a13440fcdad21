Runs
====

One line for each run that decided something, with its record beside this file. Slacks are at the slow
corner for setup and the worse of the slow and fast corners for hold. Overflow is in gcell edges at
global route with the routing stage's capacity adjustments. Area is the standard-cell area without
fill.

=========================  ==================  ========  =====  =====  ========  ===  ==========  ============================
Run                        Stage reached       WNS (ns)  TNS    Hold   Overflow  DRC  Area (um2)  Record
=========================  ==================  ========  =====  =====  ========  ===  ==========  ============================
prd_rx, bands 0.15         global route        +0.82     0      -0.64  10        n/a  321,125     ``prd_rx_congestion.rst``
prd_rx, bands 0.25         global route        +0.70     0      -0.65  1         n/a  321,125     ``prd_rx_congestion.rst``
prd_rx, first route        final, extracted    +0.52     0      +0.06  0         0    312,186     ``prd_rx_first_route.rst``
prd_rx, sign-off 1         sign-off, FAIL      +0.51     0      +0.05  0         0    312,186     ``prd_rx_signoff.rst``
prd_rx, sign-off 2         sign-off, PASS      +0.51     0      +0.05  0         0    312,186     ``prd_rx_signoff.rst``
prd_rx, sign-off 3         sign-off, PASS      +0.51     0      +0.05  0         0    312,186     ``prd_rx_signoff.rst``
prd_rx, 964.32 um outline  sign-off, PASS      +0.43     0      +0.02  0         0    312,269     ``prd_rx_outline.rst``
prd_rx, 111.52 um stripes  sign-off, PASS      +0.62     0      +0.03  0         0    313,050     ``prd_rx_outline.rst``
prd_top, 8-row band        global route, FAIL  +0.79     0      +0.05  2 to 14   n/a  n/a         ``prd_top_log_position.rst``
prd_top, 13-row band       global route        +1.27     0      +0.02  0         n/a  289,350     ``prd_top_log_position.rst``
prd_top, first sign-off    sign-off, FAIL      +1.48     0      +0.03  0         0    n/a         ``prd_top_first_route.rst``
prd_top, 25% cap margin    sign-off, FAIL      +1.46     0      +0.03  0         0    290,890     ``prd_top_first_route.rst``
prd_top, hold margin 0.10  sign-off, PASS      +1.34     0      +0.05  0         0    291,001     ``prd_top_first_route.rst``
make signoff, both levels  sign-off, PASS      +0.62     0      +0.03  0         0    313,050     README, Status
prd_rx, shared tie cells   sign-off, PASS      +0.54     0      +0.07  2         0    307,640     ``tie_cells.rst``
prd_top, 938 diodes        sign-off, FAIL      +0.72     0      +0.02  11        0    291,270     ``antenna_strict.rst``
prd_top, 374 diodes        sign-off, PASS      +0.93     0      +0.02  11        0    287,223     ``antenna_strict.rst``
release 1.0, both levels   release, PASS       +0.54     0      +0.02  2, 11     0    307,641     ``release_1.0.rst``
prd_top ECO, first         sign-off, FAIL      -0.15     -0.15  +0.02  9         0    n/a         ``prd_top_eco.rst``
prd_top ECO, spread cones  sign-off, FAIL      +1.08     0      +0.02  9         0    n/a         ``prd_top_eco.rst``
prd_top ECO, clock leaves  sign-off, PASS      +0.87     0      +0.02  9         0    290,446     ``prd_top_eco.rst``
release 1.1, both levels   release, PASS       +0.54     0      +0.02  2, 9      0    307,641     ``release_1.1.rst``
prd_top metal, bit 0 mux   layout checks PASS  +0.003    0      +0.02  n/a       0    290,446     ``prd_top_metal.rst``
prd_top metal, far gates   final, extracted    -0.59     -4.42  +0.07  n/a       n/a  290,446     ``prd_top_metal.rst``
prd_top metal, early pins  layout checks PASS  +0.87     0      +0.02  n/a       0    290,446     ``prd_top_metal.rst``
release 1.2, both levels   release, PASS       +0.54     0      +0.02  2, 9      0    307,641     ``release_1.2.rst``
1.2 layout, new bench      release, PASS       +0.54     0      +0.02  2, 9      0    307,641     ``bench_periods.rst``
prd_rx 2.0, 1,421 um tall  final, extracted    +0.56     0      +0.07  n/a       0    n/a         ``closure_2.0.rst``
prd_rx 2.0, one tie tree   timing, FAIL        +0.42     0      +0.04  n/a       n/a  n/a         ``closure_2.0.rst``
prd_top 2.0, first top     timing, FAIL        +1.09     0      +0.04  n/a       n/a  n/a         ``closure_2.0.rst``
prd_top 2.0, 600 um wires  final, extracted    -1.01     -9.96  +0.05  n/a       0    n/a         ``closure_2.0.rst``
prd_top 2.0, 7.5 ns bound  final, FAIL shift   -0.003    -0.01  +0.09  n/a       0    n/a         ``closure_2.0.rst``
prd_top 2.0, shift setup   final, extracted    -0.20     -1.92  +0.08  n/a       0    n/a         ``closure_2.0.rst``
prd_top 2.0, 8.0 ns bound  timing, PASS        +0.10     0      +0.07  n/a       n/a  n/a         ``closure_2.0.rst``
prd_rx 2.0, scan enables   timing, FAIL        +0.45     0      +0.09  n/a       n/a  n/a         ``closure_2.0.rst``
prd_rx 2.0, scan trees     timing, PASS        +0.54     0      +0.03  n/a       n/a  n/a         ``closure_2.0.rst``
prd_rx 2.0, routed ECO     sign-off, FAIL      +0.54     0      +0.11  n/a       0    312,690     ``closure_2.0.rst``
prd_top 2.0, bypass mux    timing, FAIL        +0.28     0      +0.07  n/a       n/a  n/a         ``closure_2.0.rst``
prd_top 2.0, scan trees    timing, PASS        +0.36     0      +0.07  n/a       n/a  n/a         ``closure_2.0.rst``
prd_top 2.0, placed pins   frozen, FAIL        n/a       n/a    n/a    n/a       n/a  n/a         ``closure_2.0.rst``
prd_rx 2.0, ECO estimates  sign-off, FAIL      n/a       n/a    n/a    n/a       n/a  n/a         ``closure_2.0.rst``
prd_rx 2.0, run17          sign-off, FAIL      +0.47     0      +0.15  5         0    315,960     ``closure_2.0.rst``
prd_top 2.0, run17 trees   sign-off, FAIL      +0.28     0      +0.13  3         0    296,275     ``closure_2.0.rst``
prd_top 2.0, trees 0.22    sign-off, FAIL      +0.52     0      +0.13  0         0    294,873     ``closure_2.0.rst``
prd_rx 2.0, scan budgets   sign-off, FAIL      +0.45     0      +0.15  6         0    320,652     ``closure_2.0.rst``
prd_top 2.0, run19         sign-off, FAIL      +0.99     0      +0.14  16        0    299,222     ``closure_2.0.rst``
prd_rx 2.1, t1 gates       sign-off, FAIL      +0.28     0      +0.15  n/a       0    n/a         ``closure_2.1.rst``
prd_top 2.1, t1 gates      final, extracted    +1.06     0      +0.15  n/a       n/a  n/a         ``closure_2.1.rst``
prd_rx 2.1, t3 return      sign-off, FAIL      +0.44     0      +0.16  10        0    321,196     ``closure_2.1.rst``
prd_top 2.1, t3 delay buf  clock tree, FAIL    +0.99     0      -0.61  n/a       n/a  n/a         ``closure_2.1.rst``
prd_top 2.1, t4 fanout 7   sign-off, FAIL      +0.91     0      +0.14  16        0    297,030     ``closure_2.1.rst``
release 2.1, both levels   release, PASS       +0.44     0      +0.14  10, 16    0    321,196     ``release_2.1.rst``
prd_rx 3.0, placement      placement           +0.69     0      n/a    n/a       n/a  296,281     ``trial_3.0.rst``
prd_rx 3.0, routed         final, extracted    +0.69     0      +0.16  1         0    314,898     ``trial_3.0.rst``
prd_top 3.0, 45 rows       global route, FAIL  +0.78     0      +0.07  12        n/a  n/a         ``trial_3.0.rst``
prd_top 3.0, band at 40%   global route, FAIL  -1.58     -26.3  +0.10  337       n/a  n/a         ``trial_3.0.rst``
prd_top 3.0, 46 rows       global route        +1.13     0      +0.05  0         n/a  269,484     ``trial_3.0.rst``
prd_top 3.0, routed        final, extracted    +1.32     0      +0.14  0         0    300,916     ``trial_3.0.rst``
prd_rx 3.0, 46 steps       placement           +0.65     0      n/a    n/a       n/a  295,943     ``outline_3.0.rst``
prd_rx 3.0, routed again   final, extracted    +0.60     0      +0.15  1         0    314,042     ``outline_3.0.rst``
prd_top 3.0, 13-row band   global route, FAIL  n/a       n/a    n/a    20        n/a  n/a         ``outline_3.0.rst``
prd_top 3.0, 14-row band   global route, FAIL  +1.13     0      +0.04  16        n/a  272,427     ``outline_3.0.rst``
prd_top 3.0, 15-row band   global route, FAIL  +1.06     0      +0.05  4         n/a  269,028     ``outline_3.0.rst``
prd_top 3.0, 16-row band   global route        +1.20     0      +0.02  0         n/a  273,134     ``outline_3.0.rst``
prd_top 3.0, routed again  final, extracted    +1.29     0      +0.14  0         0    290,282     ``outline_3.0.rst``
prd_rx 3.0, reset fix      final, extracted    +0.73     0      +0.15  2         0    314,056     ``outline_3.0.rst``
prd_top 3.0, reset fix     final, extracted    +1.31     0      +0.15  0         0    296,021     ``outline_3.0.rst``
prd_rx 3.0, 38387a3        final, extracted    +0.76     0      +0.15  4         0    313,196     ``outline_3.0.rst``
prd_top 3.0, 38387a3       final, extracted    +1.42     0      +0.15  0         0    296,241     ``outline_3.0.rst``
prd_rx 3.0, make signoff   sign-off, FAIL      +0.76     0      +0.15  4         0    313,196     ``signoff_3.0_first.rst``
prd_top 3.0, make signoff  sign-off, FAIL      +0.99     0      +0.14  0         0    294,770     ``signoff_3.0_first.rst``
prd_rx 3.0, eebce5c        sign-off, FAIL      +0.76     0      +0.15  4         0    313,196     ``closure_3.0.rst``
prd_top 3.0, eebce5c       sign-off, FAIL      +1.32     0      +0.14  0         0    294,750     ``closure_3.0.rst``
release 3.0, both levels   release, PASS       +0.76     0      +0.14  4, 0      0    313,196     ``release_3.0.rst``
prd_rx 3.1, de7116a        timing, FAIL        +0.24     0      +0.15  n/a       n/a  n/a         ``closure_3.1.rst``
prd_top 3.1, de7116a       timing, PASS        +0.43     0      +0.14  n/a       n/a  n/a         ``closure_3.1.rst``
prd_rx 3.1, 6ce221f        timing, PASS        +0.27     0      +0.15  n/a       n/a  n/a         ``closure_3.1.rst``
prd_top 3.1, 6ce221f       timing, PASS        +0.52     0      +0.14  n/a       n/a  n/a         ``closure_3.1.rst``
prd_top 3.1, trees 0.20    timing, PASS        +0.76     0      +0.14  n/a       n/a  n/a         ``closure_3.1.rst``
prd_top 3.1, trees 0.18    timing, PASS        +0.50     0      +0.14  n/a       n/a  n/a         ``closure_3.1.rst``
prd_top 3.1, f8f40c8       timing, PASS        +0.52     0      +0.14  n/a       n/a  n/a         ``closure_3.1.rst``
prd_rx 3.1, ec0cd2a        sign-off, FAIL      +0.27     0      +0.15  6         0    313,855     ``closure_3.1.rst``
prd_top 3.1, ec0cd2a       sign-off, FAIL      +0.52     0      +0.14  0         0    296,547     ``closure_3.1.rst``
release 3.1, both levels   release, PASS       +0.27     0      +0.14  6, 0      0    313,855     ``release_3.1.rst``
prd_rx 3.2, 5dabb48        sign-off, FAIL      +0.27     0      +0.15  6         n/a  313,855     ``mends_3.2.rst``
prd_rx 3.2, 5bbf314        sign-off, PASS      +0.27     0      +0.15  6         0    313,855     ``mends_3.2.rst``
prd_top 3.2, 5bbf314       sign-off, FAIL      +0.28     0      +0.14  0         0    290,322     ``mends_3.2.rst``
release 3.2, both levels   release, PASS       +0.27     0      +0.14  6, 0      0    313,855     ``release_3.2.rst``
=========================  ==================  ========  =====  =====  ========  ===  ==========  ============================

The 2.0 rows name the layouts and sign-off runs of ``closure_2.0.rst``, which gives each row's run. Rows
marked timing are sign-off with ``--only timing``, which has no DRC or area figure, and overflow is known only
for run17, run18 and run19, whose global route logs were read. The full sign-off runs of run17, run18 and run19
failed only on the record check, whose recorded figures were those of an earlier layout, and at the top
also on the levels check, which reads the partition's verdict. run19 is the last layout of both levels.

The 2.1 rows name the runs of ``closure_2.1.rst``. Its t1 top row gives the flow's own extraction, and the
t3 top row the flow's figures at the tree stage, where the skew by the views (0.702 ns) stopped it. The full
sign-off runs of t3 and t4 failed only on the record check, whose recorded figures were release 2.0's, and at
the top also on the levels check, which reads the partition's verdict. t3's partition and t4's top are the last
layouts.

The 3.0 rows are the trial of ``trial_3.0.rst`` at 8.0 ns, on the outline sized with the flops as scan twins,
and the layouts of ``outline_3.0.rst`` on the outline sized again from the cells as synthesized. Placement
rows give the slack with ideal clocks and no hold figure, since hold is repaired after the tree. The routed
partition's overflow is one gcell edge over the adjusted capacity by one track, with free tracks there. The
routed rows give the flow's own final report, not a sign-off run. The ``eebce5c`` rows are the whole sign-off
run of ``closure_3.0.rst``, which failed only on the record of figures, the lock of a stale copy of the limits
beside its clone and, at the top, the levels check.

The 3.1 rows are the layouts of ``closure_3.1.rst`` at 7.5 ns. Rows marked timing are sign-off with
``--only timing``. The ``de7116a`` partition failed its electrical check on six pins behind the routed hold
repair, and the passing top rows differ in their clock edges and the flops' window, which that record gives.
The ``ec0cd2a`` rows are the whole sign-off run of that commit, which failed only on the record of release
3.0's figures and, at the top, the levels check. Its partition's overflow is six gcell edges over the adjusted
capacity after the repair, with free tracks there.

Records of release 2.0:

- ``closure_2.0.rst``: the layout runs of both levels at 8.0 ns, from the first outline to the scan port budgets of run19.
- ``paths_2.0.rst``: worst paths by class of release 1.2's layout at 8.0 ns and of the 2.0 layout.
- ``grade_7.5.rst``: the 2.0 layout timed at 7.5 ns, and what bounds the next grade.
- ``release_2.0.rst``: the release run of commit ``ba9f9e2``.

Records of release 2.1:

- ``closure_2.1.rst``: the layout runs of both levels with the clock gates, from the held gated trees to the leaves' fanout.
- ``power_units_2.1.rst``: power by unit and class and the clock gates' shares, against release 2.0's release run, written by ``make power-units``.
- ``release_2.1.rst``: the release run of commit ``21845f0``.

Records of release 3.0:

- ``trial_3.0.rst``: both levels placed and globally routed on the new outline, the partition routed for its abstract, and the top's pin band under the log.
- ``outline_3.0.rst``: the outline set again from the synthesized cells, 46 steps and 354 rows with a
  48-row strip, both levels laid out on it, and the top's pin band tried at 13 to 16 rows.
- ``signoff_3.0_first.rst``: the first two whole sign-off runs of the head, the faults of the GDS merge, the
  wrappers' checks in gate-level runs and the scan guard that the first found, and what the second left.
- ``prd_rx_metal2_3.0.rst``: what fills the partition's four Metal2 gcell edges over the adjusted capacity, why
  they cost nothing as routed, and the blockage trials at global route.
- ``closure_3.0.rst``: the antenna nets at the partition scan inputs, the ``reg_clk`` root's slew, the wrapper
  checks' start and the clock gate table, and the whole sign-off run of commit ``eebce5c``.
- ``release_3.0.rst``: the release run of commit ``4c84abf``, with both verdicts, the worst paths, the routed
  pictures and the DEFs' sha256.

Records of release 3.1:

- ``closure_3.1.rst``: the layouts of both levels at 7.5 ns, the routed hold repair's slew, the partition's
  macro clock pins, the top's clock edges and the flops' window.
- ``paths_3.1.rst``: worst paths by class of release 3.0's layout at 7.5 ns and of the 3.1 layout, with each
  macro kind's clock to output.
- ``grade_7.0.rst``: the 3.1 layout timed at 7.0 ns, and what bounds the next grade.
- ``release_3.1.rst``: the release run of commit ``aff99fe``, with both verdicts, the worst paths, the clock
  tree, the routed pictures and the DEFs' sha256.

Records of release 3.2:

- ``mends_3.2.rst``: the readout's abort and the taps mended, the checks before and after each mend, the
  partition's sign-off failure on a first form of the second, the equivalence of the netlists at 12 taps, and
  the whole sign-off run of commit ``5bbf314``, which failed only on the top's record of figures.
- ``release_3.2.rst``: the release run of commit ``6b8a9ec``, with both verdicts, the worst paths, the clock
  tree, the routed pictures and the DEFs' sha256.
