Release 3.0 release run
=======================

Release 3.0 is the single-port derivative of the 125 MHz grade, laid out at 8.0 ns from ``rtl/`` on the
outline set at its RTL freeze (``outline_3.0.rst``) and closed as ``closure_3.0.rst`` gives. Its release run
was a ``make signoff`` of commit ``4c84abf`` in a clean checkout, with an empty HOME and with ``PDK_ROOT``
and ``FLOW_HOME`` unset, at the project's 8 threads on 15 CPUs (``make signoff CPUS=0-14 THREADS=8``),
followed by ``signoff run signoff/NAME.toml --release`` on each level. ``make signoff`` passed in 2,710 s, and
both release runs passed, 3,272 s after the start. The commits after ``4c84abf`` change only this record,
the pictures and the documents that name the commit.

The run's routed DEFs are byte-identical to those of the whole sign-off run of commit ``eebce5c`` in
``closure_3.0.rst``, a separate clean build at the same 8 threads, so the layout repeats exactly at the pinned
thread count. Between the two commits only the record of figures, the documents, the wrapper checks' bench and
the make targets of the checks changed.

=======  ============================  ====================================================================
Level    DEF                           sha256
=======  ============================  ====================================================================
prd_rx   ``build/prd_rx/final.def``    ``40e876080340b749fe017bb3716e3217cad4bbfdb8e029ed3cfab6aa54b2d7f7``
prd_top  ``build/prd_top/final.def``   ``a28f26e5b3c9fcbde03743e04f06ac67d109cef1f59648ee73e187b8762e78f9``
=======  ============================  ====================================================================

``prd_rx_routed_3.0.png`` and ``prd_top_routed_3.0.png`` are the run's routed pictures, which the flow draws
from the partition's DEF (``flow/picture.tcl``) and from the top's merged GDS (``flow/top_gds_picture.py``).

Partition sign-off
------------------

The check lines, the figures and the verdict of ``prd_rx`` in the run, times left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      39 of 39 items passed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  bench        12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          22 of 22 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   figures: bench_update_rate_msps=500 bench_sustained_rate_msps=497.1 bench_cycles=21572 synth_cells=17496 die_area_um2=1.2182e+06 core_area_um2=1.2062e+06 cell_area_um2=3.132e+05 wire_length_um=1.0389e+06 power_mw=21.487 period_ns=8 setup_slack_ns=0.76212 hold_slack_ns=0.15094 timed_endpoints=9826 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS prd_rx: 31 passed; not applicable: frozen, levels, faults

Top sign-off
------------

The same for ``prd_top``. The levels check judged the partition's sign-off of the same run on the same GDS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      39 of 39 items passed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   figures: bench_update_rate_msps=500 bench_sustained_rate_msps=497.1 bench_cycles=21572 synth_cells=7849 die_area_um2=5.8132e+06 core_area_um2=5.7846e+06 cell_area_um2=2.9475e+05 wire_length_um=1.7364e+06 power_mw=90.186 period_ns=8 setup_slack_ns=1.3227 hold_slack_ns=0.13815 timed_endpoints=15895 exceptions=16 excepted_endpoints=2748 max_delays_ns=8 own_power_mw=4.2379
   SIGNOFF PASS prd_top: 32 passed; not applicable: frozen, faults

The goals held ``period_ns`` at 8.0, ``bench_update_rate_msps`` at 500, fast hold above 0.05 ns in both modes,
the die area within 1,219,000 um\ :sup:`2` for the partition and 5,814,000 um\ :sup:`2` for the top, and the
power at the typical corner on the workload (run test=workload, mode func, 172,580 ns) at 21.487 mW for the
partition (goal 25.0), 90.186 mW for the block (goal 111.0) and 4.238 mW for the top's own cells
(``own_power_mw``, goal 11.0).

Release runs
------------

.. code-block:: text

   SIGNOFF PASS prd_rx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS prd_top: 32 passed; not applicable: frozen, faults

Worst paths
-----------

The worst path of each level and mode in sign-off's reports, setup at the slow corner and hold at the fast
corner:

