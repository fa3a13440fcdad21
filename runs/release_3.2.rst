Release 3.2 release run
=======================

Release 3.2 is release 3.1 with the readout's abort on memory test and the top's taps mended (``mends_3.2.rst``).
The partition is release 3.1's, and the top was laid out again by the same flow on release 3.0's outline, pins,
stripes and places of the partitions and the log macro. Its release run was a ``make signoff`` of commit
``6b8a9ec`` in a clean checkout, with an empty HOME and with ``PDK_ROOT`` and ``FLOW_HOME`` unset, at the
project's 8 threads on 12 CPUs (``make signoff CPUS=0-11 THREADS=8``), followed by ``signoff run
signoff/NAME.toml --release`` on each level. ``make signoff`` passed in 4,828 s, longer than release 3.1's 3,120
s since other jobs shared the machine, and the release runs, on 3 CPUs beside the project's checks, took 1,030 s
and 885 s. The commits after ``6b8a9ec`` change only the run records and the documents.

The run's routed DEFs are byte-identical to those of the whole sign-off run of commit ``5bbf314`` in
``mends_3.2.rst``, a separate clean build at the same 8 threads, and the partition's DEF is release 3.1's.
Between the two commits only sign-off's record of the top's figures, comments of the sign-off configurations,
the CI summary's column, the records and the documents changed.

=======  ============================  ====================================================================
Level    DEF                           sha256
=======  ============================  ====================================================================
prd_rx   ``build/prd_rx/final.def``    ``51d1d413b44d4156369c5fa0ef096d245131fc9e0f77cb40eff65572be52963e``
prd_top  ``build/prd_top/final.def``   ``f9ae7abf367cde8c1776a89982a4bd18718e0c8de145678c875a6d44f140d62e``
=======  ============================  ====================================================================

``prd_top_routed_3.2.png`` is the routed picture of the top, which the flow draws from its merged GDS
(``flow/top_gds_picture.py``), and ``prd_rx_routed_3.1.png`` stays the partition's.

Partition sign-off
------------------

The check lines, the figures and the verdict of ``prd_rx`` in the run, times left out:

.. code-block:: text

   PASS  rebuilt      39 of 39 items passed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  bench        12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   figures: bench_update_rate_msps=533.3 bench_sustained_rate_msps=530.2 bench_cycles=21611 synth_cells=17401 die_area_um2=1.2182e+06 core_area_um2=1.2062e+06 cell_area_um2=3.1385e+05 wire_length_um=1.0473e+06 power_mw=23.034 period_ns=7.5 setup_slack_ns=0.26791 hold_slack_ns=0.15237 timed_endpoints=9826 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS prd_rx: 32 passed; not applicable: levels, faults

Top sign-off
------------

The same for ``prd_top``. The levels check judged the partition's sign-off of the same run on the same GDS, and
the frozen check held ports, pins, pin order, outline and the places of the four partitions and the log macro
to the cut of release 3.0's routed top:

.. code-block:: text

   PASS  rebuilt      39 of 39 items passed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    10 of 10 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   figures: bench_update_rate_msps=533.3 bench_sustained_rate_msps=530.2 bench_cycles=21611 synth_cells=7892 die_area_um2=5.8132e+06 core_area_um2=5.7846e+06 cell_area_um2=2.9032e+05 wire_length_um=1.7454e+06 power_mw=96.692 period_ns=7.5 setup_slack_ns=0.28 hold_slack_ns=0.14308 timed_endpoints=15901 exceptions=16 excepted_endpoints=2750 max_delays_ns=7.5 own_power_mw=4.5554
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults

The goals held ``period_ns`` at 7.5, ``bench_update_rate_msps`` at 533, fast hold above 0.05 ns in both modes,
the die area within 1,219,000 um\ :sup:`2` for the partition and 5,814,000 um\ :sup:`2` for the top, and the
power at the typical corner on the workload at 23.034 mW for the partition (goal 25.0), 96.692 mW for the block
(goal 111.0) and 4.555 mW for the top's own cells (``own_power_mw``, goal 11.0).

Release runs
------------

.. code-block:: text

   SIGNOFF PASS prd_rx: 32 passed; not applicable: levels, faults
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults

Worst paths
-----------

The worst path of each level and mode in sign-off's reports, setup at the slow corner and hold at the fast
corner:

.. code-block:: text

   prd_rx   func   setup  slow_1p08V_125C  +0.268  u_farrow.g_part[0].v0[4]$_DFF_P_ -> u_farrow.g_part[0].result[17]$_DFF_P_
   prd_rx   func   hold   fast_1p32V_m40C  +0.152  u_farrow.g_part[0].c1[0]$_DFF_P_ -> u_farrow.g_part[1].centre3[0]$_DFF_P_
   prd_rx   shift  setup  slow_1p08V_125C  +26.784  u_farrow.g_part[1].c1[0]$_DFF_P_ -> scan_out[3]
   prd_rx   shift  hold   fast_1p32V_m40C  +0.152  u_farrow.g_part[0].c1[0]$_DFF_P_ -> u_farrow.g_part[1].centre3[0]$_DFF_P_
   prd_top  func   setup  slow_1p08V_125C  +0.280  u_regs.addr[6]$_DFFE_PP_ -> u_regs.rdata_cross[28]$_DFFE_PP_
   prd_top  func   hold   fast_1p32V_m40C  +0.143  scan_in[5] -> u_regs.wdata_cross[12]$_DFFE_PP_
   prd_top  shift  setup  slow_1p08V_125C  +2.118  rst_n -> u_log.bist_wen_q$_DFF_PP0_
   prd_top  shift  hold   fast_1p32V_m40C  +0.143  scan_in[5] -> u_regs.wdata_cross[12]$_DFFE_PP_

