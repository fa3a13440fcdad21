Callirrhoe-PRD integration notes
================================

Callirrhoe-PRD is delivered as a hard block for IHP SG13G2, with one supply
pair and two clocks, built from the top level ``prd_top`` and four placed
copies of the receiver partition ``prd_rx``. These notes give what you need to
place release 3.2 in the chip, feed it and clock it. Ports, registers and
protocols are specified in the Callirrhoe-PRD interface, and sizes and their
derivation in the Callirrhoe-PRD specification, sections Memories and
wrappers and Floorplan.

Release 3.2 is the 133 MHz grade of the single-port derivative. ``clk`` runs
at 7.5 ns (133.3 MHz), and the registers, the port budgets and every latency
in cycles are those of release 3.0. Each receiver holds its record buffer in
two 2P 512x16 and its averages in four 1P 256x32 banks, so the block holds 25
SRAM macros. The function is that of release 3.1 with two mends of the RTL.
A readout that starts one or two cycles after a rise of ``mbist_en`` now
closes as the interface gives, and the top takes ``TAPS`` from the RTL
package ``prd_pkg``, as the hardened partition does. The partition's netlist
and routed layout are release 3.1's byte for byte. The top was synthesized
and laid out again by the same flow on release 3.0's outline, ports, pin
positions and shapes, supply stripes and places of the partitions and the log
macro, so release 3.2 is a drop-in for releases 3.1 and 3.0 (see Moving from
release 3.1). Release 3.2 is signed off at commit ``6b8a9ec``, where ``make
signoff`` from a clean checkout gave SIGNOFF PASS at both levels and
``signoff run --release`` passed on each.

Sign-off's ``[frozen]`` check holds each level to a committed cut of release
3.0's routed DEF (``signoff/prd_top_3.0_cut.def`` and
``signoff/prd_rx_3.0_cut.def``) and keeps the ports, the pins, the pin order,
the outline and the placement of the four partitions, the log macro and the
partition's six macros. That check compares no supply shapes, so ``make
frozen-supply-3.0`` compares the supply pins and the ``VDD`` and ``VSS``
wiring on TopMetal1 and Metal5 of both levels with release 3.0's routed DEFs.

The figures in these notes come from release 3.2's release run (``make
signoff`` from a clean checkout, the record "Release 3.2 release run" in
``runs/``), which the rest of these notes call the sign-off run. Each table of
measured figures names the file of that run, under ``build/`` of its
checkout, that its figures were read from. The figures of releases 3.0 and
3.1 appear only where the notes compare the releases.
What the run passed and what it did not is given under What was run.

Outline and pins
----------------

The block is a rectangle of 3,778.56 x 1,538.46 um (5.81 mm\ :sup:`2`), with
the origin at its southwest corner. The four partitions of 905.28 x
1,345.68 um stand in a row along the south edge, 11.34 um above it, on a
pitch of 944.64 um (x = 19.68, 964.32, 1,908.96 and 2,853.60 um). The strip
above them holds the top's own logic and the log macro.

Pins on the south and north edges are on Metal4, and pins on the west edge on
Metal3. The east edge has none. The table gives the span of the pin centres
in the routed top (``build/prd_top/final.def``, measured with
``scripts/pin_edges.py``), which is the DEF of the hand-off folder. Every pin
has release 3.0's place, layer and shape.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 10 46 32

   * - Edge
     - Pins
     - Ports
     - Span of the centres
   * - South
     - 132
     - ``rxN_*`` of each receiver, under that receiver's partition, so that
       the converter front end can sit directly below
     - x = 198.72 to 250.56 um for receiver 0, and the same plus 944.64 um
       for each receiver after it (3,032.64 to 3,084.48 um for receiver 3)
   * - West
     - 93
     - ``trig``, ``reg_clk``, the register port ``cfg_*``, ``rst_n``,
       ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[5:0]``,
       ``scan_out[5:0]``
     - y = 1,368.78 to 1,491.42 um, with ``reg_clk`` at 1,451.94 um and
       ``trig`` the northmost
   * - North
     - 195
     - ``clk``, the AXI4-Stream ``m_axis_*`` and the memory test port group
       ``mbist_*``
     - x = 1,617.12 to 2,189.28 um, with ``clk`` at the centre of the edge
       (x = 1,889.28 um)
   * - East
     - 0
     -
     -

On the north edge ``mbist_sel[4:0]`` lies at x = 1,750.56 to 1,757.28 um,
``m_axis_tdata`` at 1,937.76 to 2,127.84 um and ``mbist_dout`` at the east
end, at 2,128.80 to 2,189.28 um. To list every bus of a DEF with its span,
run::

   python3 scripts/pin_edges.py --groups build/handoff/prd_top/prd_top.def

Keep-out
~~~~~~~~

A 100 um square at the northeast corner (x = 3,678.56 um, y = 1,438.46 um
and above) is reserved for the chip's process monitor. The block places no
cells there, draws nothing on Metal1 to Metal5, and no signal net of the block
passes through it. The routed DEF blocks the square for placement and on
Metal1 to Metal5. The only shapes of the block over it are two TopMetal1
supply stripes, ``VDD`` at x = 3,699.84 um and ``VSS`` at x = 3,752.32 um,
which run the full height of the block. The hand-off LEF has no obstruction
below TopMetal1 over the square. You can place the monitor in the square and
reach it from the north or east edge below TopMetal1.

Layers
------

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal routing
     - Power grid
   * - Partitions
     - Metal1 to Metal5
     - Metal1, Metal5, TopMetal1
   * - Top
     - Metal1 to TopMetal1
     - Metal1, Metal5, TopMetal1
   * - Chip
     - TopMetal2
     - TopMetal2

The block draws no TopMetal2. Its LEF obstructs Metal1 to Metal5 across the
whole outline but the keep-out, and TopMetal1 across the whole outline, so you
can route over the block on TopMetal2 only.