.. code-block:: text

   prd_rx   func   setup  slow_1p08V_125C  +0.762  u_farrow.stage_mu[1][1]$_DFF_P_ -> u_farrow.g_part[0].v2[21]$_DFF_P_
   prd_rx   func   hold   fast_1p32V_m40C  +0.151  u_farrow.g_part[0].centre1[12]$_DFF_P_ -> u_farrow.g_part[0].centre2[13]$_DFF_P_
   prd_rx   shift  setup  slow_1p08V_125C  +26.828  u_avg.data_i[1]$_DFF_P_ -> scan_out[2]
   prd_rx   shift  hold   fast_1p32V_m40C  +0.151  u_farrow.g_part[0].centre1[12]$_DFF_P_ -> u_farrow.g_part[0].centre2[13]$_DFF_P_
   prd_top  func   setup  slow_1p08V_125C  +1.323  u_log.u_ram.u_macro -> u_log.dout_q[45]$_DFF_P_
   prd_top  func   hold   fast_1p32V_m40C  +0.138  u_log.ram_din[50]$_DFF_P_ -> u_axis.credits[3]$_DFF_PP0_
   prd_top  shift  setup  slow_1p08V_125C  +1.394  rst_n -> u_mbist.a_wen_q$_DFF_PP0_
   prd_top  shift  hold   fast_1p32V_m40C  +0.138  u_log.ram_din[50]$_DFF_P_ -> u_axis.credits[3]$_DFF_PP0_

Flat timing of both levels from their netlists and sign-off's parasitics (``make flat-timing-check``):

.. code-block:: text

   slow func worst setup 0.761 ns from u_rx3/u_farrow.stage_mu[1][1]$_DFF_P_/Q to u_rx3/u_farrow.g_part[0].v2[21]$_DFF_P_/D
   slow shift worst setup 1.393 ns from rst_n to u_mbist.a_wen_q$_DFF_PP0_/RESET_B
   fast func worst hold 0.137 ns from u_axis.m_axis_tdata[31]$_DFFE_PP0P_/Q to m_axis_tdata[31]
   fast shift worst hold 0.137 ns from u_axis.m_axis_tdata[31]$_DFFE_PP0P_/Q to m_axis_tdata[31]

Clock tree
----------

``make clock-tree-check`` timed the ``clk`` tree flat at each pin's midpoint between its early and late
arrival:

.. code-block:: text

   corner mode   clock    sinks        pins  earliest    latest      mean
   slow   func   clk      registers   11489     1.917     2.240     2.081
   slow   func   clk      macros         33     1.855     2.170     1.911
   fast   func   clk      registers   11489     0.834     1.007     0.897
   fast   func   clk      macros         33     0.797     0.916     0.824
   corner  insertion       skew  top parasitics
   slow        2.240      0.384  sign-off extraction
   fast        1.007      0.210  sign-off extraction
   limits: insertion 5.10 ns, skew 0.60 ns, from the clk port to each pin

The flops span 0.323 ns at the slow corner, 0.023 ns over the 0.3 ns window of the specification's clock plan,
and the macros' mean leads the flops' mean by 0.170 ns. ``make clock-slew-check`` found the worst clock pin at
0.281 ns in the partition and 0.298 ns in the top, and the ``reg_clk`` tree's worst at 0.113 ns, all at the
slow corner against 0.3 ns.

Block power
-----------

``make power-corners`` computed the block's power at the typical and fast corners on the workload of
sign-off's power check (``build/power/corners.txt``):

.. code-block:: text

   level    corner            vdd_v   power_mw  current_ma  counts
   prd_rx   typ_1p20V_25C      1.20      21.45       17.87  one copy
   prd_rx   fast_1p32V_m40C    1.32      26.80       20.30  one copy
   prd_top  typ_1p20V_25C      1.20       4.16        3.47  own cells and log macro
   prd_top  fast_1p32V_m40C    1.32       5.06        3.83  own cells and log macro
   block    typ_1p20V_25C      1.20      89.96       74.96  prd_top + 4 x prd_rx
   block    fast_1p32V_m40C    1.32     112.24       85.03  prd_top + 4 x prd_rx
   level       this_mw signoff_mw difference  sign-off figure
   prd_rx       21.450     21.487     -0.17%  power_mw
   prd_top       4.158      4.239     -1.90%  power_mw less 4 x prd_rx
   block        89.957     90.186     -0.25%  prd_top power_mw

Project checks and hand-off
---------------------------

``make checks`` ran 35 steps, every check and its bad case, and all passed, the router's antenna check and the
memory wrappers' checks among them. The static IR drop was 0.105% in the partition and 0.058% in the top
(0.163% in sum for ``VSS``), and the worst DC current 0.169 of its limit. ``make handoff`` wrote the views of
both levels, and ``make handoff-check`` timed them in 8 fresh sessions on the hand-off folder and the kit
alone, within 10 ps of sign-off:

.. code-block:: text

   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)

Not checked
-----------

The sign-off DRC checks no density rule at either level, and the kit's extra DRC rules were not run on the
release, which has over 10,000 cells. The block's power counts each partition copy with the activity of
``u_rx0`` and leaves out glitches.