The top's worst setup path is the register file's read from the address register to the crossing read-data
register, whose wires to the read multiplexer the repair buffered. The ``shift`` mode's worst setup at the top
is the resets' bound of one 7.5 ns cycle, met with 2.1 ns. Flat timing of both levels from their netlists and
sign-off's parasitics (``make flat-timing-check``):

.. code-block:: text

   slow func worst setup 0.267 ns from u_rx1/u_farrow.g_part[0].v0[4]$_DFF_P_/Q to u_rx1/u_farrow.g_part[0].result[17]$_DFF_P_/D
   slow shift worst setup 0.997 ns from rst_n to u_rx3/ret_data[2]$_DFF_P_/D
   fast func worst hold 0.134 ns from m_axis_tready to u_axis.skid_valid$_DFFE_PP0P_/D
   fast shift worst hold 0.134 ns from m_axis_tready to u_axis.skid_valid$_DFFE_PP0P_/D

Clock tree
----------

``make clock-tree-check`` timed the ``clk`` tree flat at each pin's midpoint between its early and late
arrival, and judged the flops' window and the partition macros' lead at the slow corner:

.. code-block:: text

   slow func: 11523 clock pins of clk (33 of macros), insertion 1.843 to 2.307 ns, skew 0.464 ns
     flops    2.040 to 2.307 ns, span 0.267 ns, from u_rx2/u_corr.delayed[160]$_DFF_P_/CLK to u_log.dout_q[5]$_DFF_P_/CLK
     leading macros 1.843 to 2.025 ns, 0.015 to 0.196 ns ahead of the first flop
   fast func: flops 0.876 to 1.023 ns, span 0.148 ns
     leading macros 0.807 to 0.897 ns, -0.021 to 0.069 ns ahead of the first flop
   corner mode   clock    sinks        pins  earliest    latest      mean
   slow   func   clk      registers   11490     2.040     2.307     2.149
   slow   func   clk      macros         33     1.843     2.288     1.949
   fast   func   clk      registers   11490     0.876     1.023     0.927
   fast   func   clk      macros         33     0.807     0.953     0.853
   limits: insertion 5.10 ns, skew 0.60 ns, from the clk port to each pin

The flops lie inside the specification's 0.3 ns window and every partition macro leads the first flop at the
slow corner. At the fast corner some macros arrive up to 0.021 ns after the first flop, which the check
reports and does not judge. ``make clock-slew-check`` found the worst clock pin at 0.264 ns in the partition
and 0.290 ns in the top, both at the slow corner against 0.3 ns, the top's at the input of
``clkbuf_5_0__f_clk_leaf_3``.

Block power
-----------

``make power-corners`` computed the block's power at the typical and fast corners on the workload of
sign-off's power check (``build/power/corners.txt``):

.. code-block:: text

   level    corner            vdd_v   power_mw  current_ma  counts
   prd_rx   typ_1p20V_25C      1.20      22.99       19.16  one copy
   prd_rx   fast_1p32V_m40C    1.32      28.72       21.76  one copy
   prd_top  typ_1p20V_25C      1.20       4.47        3.72  own cells and log macro
   prd_top  fast_1p32V_m40C    1.32       5.45        4.13  own cells and log macro
   block    typ_1p20V_25C      1.20      96.45       80.37  prd_top + 4 x prd_rx
   block    fast_1p32V_m40C    1.32     120.34       91.17  prd_top + 4 x prd_rx
   level       this_mw signoff_mw difference  sign-off figure
   prd_rx       22.995     23.034     -0.17%  power_mw
   prd_top       4.468      4.556     -1.93%  power_mw less 4 x prd_rx
   block        96.447     96.692     -0.25%  prd_top power_mw

Project checks and hand-off
---------------------------

``make checks`` ran 39 steps, every check and its bad case, and all passed, the abort check's 46 cases and the
tap check at 12 and 24 taps among them. The static IR drop was 0.111% in the partition and 0.063% in the top
(0.164% in sum for ``VDD``), and the worst DC current 0.155 of its limit. The stricter antenna deck found no
gate over 200 and none between 200 and 220 at either level. ``make handoff`` wrote the views of both levels,
and ``make handoff-check`` timed them in 8 fresh sessions on the hand-off folder and the kit alone, within
10 ps of sign-off:

.. code-block:: text

   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)

In the release run's checkout, ``make release-3.0`` rebuilt release 3.0 byte for byte in 126 s beside ``make
signoff``, and its bad case failed. After ``make signoff`` had ended, ``make frozen-start-3.0`` found both
committed cuts equal to the cuts of release 3.0's routed DEFs, and ``make frozen-supply-3.0`` found every one of
the top's 3,122 and the partition's 4,610 supply shapes on TopMetal1 and Metal5 identical to release 3.0's. The
bad cases of both failed as they must. In a separate clean checkout of commit ``6b8a9ec``, ``make release-3.1``,
``release-2.1``, ``release-2.0`` and ``release-1.2`` rebuilt their releases byte for byte and each bad case
failed.

Not checked
-----------

The sign-off DRC ran the kit's decks, its maximum rule set among them, and checks no density rule at either
level. The block's power counts each partition copy with the activity of ``u_rx0`` and leaves out glitches.
The abort and tap checks ran on the RTL only, and the block was not built at 24 taps.