Macros
------

Each partition holds six IHP SRAM macros in one column against its east edge,
and the top holds the log macro at the east end of the strip. The sizes are
those of the kit's LEF views. Each place is the lower-left corner of the
placed macro in the routed DEF, from the partition's own southwest corner for
the partition's macros, so you add the partition's origin for each copy. Every
macro stands where release 3.0 placed it.

.. list-table:: Macros, ``build/prd_rx/final.def`` and ``build/prd_top/final.def``
   :header-rows: 1
   :widths: 22 30 14 20 14

   * - Memory
     - Kit macro
     - Size (um)
     - Lower-left corner x, y (um)
     - Orientation
   * - Record buffer, I half
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 500.75, 26.46
     - mirrored (MX)
   * - Record buffer, Q half
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 500.75, 309.96
     - mirrored (MX)
   * - Averager I, even bank
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 486.72, 604.80
     - mirrored (MX)
   * - Averager I, odd bank
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 486.72, 827.82
     - R0
   * - Averager Q, even bank
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 486.72, 956.34
     - mirrored (MX)
   * - Averager Q, odd bank
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 486.72, 1,179.36
     - R0
   * - Delay log, in the top
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 2,890.08, 1,419.68
     - R0

The four copies give 8 record buffer halves and 16 averager banks, which with
the log make 25 macros. The memory test port reaches each of them with the
select given under Memory test.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are
north-south TopMetal1 stripes across its full height. The chip feeds them
from TopMetal2 straps.

Supply stripes
~~~~~~~~~~~~~~

``VDD`` and ``VSS`` stripes alternate every 52.48 um. Nine stripe pitches
make the partition pitch, so the partition's own stripes, which are its supply
pins, line up with the top's in every copy, and the top continues them over
the strip, the channels and the margins.

.. list-table:: TopMetal1 stripes, from the block's west edge, ``build/prd_top/final.def``
   :header-rows: 1

   * - Stripe
     - ``VDD``
     - ``VSS``
   * - Width
     - 3.28 um
     - 3.28 um
   * - Pitch
     - 104.96 um
     - 104.96 um
   * - Centre of the first and last stripe
     - 26.24 um, 3,699.84 um
     - 78.72 um, 3,752.32 um
   * - Stripes
     - 36
     - 36
   * - Centres inside each partition, from its own west edge
     - 6.56 + 104.96 k um, k = 0 to 8
     - 59.04 + 104.96 k um, k = 0 to 8

Every stripe ends on the north and south edges of the outline, and in the
block's LEF every stripe is a ``VDD`` or ``VSS`` pin over the full height, so
you can drop a TopVia2 on any stripe at any height. The stripes, the Metal5
straps and the supply pins of both levels are release 3.0's, shape for shape,
so straps and vias that you drew for release 3.0 fit release 3.2.

TopMetal2 straps
~~~~~~~~~~~~~~~~

The chip must feed the block from east-west TopMetal2 straps across its full
width, with a TopVia2 at every crossing with a stripe of the strap's net. The
block's sign-off assumes one ``VDD`` and one ``VSS`` strap every 200 um of
height, each 10 um wide, and takes its supply sources at every crossing.

.. list-table:: Strap rows that the IR result assumes, ``build/prd_top/4_grid.sources.toml``
   :header-rows: 1

   * - Net
     - Strap centres
     - Rows
     - Crossings with the stripes
   * - ``VDD``
     - y = 90 + 200 k um, k = 0 to 7 (90 to 1,490 um)
     - 8
     - 288
   * - ``VSS``
     - y = 110 + 200 k um, k = 0 to 7 (110 to 1,510 um)
     - 8
     - 288

The chip must therefore connect TopMetal2 to the block at 288 points on each
net, 576 in all, at the centres of the stripes above on these rows. The
layout's grid stage writes these points for the current die, and
``scripts/supply_sources.py`` copies them into the top's sign-off
configuration as its supply sources. The top row of each net crosses the
keep-out on TopMetal2, and one point of each net lies inside it (``VDD`` at
3,699.84, 1,490 um and ``VSS`` at 3,752.32, 1,510 um), so the monitor must
leave TopMetal2 and TopVia2 free there.

Place a TopVia2 at every crossing, because the IR result below counts all of
them. If your straps are sparser, the block's static IR drop rises above the
figures below. Rows placed elsewhere hold that result only once sign-off has
been run again on the new crossings.

Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run
side by side for more than 50 um, because the kit's rule TM2.bR applies to
power straps too. The rows above stand 20 um apart, so straps of the assumed
10 um width keep 10 um between them, and straps up to 15 um wide keep the
rule.

Power and supply current
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off computes power on the sustained workload of the testbench
(``+test=workload``), which holds a run of one repetition and a run of 16
repetitions back to back at the 515-cycle spacing, each followed by its
readout of 2,048 beats. The activity comes from a simulation of the final
netlists without cell delays, so glitch power is left out. ``make
power-corners`` computes each level at the typical corner (1.20 V) and at
the fast corner (1.32 V) on that activity, over 162,086 ns at 7.5 ns, and the
block is the top's own cells and the log plus four partition copies.

.. list-table:: Power and supply current at 133.3 MHz, mode func, ``build/power/corners.txt``
   :header-rows: 1

   * - Part
     - Typical, 1.20 V (mW)
     - Typical (mA)
     - Fast, 1.32 V (mW)
     - Fast (mA)
   * - Each partition
     - 22.99
     - 19.16
     - 28.72
     - 21.76
   * - The top's own cells and the log
     - 4.47
     - 3.72
     - 5.45
     - 4.13
   * - Block
     - 96.45
     - 80.37
     - 120.34
     - 91.17

The current flows in ``VDD`` and returns in ``VSS``. These are averages over a
run that also holds register accesses and readouts, so the draw while
profiles are averaged is higher. No power was computed at the slow corner.

The fast figures read each level's final layout with sign-off's parasitics
extracted at the fast corner (``fast_1p32V_m40C``) and the kit's fast views of
the cells (1.32 V, -40 C) and SRAMs (1.32 V, -55 C). Each partition copy
counts with the partition's own session, whose activity is that of ``u_rx0``
in the partition's sign-off run. At the typical corner the sessions come out
0.17% (partition), 1.93% (the top's own part) and 0.25% (block) below
sign-off's own figures of 23.03 mW, 4.56 mW and 96.69 mW. ``make
power-corners`` fails where the partition or the block is more than 2% off.
The top's own part is sign-off's block figure less four partitions, so it is
reported and not judged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-units`` splits each level's sign-off power by cell class. The
macros draw about two fifths of the block, and the log macro draws under
0.01 mW on the workload.

.. list-table:: Power by class on the workload, corner typ_1p20V_25C, ``build/power_units/units.rst``
   :header-rows: 1

   * - Class (mW)
     - ``prd_rx``, one copy
     - The top's own cells
     - Block
   * - Flops
     - 8.03
     - 2.27
     - 34.38
   * - Clock network
     - 2.41
     - 1.87
     - 11.51
   * - Macros
     - 9.84
     - 0.00
     - 39.37
   * - Other logic
     - 2.75
     - 0.42
     - 11.43
   * - Total
     - 23.03
     - 4.56
     - 96.69

The check also measures the share of the workload's cycles that each of the
43 clock gates of the two levels passes, and holds it to the specification's
table of gates, whose shares were taken at 8.0 ns. Every gate came within
0.13 points of its specified share. The busiest are the averager's pipeline
gate (45.25%), the Farrow resampler's stage gate (40.55%) and the record
buffer's read gate (40.53%), which follow the profiles. A workload with more
profiles or readouts per second than sign-off's opens the gates more often and
draws more than the figures above.

IR drop and electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3% static IR limit of each rail is split as 1.5% in the partitions and
1.5% in the top, because the drops of the two levels add. The partition's
analysis holds its TopMetal1 pins at the ideal supply. The top's analysis
holds the 288 crossings of each net at the ideal supply and draws each
partition's 23.03 mW through the top's grid. The drop in the chip's straps
and above comes on top of these figures.

.. list-table:: Static IR drop at 1.20 V, ``build/signoff/LEVEL/report.json``
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - ``ir_drop_pct``
     - ``ir_drop_mv``
   * - ``prd_rx``
     - 0.111%
     - 0.074%
     - 0.111
     - 1.332
   * - ``prd_top``
     - 0.053%
     - 0.063%
     - 0.063
     - 0.758
   * - Sum of the levels (``make ir-check``)
     - 0.164%
     - 0.137%
     -
     -

``make em-check`` holds every supply segment and via of both levels' current
files to the DC current limits of the technology LEF. The worst is 0.155 of
the limit, on a Metal1 segment of the partition's ``VDD`` grid. The top's
TopMetal1 stripes carry at most 1.760 mA, 0.036 of their limit. The check
prints these figures in the log of the sign-off run and writes only the
supply shapes under ``build/checks/em``.

Clocks
------

``clk`` (133 MHz) enters at the middle of the north edge and runs as a
balanced trunk along the strip to the four partition clock pins and to the
strip's own sinks. ``reg_clk`` (25 MHz) enters on the west edge, is
asynchronous to ``clk`` and clocks only the register port's own side. The
macros are clocked ahead of the flops on purpose, which helps the SRAM read
path and hold.

The table gives the insertion delay from each clock port to every register and
to every macro clock pin, measured flat across both levels by ``make
clock-tree-check`` at the slow and fast corners. Each pin counts at the
midpoint of its early and late arrival under the 5% derates. The 33 macro
clock pins are both clocks of each 2P 512x16, the clock of each 1P 256x32 and
the log's. The ``shift`` mode gives the same arrivals. Balance your tree to
the block's clock ports with the mean arrival at the registers as the port's
insertion delay, 2.149 ns for ``clk`` at the slow corner and 0.927 ns at the
fast corner.

.. list-table:: Clock arrival from the port, mode func, ``build/checks/flat/slow_func.arrivals.tsv`` and ``fast_func.arrivals.tsv``
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Pins
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
   * - ``clk``
     - slow
     - registers
     - 11,490
     - 2.040
     - 2.307
     - 2.149
   * - ``clk``
     - slow
     - macro clock pins
     - 33
     - 1.843
     - 2.288
     - 1.949
   * - ``clk``
     - fast
     - registers
     - 11,490
     - 0.876
     - 1.023
     - 0.927
   * - ``clk``
     - fast
     - macro clock pins
     - 33
     - 0.807
     - 0.953
     - 0.853
   * - ``reg_clk``
     - slow
     - registers
     - 81
     - 0.393
     - 0.403
     - 0.398
   * - ``reg_clk``
     - fast
     - registers
     - 81
     - 0.199
     - 0.204
     - 0.201

The specification limits the ``clk`` insertion delay to 5.1 ns and its flat
skew over registers and macro clock pins together to 0.6 ns. It plans the skew
as a window of 0.3 ns for every flop and a lead of up to 0.3 ns for the
partitions' macro clock pins ahead of that window, with the log's clock pin
inside the window (Callirrhoe-PRD design review, row D5). The table gives the
flops' span and the macros' lead separately, from the same arrivals.

.. list-table:: Skew of ``clk``, mode func, from the arrivals above
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
     - Plan (ns)
   * - Insertion delay, latest pin
     - 2.307
     - 1.023
     - at most 5.1
   * - Flat skew, registers and macro clock pins
     - 0.464
     - 0.216
     - at most 0.6
   * - Flops' span
     - 0.267
     - 0.148
     - at most 0.3
   * - Partition macros ahead of the earliest flop
     - 0.015 to 0.196
     - -0.021 to 0.069
     - ahead, up to 0.3
   * - Partition macros ahead of the flops' mean
     - 0.124 to 0.306
     - 0.030 to 0.120
     -
   * - Log clock pin
     - 2.288, inside the window
     - 0.953, inside the window
     - inside the window

``make clock-tree-check`` judges the insertion delay and the flat skew at both
corners, and the flops' window and the macros' lead at the slow corner, where
the plan sets them. All four hold. At the slow corner the flops span from a
correlator register of ``u_rx2`` (2.040 ns) to the log's output register
``u_log.dout_q[5]`` (2.307 ns), and every partition macro arrives ahead of the
earliest flop. At the fast corner, which the check only reports, some
partition macros arrive up to 0.021 ns after the earliest flop
(``u_port1.dly_valid`` at 0.876 ns), because the top's registers on
``clk_leaf_1`` come earlier there relative to the partitions. Hold at the
fast corner, which sign-off times at every macro input, passes with
+0.152 ns in the partition and +0.134 ns flat.

Every pin of every clock network stays within the 0.3 ns slew limit of the
constraints, in both modes at the slow, typical and fast corners (``make
clock-slew-check``, ``build/checks/clock_slew/summary.txt`` of the sign-off
run). The worst is 0.264 ns in the partition, at the input of the leaf buffer
``clkbuf_leaf_10_clk``, and 0.290 ns in the top, at the input of the buffer
``clkbuf_5_0__f_clk_leaf_3`` inside the tree of ``clk_leaf_3``, both at the
slow corner. The top keeps 0.010 ns of margin there, where release 3.1 kept
0.033 ns.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers, with a
minimum delay of 0. Every input is driven by ``sg13g2_buf_4`` and every port
is loaded with 20 fF. The budgets are those of releases 2.1 and 3.0 in
nanoseconds from the mean arrival, so the mean itself is the only figure of
this section that moves with the layout. The faster clock shortens only the
one-cycle bound of the resets. In the flat timing sessions the mean is taken
over the registers of both levels, as in the table above. Sign-off of the top
alone takes it over the top's own registers, where it is 2.211 ns (``clk``)
and 0.398 ns (``reg_clk``) at the slow corner and 0.945 ns and 0.201 ns at
the fast corner (``build/signoff/prd_top/report.json`` of the sign-off run).

.. list-table:: Port budgets that the block was closed to
   :header-rows: 1
   :widths: 26 30 12 32

   * - Interface
     - Ports
     - Clock
     - Budget
   * - South edge samples
     - ``rxN_i``, ``rxN_q``, ``rxN_valid``
     - ``clk``
     - input 3.0 ns
   * - West edge trigger
     - ``trig``
     - ``clk``
     - input 3.4 ns
   * - Register port
     - ``cfg_*``
     - ``reg_clk``
     - 18 ns of the 40 ns period, in and out
   * - North edge AXI4-Stream
     - ``m_axis_*``
     - ``clk``
     - 4.2 ns in and out
   * - North edge memory test
     - ``mbist_*``
     - ``clk``
     - 4.2 ns in and out
   * - Scan chains 0 to 4
     - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 4.2 ns in and out in ``func``, 20 ns of 50 ns in ``shift``
   * - Scan chain 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``reg_clk``
     - 18 ns in and out in ``func``, 20 ns of 50 ns in ``shift``
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - none
     - at most 7.5 ns (one ``clk`` cycle) to every register, with no hold
       check

In the ``shift`` mode every other port keeps its functional budget, and the
resets keep their 7.5 ns bound. Inside the block the crossings between
``clk`` and ``reg_clk`` are bounded to the same 7.5 ns in both modes, so a
crossing bit never lags the handshake that samples it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port. Each
asserts asynchronously, is released through a synchronizer inside the block,
and must be held low for at least its minimum length with its clock running.
You can drive them from separate sources and release them in any order.

.. list-table:: Minimum reset lengths, from the specification
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles (120 ns)
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (320 ns)

The minimum of ``rst_n`` is counted in ``clk`` cycles, so a reset sized for
release 3.0's 128 ns still covers it.

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
drops ``m_axis_tvalid`` at once, so a packet on the stream can end without
``tlast``, and your stream sink must accept that. The Callirrhoe-PRD
interface gives what each port does under each reset in section Resets.

Memory test
-----------

The block's 25 macros are reached through the ``mbist_*`` port group, which
you connect to the chip's memory test controller. ``mbist_sel`` has 5 bits
and selects one macro, or none. The table is that of the Callirrhoe-PRD
interface, section Memory test port, which also gives each port's signals and
the data lanes.

.. list-table:: Macro select
   :header-rows: 1

   * - ``mbist_sel``
     - Macro
     - Ports and address
     - ``mbist_dout``
   * - 6n, n = 0 to 3
     - record buffer of receiver n, I half (2P 512x16)
     - A and B, ``mbist_a_addr[8:0]`` and ``mbist_b_addr[8:0]``
     - {16'b0, port B data, 16'b0, port A data}
   * - 6n + 1
     - record buffer of receiver n, Q half (2P 512x16)
     - A and B, as the I half
     - {16'b0, port B data, 16'b0, port A data}
   * - 6n + 2, 6n + 3
     - averager I of receiver n, even and odd bank (1P 256x32)
     - A only, ``mbist_a_addr[7:0]``
     - {32'b0, data}
   * - 6n + 4, 6n + 5
     - averager Q of receiver n, even and odd bank (1P 256x32)
     - A only, ``mbist_a_addr[7:0]``
     - {32'b0, data}
   * - 24
     - delay log (1P 256x64)
     - A only, ``mbist_a_addr[7:0]``
     - the 64-bit word
   * - 25 to 31
     - none
     - none
     - 0

A read presented at the pins in cycle c returns its data on ``mbist_dout`` in
cycle c + 8, for every macro. Word w of an averager bank holds bin 2w (even
bank) or 2w + 1 (odd bank) of its receiver. A test program written for
release 2.1 must change, because release 2.1's selects 0 to 11 reached three
2P 512x32 in each receiver and select 12 the log. A program written for
release 3.0 runs unchanged. ID reads 0x5052_4403 in releases 3.0 to 3.2, so
the program can tell the single-port derivative from earlier releases by one
read, but not these three releases from each other.

Your controller must keep the port idle, with every ``men`` low, for 8 cycles
before and 8 cycles after every change of ``mbist_en``, because the IHP macros
allow no access in the cycle before and after their BIST enable changes. The
block guards the functional side of that rule itself, for each averager bank
as well.

A reset of the ``clk`` domain can fall in the middle of a memory test. The
block then drops every memory test access at once and lowers the macros' BIST
enables only after the access in flight. Keep the port idle while ``rst_n``
is low and for 10 cycles after it rises. Where ``mbist_en`` stays high through
the reset, the BIST enables rise again within those cycles, and every macro
answers from the 11th cycle after the reset ends.

Raising ``mbist_en`` stops any run of the detector and loses its averages, so
enable memory test only while the instrument is not measuring. During a
readout it closes the stream packet early, with a closing beat as the
Callirrhoe-PRD interface gives in section Profile stream, Abort on memory
test. A rise that the readout meets at its start, before any beat is offered,
gives a packet of one closing beat alone. Your stream sink must therefore
accept a packet shorter than 512 beats.

Scan
----

The block is full scan with six chains. Each chain stays within one clock
domain.

.. list-table:: Test settings
   :header-rows: 1

   * - Mode
     - ``clk`` and ``reg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 133 MHz and 25 MHz
     - 0
     - 0
   * - ``shift``
     - 20 MHz each (50 ns)
     - 1
     - 1

In ``test_mode`` every synchronizer and reset pipeline is bypassed, so the
scan ports control the resets directly.

.. list-table:: Scan chains, lengths from ``make scan-check``
   :header-rows: 1

   * - Chain
     - Registers
     - Length
   * - 0 to 3
     - the partitions, through ``u_rx0`` to ``u_rx3`` in series
     - 2,152 each (538 in each partition)
   * - 4
     - the top's ``clk`` registers
     - 2,882
   * - 5
     - the top's ``reg_clk`` registers
     - 81

Spare cells
-----------

Both levels hold groups of spare cells for metal-only changes after a release.
A group stands among the flops of the logic that it serves, beside their clock
leaves and reset buffers. Each set holds two ``sg13g2_inv_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one
``sg13g2_buf_2`` and one ``sg13g2_sdfrbpq_1``, named ``spare_GROUP_KIND_N``.
Every input is tied low by ``sg13g2_tielo`` cells with at most eight pins
each, the flop's clock and reset too, so every spare output is a known
constant (1 from the inverters, NAND2 and NOR2, 0 from the others). The
flops stand off the scan chains, so a fix that uses one must give it a clock
leaf and a scan position of its own.

.. list-table:: Spare groups of the top, at the lower-left corner of their flop, ``build/prd_top/final.def``
   :header-rows: 1

   * - Group
     - Stands beside
     - Cells
     - x, y (um)
   * - ``spare_tmpl``
     - template capture
     - 9 and 3 ties
     - 442.6, 1,455.3
   * - ``spare_regs``
     - register file
     - two sets of 9 and 5 ties
     - 739.7, 1,436.4 and 739.7, 1,440.2
   * - ``spare_timer``
     - timer
     - 9 and 3 ties
     - 936.0, 1,500.7
   * - ``spare_dcorr``
     - delay correction
     - 9 and 3 ties
     - 1,425.1, 1,436.4
   * - ``spare_axis_west``
     - readout, west end
     - 9 and 3 ties
     - 1,614.7, 1,466.6
   * - ``spare_log``
     - log control
     - 9 and 3 ties
     - 2,291.0, 1,428.8
   * - ``spare_axis``
     - readout
     - 9 and 3 ties
     - 2,327.5, 1,466.6
   * - ``spare_mbist``
     - memory test
     - 9 and 3 ties
     - 2,613.1, 1,421.3
   * - ``spare_axis_east``
     - readout, east end
     - 9 and 3 ties
     - 2,570.9, 1,462.9

The top holds 119 spare cells in all, 90 spares and 29 ties.

.. list-table:: Spare groups of each partition copy, from the partition's own southwest corner, ``build/prd_rx/final.def``
   :header-rows: 1

   * - Group
     - Stands beside
     - Cells
     - x, y (um)
   * - ``spare_ctrl``
     - the partition's port and control registers and the peak estimator's
       window and divider state
     - 9 and 3 ties
     - 194.4, 1,236.1
   * - ``spare_rbuf``
     - the record buffer's delay and read control
     - 9 and 3 ties
     - 402.2, 922.3
   * - ``spare_avg``
     - the averager's bin counter and enables and the return bus pipeline
     - 9 and 3 ties
     - 446.4, 1,115.1

Each copy holds 36 spare cells (27 spares and 9 ties), 144 over the four
copies. No spare cell is used in release 3.2. The partition's groups stand
where release 3.1 placed them, and the top was placed again, so its groups
have moved from release 3.1's places.

Hand-off views
--------------

``make handoff`` builds the views below from the block's own checkout and the
installed tools, and writes exactly these 62 files into ``build/handoff``.
Each level has the same 16 files, with ``LEVEL`` standing for ``prd_top`` and
for ``prd_rx``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 44 56

   * - File
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - the layout. The top's is merged with the four partition copies and
       every SRAM view.
   * - ``LEVEL/LEVEL.def``, ``LEVEL/LEVEL.v``
     - the routed DEF and the routed Verilog netlist with scan chains
       stitched
   * - ``LEVEL/LEVEL.lef``
     - the abstract, with pins, the supply stripes and the obstructions. The
       top's has no obstruction below TopMetal1 over the keep-out.
   * - ``LEVEL/LEVEL_slow.lib``, ``LEVEL/LEVEL_typ.lib``,
       ``LEVEL/LEVEL_fast.lib``
     - timing at the slow, typical and fast corners, from an SDC without
       driving cells
   * - ``LEVEL/LEVEL_slow.spef``, ``LEVEL/LEVEL_typ.spef``,
       ``LEVEL/LEVEL_fast.spef``
     - parasitics at each corner, from sign-off's extraction
   * - ``LEVEL/LEVEL.func.slow.sdc``, ``LEVEL/LEVEL.func.typ.sdc``,
       ``LEVEL/LEVEL.func.fast.sdc``, ``LEVEL/LEVEL.shift.slow.sdc``,
       ``LEVEL/LEVEL.shift.typ.sdc``, ``LEVEL/LEVEL.shift.fast.sdc``
     - constraints of each mode and corner, written from the routed
       database, with every port budget resolved to a number and no other
       file sourced
   * - ``sky130/prd_top.v``
     - the sky130 reference netlist at 90 MHz, which keeps release 2.1's
       memories (14 macros for its 13 memories)
   * - ``rtl/prd_avg.sv``, ``rtl/prd_axis.sv``, ``rtl/prd_corr.sv``,
       ``rtl/prd_dcorr.sv``, ``rtl/prd_env.sv``, ``rtl/prd_farrow.sv``,
       ``rtl/prd_log.sv``, ``rtl/prd_mbist.sv``, ``rtl/prd_peak.sv``,
       ``rtl/prd_pkg.sv``, ``rtl/prd_rbuf.sv``, ``rtl/prd_regs.sv``,
       ``rtl/prd_rx.sv``, ``rtl/prd_rx_port.sv``, ``rtl/prd_timer.sv``,
       ``rtl/prd_tmpl.sv``, ``rtl/prd_top.sv``
     - the RTL that both kits share
   * - ``rtl/ihp/prd_icg.sv``, ``rtl/ihp/prd_ram_1p.sv``,
       ``rtl/ihp/prd_ram_2p.sv``, ``rtl/ihp/prd_ram_banked.sv``,
       ``rtl/ihp/prd_sync.sv``, and the same five under ``rtl/sky130/``
     - the wrappers of each kit
   * - ``rtl/ihp.f``, ``rtl/sky130.f``
     - the file list of each kit, the package first

The SDC files count each port budget from the clock arrival at the register
nearest the mean arrival of the routed tree, which their comments name for
each corner. They set the clocks as propagated, since the budgets follow the
built tree. The partition's LEF and Liberty are the views that the top's
sign-off read. The top's own LEF and Liberty were read by the hand-off check
only, which holds them to the ports, budgets and keep-out and does not time
the chip around them.

``make handoff-check`` reads only the hand-off folder and the kit's views in a
fresh timing session, one corner a session, and times each level in both
modes at the slow and fast corners. It fails on an unconstrained endpoint, a
constraint that matches nothing, a net without parasitics, or a worst slack
more than 10 ps from sign-off's. It also reads the top's LEF and Liberty at
each corner and fails on a missing pin or arc, or on an obstruction below
TopMetal1 in the keep-out. In the sign-off run all eight sessions came within
0.5 ps of sign-off, and the top's LEF and Liberty held all 420 signal pins.

Moving from release 3.1
-----------------------

Release 3.2 takes release 3.1's place in the chip as it stands, with no
change at the boundary. The outline, pins, keep-out, supply stripes,
TopMetal2 supply points, macro places, clock, port budgets, registers and
memory test selects are release 3.1's, so the floorplan, the straps and the
routing to the pins stay. The mean ``clk`` arrival at the registers, which
the budgets count from, moves by 1 ps at the slow corner and 5 ps at the fast
corner. The partition's netlist and routed layout are release 3.1's byte for
byte. The top was laid out again, so you take its new GDS, DEF, netlist, SPEF
and timing views and time the chip again with them. Its LEF keeps the pins,
stripes and keep-out of release 3.1, with the antenna figures of the new
routing. Scan chain 4 holds one flop more, the readout's copy of
``mbist_en``, so the chip's scan patterns must be generated again.

The function changes in two points, both as the Callirrhoe-PRD interface
gives them:

* A readout that starts one or two cycles after a rise of ``mbist_en`` in
  cycle c now issues no bin read. It offers the closing beat alone in cycle
  c + 3, with ``tuser`` set to the lowest receiver of the run's mask, sets
  RO_ABORT, and the state returns to IDLE when the beat is taken. In release
  3.1 a short pulse there could hang the stream in READOUT.
* The top takes ``TAPS`` from the RTL package ``prd_pkg``, as the hardened
  partition does, and ``prd_top`` no longer has a ``TAPS`` parameter. Where
  your chip's RTL sets that parameter, remove the override. A block of
  another size is built by changing the package, so that the top and its
  partitions always have the same taps.

ID still reads 0x5052_4403, so firmware cannot tell release 3.2 from release
3.1 by ID.

.. list-table:: What the chip sees change from release 3.1 to release 3.2
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 3.2
     - Release 3.1
   * - Outline, pins, keep-out, supply stripes and macro places
     - release 3.0's
     - release 3.0's
   * - Readout that starts one or two cycles after a rise of ``mbist_en``
     - no bin read, closing beat alone in cycle c + 3
     - could hang the stream in READOUT
   * - ``TAPS`` of the top
     - taken from ``prd_pkg``, no parameter
     - a parameter of ``prd_top`` that the partitions did not follow
   * - ID
     - 0x5052_4403
     - 0x5052_4403
   * - Mean ``clk`` arrival at the registers, slow and fast corners
     - 2.149 ns and 0.927 ns
     - 2.150 ns and 0.932 ns
   * - Scan chain 4, the top's ``clk`` registers
     - 2,882
     - 2,881
   * - Block power and current, typical corner (``make power-corners``)
     - 96.45 mW, 80.37 mA
     - 96.54 mW, 80.45 mA
   * - Block power and current, fast corner
     - 120.34 mW, 91.17 mA
     - 120.44 mW, 91.24 mA
   * - Worst static IR drop, sum of the levels
     - 0.164% (``VDD``)
     - 0.167% (``VDD``)
   * - The top's views (GDS, DEF, netlist, SPEF, Liberty, SDC)
     - new
     - release 3.1's
   * - The partition's netlist and routed DEF
     - release 3.1's
     - release 3.1's

Of the hand-off's RTL, ``rtl/prd_axis.sv`` (the readout) and
``rtl/prd_top.sv`` changed, so the sky130 reference netlist is new as well.
Release 3.1's integration notes stay in the commit that named it signed off,
and you can read them with::

   git show b02cdac:doc/integration.rst

``make release-3.1`` rebuilds release 3.1 from its commit ``aff99fe`` and
passes only where both routed DEFs are byte-identical to those of its
release.

Moving from release 3.0
-----------------------

Release 3.1, and release 3.2 after it, take release 3.0's place in the chip
as it stands. Their outline, pins, keep-out, supply stripes, TopMetal2 supply
points and macro places are release 3.0's, so the floorplan, the straps and
the routing to the pins stay. You raise ``clk`` to 133.3 MHz, balance the
chip's tree to the new mean arrival and take the new views. Release 3.1's
hand-off LEF of each level differed from release 3.0's only in the antenna
figures of the pins. The table gives what changed from release 3.0 to release
3.1, and the table above what release 3.2 changes on top of it.

.. list-table:: What the chip sees change from release 3.0 to release 3.1
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 3.1
     - Release 3.0
   * - ``clk``
     - 7.5 ns (133.3 MHz)
     - 8.0 ns (125 MHz)
   * - Mean ``clk`` arrival at the registers, slow and fast corners
     - 2.150 ns and 0.932 ns
     - 2.081 ns and 0.897 ns
   * - Bound of the resets, one ``clk`` cycle
     - 7.5 ns
     - 8.0 ns
   * - Minimum length of ``rst_n``, 16 ``clk`` cycles
     - 120 ns
     - 128 ns
   * - Block power and current, typical corner (``make power-corners``)
     - 96.54 mW, 80.45 mA
     - 89.96 mW, 74.96 mA
   * - Block power and current, fast corner
     - 120.44 mW, 91.24 mA
     - 112.24 mW, 85.03 mA
   * - Worst static IR drop, sum of the levels
     - 0.167% (``VDD``)
     - 0.163% (``VSS``)
   * - Views (GDS, DEF, LEF, Liberty, netlist, SPEF, SDC)
     - all new
     - release 3.0's

The port budgets in nanoseconds from the mean arrival, the registers and ID,
the memory test's selects and idle cycles and the scan chains are the same in
releases 3.0 and 3.1, and so is their sky130 reference netlist, byte for
byte. Of release 3.1's hand-off RTL only the memory wrappers changed, in
checks that synthesis skips, so both of its levels synthesized to release
3.0's netlists.

Release 3.0's integration notes stay in the commit that named it signed off,
and you can read them with::

   git show 4f73398:doc/integration.rst

``make release-3.0`` rebuilds release 3.0 from its commit ``4c84abf`` and
passes only where both routed DEFs are byte-identical to those of its
release.

Moving from release 2.1
-----------------------

No release from 3.0 on is a drop-in for release 2.1. Their outline, pin
places, supply stripes and every view differ from release 2.1's, so you take
all of the views and place the block again. The port
names, their edges and their order along each edge are those of release 2.1,
with ``mbist_sel[4]`` added beside ``mbist_sel[3]`` on the north edge.
Sign-off holds neither level to the outline and pins of release 2.1. The
table compares release 3.0 with release 2.1, and the tables above give what
releases 3.1 and 3.2 change on top of it.

.. list-table:: What the chip sees change from release 2.1 to release 3.0
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Release 3.0
     - Release 2.1
   * - Outline
     - 3,778.56 x 1,538.46 um (5.81 mm\ :sup:`2`)
     - 4,014.72 x 1,598.94 um (6.42 mm\ :sup:`2`)
   * - Partitions
     - 905.28 x 1,345.68 um on a pitch of 944.64 um
     - 964.32 x 1,417.50 um on a pitch of 1,003.68 um
   * - Keep-out
     - from x = 3,678.56 um, y = 1,438.46 um
     - from x = 3,914.72 um, y = 1,498.94 um
   * - South pins
     - receiver 0 at x = 198.72 to 250.56 um, then every 944.64 um
     - receiver 0 at the same place, then every 1,003.68 um
   * - West pins
     - y = 1,368.78 to 1,491.42 um
     - y = 1,429.26 to 1,551.90 um
   * - North pins
     - 195, x = 1,617.12 to 2,189.28 um, ``clk`` at 1,889.28 um
     - 194, x = 1,735.20 to 2,307.36 um, ``clk`` at 2,007.36 um
   * - TopMetal1 stripes
     - pitch 104.96 um, 36 a net
     - pitch 111.52 um, 36 a net
   * - TopMetal2 supply points
     - 288 a net on the same rows, at the new stripe centres
     - 288 a net
   * - Memory test
     - 25 macros on ``mbist_sel[4:0]``
     - 13 macros on ``mbist_sel[3:0]``
   * - ID
     - 0x5052_4403
     - 0x5052_4402
   * - Mean ``clk`` arrival at the registers, slow and fast corners
     - 2.081 ns and 0.897 ns
     - 2.189 ns and 0.955 ns
   * - Block power, typical corner (``make power-corners``)
     - 89.96 mW
     - 91.2 mW
   * - Views (GDS, DEF, LEF, Liberty, netlist, SPEF, SDC)
     - all new
     - release 2.1's

The port budgets in nanoseconds from the mean arrival, the resets, the scan
chains and the memory test's idle cycles are the same in releases 2.1 and
3.0.

Release 2.1's integration notes stay in its commit, and you can read them
with::

   git show 21845f0:doc/integration.rst

``make release-2.1`` rebuilds release 2.1 from that commit and passes only
where both routed DEFs are byte-identical to those of its release. The
release 2.1 pin spans above were measured with ``scripts/pin_edges.py`` on
the top's DEF of that rebuild.

What was run
------------

.. list-table:: Checks of the sign-off run
   :header-rows: 1
   :widths: 30 38 32

   * - Check
     - What it read
     - Result
   * - Sign-off of ``prd_rx``
     - the partition's database, GDS and netlists
     - SIGNOFF PASS, 32 checks passed, the frozen check with 5 of 5 items
       among them, and ``signoff run --release`` passed
   * - Sign-off of ``prd_top``
     - the top's database and GDS, with the partition's LEF, Liberty and GDS
       as a macro
     - SIGNOFF PASS, 33 checks passed, the frozen check with 5 of 5 items
       among them, and ``signoff run --release`` passed
   * - ``make power-corners``
     - both levels' final layouts with sign-off's activity and parasitics
     - table written, partition and block within 0.25% of sign-off at the
       typical corner
   * - ``make abort-check``, ``make taps-check``
     - the RTL in simulation, with ``mbist_en`` rising around the readout's
       start in 46 cases, and a single tap at every index at 12 and 24 taps
     - PASS, 46 of 46 cases, and every tap right at both sizes
   * - ``make flat-timing-check``, ``make clock-tree-check``
     - both levels' final netlists with sign-off's parasitics of each level
     - PASS, setup +0.267 ns at the slow corner and hold +0.134 ns at the
       fast corner, insertion 2.307 ns, skew 0.464 ns and the flops' span
       0.267 ns at the slow corner
   * - ``make clock-slew-check``
     - both levels' final netlists with sign-off's parasitics, in both modes
       at the slow, typical and fast corners
     - PASS, worst 0.290 ns against 0.3 ns
   * - ``make ir-check``, ``make em-check``
     - sign-off's IR reports and current files of both levels
     - PASS, 0.164% in sum, worst 0.155 of the DC limit
   * - ``make utilization-check``
     - both levels' floorplan, placed and final layouts
     - PASS, 51.89% in the partition's floorplan (target 52%) and 48.53% in
       the top's before placement, where the log macro sets the strip
   * - ``make budget-check``
     - the partition's budgets against the routed top, at every pin of every
       copy in both modes, late at the slow and early at the fast corner
     - PASS, least margin 0.036 ns (``rd_addr[4]`` of ``u_rx0``, early)
   * - ``make power-units``
     - sign-off's instance power and activity of both levels, and the
       specification's table of clock gates
     - PASS, every gate within 0.13 points of its share
   * - ``make antenna-strict``, ``make antenna-check``
     - the partition's GDS and the top's GDS with the four copies merged,
       and both routed DEFs
     - PASS, no net over the limit at either level, and no gate between the
       limit and 220 in the stricter deck
   * - ``make scan-check``
     - both levels' final netlists, shifting every chain
     - PASS, all six chains
   * - ``make handoff``
     - every view, which it copies into the hand-off folder
     - PASS, 62 views
   * - ``make handoff-check``
     - the hand-off folder and the kit alone, in fresh timing sessions
     - PASS, 8 sessions within 0.5 ps of sign-off

The sign-off run was a ``make signoff`` of commit ``6b8a9ec``, and its
routed DEFs are byte-identical to those of the earlier whole run of commit
``5bbf314``, which failed only on sign-off's record of release 3.1's figures
at the top. The project's checks ran as 39 steps (``make checks``), and all
passed. The checks are, in order, ``reset-check``, ``delay-loop-check``,
``abort-check``, ``taps-check``, ``kits-check``, ``periods-check``,
``scan-check``, ``flat-timing-check``, ``clock-tree-check``,
``utilization-check``, ``ir-check``, ``em-check``, ``clock-slew-check``,
``budget-check``, ``power-units``, ``path-classes``, ``antenna-strict``,
``antenna-check`` and ``wrapper-checks``, the last on the memory wrappers at
their pins. Each is followed by a step of its bad case (``reset-check-bad``
and so on), which must fail, and ``path-classes-7.0`` times the layout at
7.0 ns between ``path-classes`` and its bad case.

``make frozen-supply-3.0`` is not part of ``make signoff``. Run in the
sign-off run's checkout after it, it found the top's 3,122 and the
partition's 4,610 supply shapes on TopMetal1 and Metal5 identical to release
3.0's, and its bad case failed. The abort
and tap checks run on the RTL only, and the block was not synthesized or laid
out at 24 taps. Every measured figure of release 3.2 in these notes comes
from the sign-off run.

Some figures are estimates:

* The top's own sign-off timing reads the partition as its Liberty abstract.
  The flat sessions, which time both levels from their netlists and
  parasitics, do not rest on it.
* The block's power counts every partition copy with the activity of
  ``u_rx0``, and leaves out glitches.
* The sky130 SRAMs have typical views only, so every timing figure of the
  sky130 reference netlist is an estimate.

Sign-off's DRC checked no density rule at either level, so the chip's
density check covers the block.
