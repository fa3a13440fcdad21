Callirrhoe-PRD integration notes
================================

Callirrhoe-PRD is delivered as a hard block for IHP SG13G2, with one supply
pair and two clocks, built from the top level ``prd_top`` and four placed
copies of the receiver partition ``prd_rx``. These notes give what you need to
place it in the chip, feed it and clock it. Ports, registers and protocols are
specified in the Callirrhoe-PRD interface, and sizes and their derivation in
the Callirrhoe-PRD specification, section Floorplan.

Every figure in these notes names the run that made it. Unless a table says
otherwise, that run is the release run of release 2.1 (``make signoff``),
commit ``21845f0``, whose record in ``runs/`` is "Release 2.1 release run".
Figures marked as release 2.0's come from the release run of release 2.0,
commit ``ba9f9e2``, and those marked as release 1.2's from the release run of
release 1.2, commit ``0689e59``. Release 3.0's outline and grid come
from its placed and routed layout of ``runs/outline_3.0.rst`` (commit
``38387a3``'s RTL), which is not signed off, and its power, IR and clock
figures are still to be measured. The RTL views of the
hand-off folder are the files of ``rtl/``, which now hold release 3.0's RTL,
and release 2.1's RTL is that of its commit.

Release 3.0
-----------

Release 3.0 is the single-port derivative of the 125 MHz grade. Its function,
its registers but ID and its port budgets are those of release 2.1, and every
latency seen at a port is unchanged. Each receiver now holds its record
buffer in two 2P 512x16 and its averages in four 1P 256x32 banks, so the
block holds 25 SRAM macros where release 2.1 held 13, and the outline is
derived again from the smaller macros at release 3.0's RTL freeze.

Release 3.0 is therefore not a drop-in for release 2.1. Its outline, pin
places, supply stripes and every view differ, so you take all of its views
and place the block again. The frozen check that held releases 2.0 and 2.1 to
release 1.2's outline and pins does not apply to it.

.. list-table:: What the chip sees change from release 2.1 to release 3.0
   :header-rows: 1
   :widths: 20 44 36

   * - Item
     - Release 3.0
     - Release 2.1
   * - Outline
     - 3,778.56 x 1,538.46 um (5.81 mm\ :sup:`2`), partitions of
       905.28 x 1,345.68 um on a pitch of 944.64 um, set at release 3.0's
       RTL freeze by the rules of the specification
     - 4,014.72 x 1,598.94 um
   * - Pins
     - the same names on the same edges and in the same order along each
       edge, placed again with the outline, and ``mbist_sel[4]`` added on
       the north edge. Spans to be measured.
     - as under Outline and pins
   * - TopMetal1 stripes and the keep-out
     - 104.96 um, nine pitches to the partition pitch, and the keep-out from
       x = 3,678.56 um, y = 1,438.46 um
     - 111.52 um, keep-out from x = 3,914.72 um
   * - Memory test
     - 25 macros on ``mbist_sel[4:0]``
     - 13 macros on ``mbist_sel[3:0]``
   * - ID
     - 0x5052_4403
     - 0x5052_4402
   * - Power, IR drop and clock arrival
     - to be measured
     - as in these notes
   * - Views (GDS, LEF, Liberty, netlist, SPEF, SDC)
     - all new
     - release 2.1's

The TopMetal2 strap rows that sign-off assumes (see TopMetal2 straps) stay
where they are for release 3.0, since the top strap row at 1,510 um still
lies inside the new die, and the 36 stripes of each net cross them at 288
points, as before. The IR figures below are release 2.1's until release 3.0
is signed off. The sky130
reference netlist keeps release 2.1's memories, so it still holds 14 macros
for its 13 memories. Release 2.1 stays available from its commit
``21845f0``.

The 125 MHz grade
-----------------

Releases 2.0 and 2.1 run ``clk`` at 8.0 ns (125 MHz), where releases 1.0 to
1.2 ran it at 8.51 ns (117.5 MHz). The function, the registers and the ports
are those of release 1.2, and the chip changes only its clock. Every port
budget keeps its value in nanoseconds from the mean clock arrival (see Port
budgets): 3.0 ns on the south edge samples, 3.4 ns on ``trig``, 18 ns of the
40 ns ``reg_clk`` period on the register port and 4.2 ns on the north edge.
The logic that the chip places around the block therefore keeps the same
budget in a shorter cycle.

Release 2.1 is a new base-layer revision of the grade that draws about a
quarter less power than release 2.0. Registers that hold their value for long
stretches now take their clock through a gate, and the averager no longer
reads its macros in a run's first repetition, whose data is never added. The
function did not change, so ID still reads 0x5052_4402. One corner case now
behaves as the Callirrhoe-PRD interface gives: ``mbist_dout`` stays 0 when a
rise of ``mbist_en`` holds off a readout read already sent to a partition,
where release 2.0 showed the averager's last word there.

Both levels were laid out again, so every mask of the block differs from
release 2.0's, and so do the timing views. The outline, the pins and the
budgets at the block's ports did not change. Sign-off's frozen check held the
ports, the pin shapes, the pin order and the outline of both levels to
release 1.2's routed layouts, as for release 2.0, and found 0 changes at
either level. Release 2.1 therefore replaces release 2.0 in place. You take
its GDS, LEF, Liberty, netlist, SPEF and SDC in the same place and change
nothing else. Note that the mean clock arrival that you balance your tree to
moves from release 2.0's 2.131 ns to 2.189 ns at the slow corner and from
0.922 ns to 0.955 ns at the fast corner (see Clocks), and the 2.1 timing views
are written from the 2.1 tree.

Inside the block, the partition's own constraints gained minimum budgets on
the samples and scan inputs and the shift-mode scan budgets that the routed
top needs. The Callirrhoe-PRD interface gives them in section Receiver
partition ports. They do not reach the block's ports.

Power at 125 MHz
~~~~~~~~~~~~~~~~

Release 2.1 draws about 26% less than release 2.0 at both corners, and less
than release 1.2 drew at 117.5 MHz. ``make power-corners`` computes each level
at the typical corner (1.20 V) and at the fast corner (1.32 V) on the activity
of sign-off's workload run (172,580 ns), and the block is the top's own cells
and the log plus four partition copies.

.. list-table:: Power and supply current at 125 MHz, mode func, ``make power-corners`` in the release run
   :header-rows: 1

   * - Part
     - Typical, 1.20 V (mW)
     - Typical (mA)
     - Fast, 1.32 V (mW)
     - Fast (mA)
   * - Each partition
     - 21.69
     - 18.1
     - 27.19
     - 20.6
   * - The top's own cells and the log
     - 4.45
     - 3.7
     - 5.39
     - 4.1
   * - Block
     - 91.2
     - 76.0
     - 114.2
     - 86.5

By the same check, release 2.0's layouts drew 123.5 mW at the typical corner
and 154.1 mW at the fast corner, and release 1.2's drew 118.0 mW and
146.9 mW.

The fast figures read each level's final layout with sign-off's parasitics
extracted at the fast corner (``fast_1p32V_m40C``) and the kit's fast views of
the cells (1.32 V, -40 C) and SRAMs (1.32 V, -55 C). As in sign-off, each
partition copy counts with the partition's own session, whose activity is that
of ``u_rx0`` in the partition's sign-off run, so glitches and the top's wires
driven by partition outputs are left out at both corners. At the typical
corner the sessions come out 0.31% (partition), 1.92% (the top's own part)
and 0.39% (block) below sign-off's figures, and ``make power-corners`` fails
where a level is more than 2% off.

Clocking at 125 MHz
~~~~~~~~~~~~~~~~~~~

The flat clock check (``make clock-tree-check``) times both levels from their
netlists and sign-off's parasitics. It measured an insertion delay of at most
2.432 ns and a skew of 0.571 ns at the slow corner, and 1.091 ns and 0.289 ns
at the fast corner, against the specification's 5.1 ns and 0.6 ns. Release
2.0 measured 2.313 ns and 0.432 ns at the slow corner. The skew of 2.1 runs
from an averager macro's clock pin in ``u_rx0``, which is clocked early on
purpose, to a register of the log (``u_log.dout_q[13]``), and stands 0.029 ns
under its limit. The macro clock pins arrive about 0.24 ns ahead of the
registers, as the specification plans. The table under Clocks gives the
arrivals.

Every pin of every clock network stays within the 0.3 ns slew limit of the
constraints, in both modes at the slow, typical and fast corners
(``make clock-slew-check``). The worst is 0.258 ns in the partition and
0.252 ns in the top, both at the input of a clock inverter at the slow corner.
The top's trees are built to 0.22 ns of transition to keep that margin.

Spare cells
~~~~~~~~~~~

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

.. list-table:: Spare groups of the top, at the place of their flop in the final layout
   :header-rows: 1

   * - Group
     - Stands beside
     - Cells
     - x, y (um)
   * - ``spare_tmpl``
     - template capture
     - 9 and 3 ties
     - 427.7, 1,515.8
   * - ``spare_regs``
     - register file
     - two sets of 9 and 5 ties
     - 754.1, 1,512.0 and 768.0, 1,508.2
   * - ``spare_timer``
     - timer
     - 9 and 3 ties
     - 1,033.4, 1,546.0
   * - ``spare_dcorr``
     - delay correction
     - 9 and 3 ties
     - 1,554.2, 1,508.2
   * - ``spare_axis_west``
     - readout, west end
     - 9 and 3 ties
     - 1,901.3, 1,534.7
   * - ``spare_axis``
     - readout
     - 9 and 3 ties
     - 2,438.9, 1,527.1
   * - ``spare_log``
     - log control
     - 9 and 3 ties
     - 2,486.4, 1,489.3
   * - ``spare_axis_east``
     - readout, east end
     - 9 and 3 ties
     - 2,716.3, 1,534.7
   * - ``spare_mbist``
     - memory test
     - 9 and 3 ties
     - 2,782.1, 1,481.8

The top holds 119 spare cells in all, 90 spares and 29 ties. The register
file's group holds two sets, because release 1.2's change took 7 of the 9
cells of its single group.

.. list-table:: Spare groups of each partition copy, from the partition's own southwest corner
   :header-rows: 1

   * - Group
     - Stands beside
     - Cells
     - x, y (um)
   * - ``spare_ctrl``
     - the partition's port and control registers and the peak estimator's
       window and divider state, in the north band
     - 9 and 3 ties
     - 157.9, 1,277.6
   * - ``spare_rbuf``
     - the record buffer's delay and read control
     - 9 and 3 ties
     - 287.5, 982.8
   * - ``spare_avg``
     - the averager's bin counter and enables and the return bus pipeline,
       under the averager's I macro
     - 9 and 3 ties
     - 389.8, 1,009.3

Each copy holds 36 spare cells (27 spares and 9 ties), 144 over the four
copies. The scan check passes with every spare flop off the chains.

Outline and pins
----------------

The block is a rectangle of 4,014.72 x 1,598.94 um in release 2.1, fixed at
RTL freeze. Release 3.0's outline is set at its own RTL freeze and is to be
measured, and its pins keep the edges and the order below. The origin is the
southwest corner. Pins on the south and north edges are on Metal4, and pins on
the west edge on Metal3.

.. list-table:: Pin sides (pin centres in the final layout, the same as release 1.2's)
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Span
   * - South
     - ``rxN_*`` of each receiver, under that receiver's partition, so the
       converter front end can sit directly below
     - x = 198.72 to 250.56 um for receiver 0, and the same plus 1,003.68 um
       for each receiver after it
   * - West
     - ``trig``, ``reg_clk``, the register port ``cfg_*``, ``rst_n``,
       ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[5:0]``,
       ``scan_out[5:0]``
     - y = 1,429.26 to 1,556.94 um
   * - North
     - ``clk``, the AXI4-Stream ``m_axis_*`` and the memory test port group
       ``mbist_*``
     - x = 1,732.32 to 2,307.36 um, with ``clk`` at x = 2,007.36 um
   * - East
     - none
     -

Keep-out
~~~~~~~~

A 100 um square at the northeast corner (x = 3,914.72 um, y = 1,498.94 um and
above) is reserved for the chip's process monitor. The block places no cells
there and draws nothing on Metal1 to Metal5, and no net of the block passes
through it. The block's LEF obstructs nothing below TopMetal1 in the square.
The only shapes of the block over it are two TopMetal1 supply stripes, which
run the full height of the block. You can place the monitor in the square and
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

The block draws no TopMetal2. Outside the keep-out its LEF obstructs every
layer up to TopMetal1 across the whole outline, so you can route over the
block on TopMetal2 only.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Sign-off computes its
power on the sustained workload of the testbench (``+test=workload``), which
holds a run of one repetition and a run of 16 repetitions back to back at the
515-cycle spacing, each followed by its readout of 2,048 beats. The activity
comes from a simulation of the final netlists without cell delays, so glitch
power is left out, and it annotates every pin. Power is computed at the
typical corner (``typ_1p20V_25C``, 1.20 V) in the functional mode only, and
the figures are averages over the whole run.

.. list-table:: Power at the sustained workload, mode func, corner typ_1p20V_25C, ``clk`` at 8.0 ns, sign-off in the release run
   :header-rows: 1

   * - Sign-off figure (mW)
     - ``prd_rx``, one copy
     - ``prd_top`` as reported
   * - ``power_mw``
     - 21.76
     - 91.58
   * - ``internal_power_mw``
     - 17.83
     - 3.08
   * - ``switching_power_mw``
     - 3.93
     - 1.45
   * - ``leakage_power_mw``
     - 0.0050
     - 0.0041
   * - ``clock_power_mw``
     - 2.04
     - 2.01
   * - ``macro_power_mw``
     - 9.50
     - 87.05
   * - Workload (``workload_ns``)
     - 172,580 ns
     - 172,580 ns

The partition's figure is that of ``u_rx0``, whose final netlist runs in the
top's testbench, and its macro part is its three SRAMs. The top's run
simulates the top's final netlist with the partitions as RTL, and then counts
each of the four partitions with the 21.76 mW of the partition's own run,
inside its macro part. The top's ``power_mw`` is therefore the whole block, and
you must not add the partitions to it again. Its internal, switching and
leakage parts cover only the top's own cells and the log macro, and its macro
part is the four partitions and the log.

.. list-table:: Supply current, from the power above at 1.20 V
   :header-rows: 1

   * - Part
     - Power (mW)
     - Current in ``VDD`` and in ``VSS`` (mA)
   * - Block
     - 91.58
     - 76.3
   * - Each partition, inside the block's figure
     - 21.76
     - 18.1
   * - The top's own cells and the log, inside the block's figure
     - 4.53
     - 3.8

Note that these are averages over a run that also holds register accesses and
readouts, so the draw while profiles are averaged is higher. No power was
computed at the slow corner. The fast corner is given above, under Power at
125 MHz.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-units`` splits each level's sign-off power by cell class. Release
2.1 saves most in the flops and the clock network, because the new gates stop
the clock of registers that keep their value. The averager macros draw
less because a run's first repetition no longer reads them.

.. list-table:: Power by class on the workload, corner typ_1p20V_25C, ``make power-units`` in the release run
   :header-rows: 1

   * - Class (mW)
     - ``prd_rx``, one copy, release 2.0
     - ``prd_rx``, one copy
     - The top's own cells, release 2.0
     - The top's own cells
   * - Flops
     - 11.10
     - 7.52
     - 11.98
     - 2.14
   * - Clock network
     - 3.21
     - 2.04
     - 4.34
     - 2.01
   * - Macros
     - 9.87
     - 9.50
     - 0.00
     - 0.00
   * - Other logic
     - 2.57
     - 2.70
     - 0.47
     - 0.38
   * - Total
     - 26.75
     - 21.76
     - 16.79
     - 4.53

The check also measures the share of the workload's cycles that each of the
43 clock gates of the two levels passes, and holds it to the specification's
table of gates. Every gate came within 0.05 points of its specified share.
The busiest are the averager's pipeline gate (45.3%), the Farrow resampler's
stage gate and the record buffer's read gate (40.6% each), which follow the
profiles. A workload with more profiles or readouts per second than sign-off's
opens the gates more often and draws more than the figures above.

Supply stripes
~~~~~~~~~~~~~~

The block's supply pins are north-south TopMetal1 stripes across its full
height, with ``VDD`` and ``VSS`` alternating every 55.76 um. The partition's
own stripes are its supply pins, and the top continues them over the strip,
the channels and the margins on the same pitch.

.. list-table:: TopMetal1 stripes, from the block's west edge
   :header-rows: 1

   * - Stripe
     - ``VDD``
     - ``VSS``
   * - Width
     - 3.28 um
     - 3.28 um
   * - Pitch
     - 111.52 um
     - 111.52 um
   * - Centre of the first and last stripe
     - 26.24 um, 3,929.44 um
     - 82.00 um, 3,985.20 um
   * - Stripes
     - 36
     - 36
   * - Centres inside each partition, from its own west edge
     - 6.56 + 111.52 k um, k = 0 to 8
     - 62.32 + 111.52 k um, k = 0 to 8

Every stripe ends on the north and south edges of the outline, and in the
block's LEF every stripe is a ``VDD`` or ``VSS`` pin over the full height, so
you can drop a TopVia2 on any stripe at any height.

TopMetal2 straps
~~~~~~~~~~~~~~~~

The chip must feed the block from east-west TopMetal2 straps over its full
width. The block's sign-off assumes one ``VDD`` and ``VSS`` strap pair every
200 um of height, each strap 10 um wide, and takes its supply sources at
every crossing of those straps with the TopMetal1 stripes, with a TopVia2 at
each.

.. list-table:: Strap rows that the IR result assumes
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

Place a TopVia2 at every crossing, because the IR result below counts all of
them. If your straps are sparser, the block's static IR drop rises above the
figures below.

Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run
side by side for more than 50 um, because the kit's rule TM2.bR applies to
power straps and rings too. Two straps of width w whose centres stand d apart
leave d - w between them, so straps wider than 5 um need d of at least w + 5.
The rows above stand 20 um apart, so straps of the assumed 10 um width keep
10 um between them, and straps up to 15 um wide keep the rule. Rows placed
elsewhere hold the IR result below only once sign-off has been run again on
the new crossings.

IR drop and electromigration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3% static IR limit of each rail is split as 1.5% in the partitions and
1.5% in the top, because the drops of the two levels add. The partition's
analysis holds its TopMetal1 pins at the ideal supply. The top's analysis
holds the 288 crossings of each net at the ideal supply and draws each
partition's 21.76 mW through the top's grid. The drop in the chip's straps and
above comes on top of these figures.

.. list-table:: Static IR drop at the power above (1.20 V), sign-off and ``make ir-check`` in the release run
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - ``ir_drop_pct``
     - ``ir_drop_mv``
   * - ``prd_rx``
     - 0.045%
     - 0.072%
     - 0.072
     - 0.863
   * - ``prd_top``
     - 0.064%
     - 0.051%
     - 0.064
     - 0.767
   * - Sum of the levels (``make ir-check``)
     - 0.109%
     - 0.123%
     -
     -

``make em-check`` holds every supply segment and via of both levels' current
files to the DC current limits of the technology LEF. The worst is 0.16 of the
limit, on a Metal1 segment of the top's ``VSS`` grid, where release 2.0's was
0.23 in the partition. The top's TopMetal1 stripes carry at most 1.33 mA, 0.03
of their limit.

Clocks
------

``clk`` (125 MHz) enters at the middle of the north edge and runs as a
balanced trunk along the strip to the four partition clock pins and to the
strip's own sinks. ``reg_clk`` (25 MHz) enters on the west edge, is
asynchronous to ``clk`` and clocks only the register port's own side. The
macros are clocked up to 0.3 ns ahead of the flops on purpose, which helps the
SRAM read path and hold.

The table gives the insertion delay from each clock port to every register and
to every macro clock pin, measured flat across both levels at the slow and fast
corners. Each pin counts at the midpoint of its early and late arrival under
the 5% derates. Balance your tree to the block's clock ports with the mean
arrival at the registers as the port's insertion delay.

.. list-table:: Clock arrival from the port, mode func (shift gives the same), ``make clock-tree-check`` in the release run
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
     - 11,816
     - 2.059
     - 2.432
     - 2.189
   * - ``clk``
     - slow
     - macro clock pins
     - 25
     - 1.861
     - 2.330
     - 1.947
   * - ``clk``
     - fast
     - registers
     - 11,816
     - 0.885
     - 1.091
     - 0.955
   * - ``clk``
     - fast
     - macro clock pins
     - 25
     - 0.801
     - 0.990
     - 0.849
   * - ``reg_clk``
     - slow
     - registers
     - 81
     - 0.496
     - 0.504
     - 0.500
   * - ``reg_clk``
     - fast
     - registers
     - 81
     - 0.204
     - 0.211
     - 0.208

The specification limits the ``clk`` insertion delay to 5.1 ns and its skew
over registers and macro clock pins together to 0.6 ns, and the run's figures
against these limits are given above, under Clocking at 125 MHz.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers, with a
minimum delay of 0. Every input is driven by ``sg13g2_buf_4`` and every port is
loaded with 20 fF. In the flat timing sessions the mean is taken over the
registers of both levels, as in the table above. Sign-off of the top alone
takes it over the top's own registers, where it is 2.285 ns (``clk``) and
0.500 ns (``reg_clk``) at the slow corner and 0.999 ns and 0.208 ns at the fast
corner. The block meets every budget below in both.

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
     - at most 8.0 ns to every register, with no hold check

In the ``shift`` mode every other port keeps its functional budget.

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
     - 16 ``clk`` cycles (128 ns)
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (320 ns)

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
drops ``m_axis_tvalid`` at once, so a packet on the stream can end without
``tlast``, and your stream sink must accept that. The Callirrhoe-PRD
interface gives what each port does under each reset in section Resets.

Memory test
-----------

The block's 25 macros are reached through the ``mbist_*`` port group, which
you connect to the chip's memory test controller. From release 3.0 on
``mbist_sel`` has 5 bits and selects one of the 25 macros, or none for
selects 25 to 31. The Callirrhoe-PRD interface gives the select table, each
macro's ports, address bits and data lanes, and the read latency in section
Memory test port. Your test program must change with the release, because
each record buffer half is a 512x16 and each averager bank a 256x32 on port A
alone, where release 2.1's selects 0 to 11 reached three 2P 512x32 in each
receiver and select 12 the log.

Your controller must keep the port idle, with every ``men`` low, for 8 cycles
before and 8 cycles after every change of ``mbist_en``, because the IHP macros
allow no access in the cycle before and after their BIST enable changes.
These idle cycles are the same in release 3.0 as in release 2.1. The block guards the
functional side of that rule itself, for each averager bank as well. Raising ``mbist_en``
stops any run of the detector and loses its averages, so enable memory test
only while the instrument is not measuring. During a readout it closes the
stream packet early, with a closing beat as the Callirrhoe-PRD interface gives
in section Profile stream, Abort on memory test. Your stream sink must
therefore accept a packet shorter than 512 beats.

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
     - 125 MHz and 25 MHz
     - 0
     - 0
   * - ``shift``
     - 20 MHz each (50 ns)
     - 1
     - 1

In ``test_mode`` every synchronizer and reset pipeline is bypassed, so the
scan ports control the resets directly.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Registers
   * - 0 to 3
     - the partitions, through ``u_rx0`` to ``u_rx3`` in series
   * - 4
     - the top's ``clk`` registers
   * - 5
     - the top's ``reg_clk`` registers

Earlier releases
----------------

Release 1.1 added the readout mask RO_MASK at address 0x40, and release 1.2
the trigger polarity TRIG_POL at address 0x41 and the revision 0x02 in the low
byte of ID, which reads 0x5052_4402 (see the Callirrhoe-PRD interface, section
Registers). Both were made as ECOs of the routed 1.0 top, so releases 1.0 to
1.2 kept one outline, one set of pins and the 1.0 placement, and 1.2 changed
only the masks of Metal1 to Metal4 and Via1 to Via3. Release 2.0 took release 1.2's
RTL to 125 MHz unchanged, and release 2.1 adds clock gates and trims memory
enables without a change of function, so both keep the two registers and read
the same ID.

Hand-off views
--------------

The Makefile builds every view below from the block's own checkout and the
installed tools (``make handoff``).

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the merged layout of the top and the four partitions
   * - LEF
     - the abstract, with pins, the supply stripes and the obstructions, and
       no obstruction below TopMetal1 over the keep-out
   * - Liberty
     - timing at the slow, typical and fast corners, from an SDC without
       driving cells
   * - Netlist
     - the routed Verilog netlist with scan chains stitched
   * - SPEF
     - parasitics of the top and of the partition at each corner
   * - SDC
     - one file for each mode (``func``, ``shift``) and corner, written from
       the routed database, with every port budget resolved to a number and
       no other file sourced

The SDC files count each port budget from the clock arrival at the register
nearest the mean arrival of the routed tree, which their comments name for
each corner. They set the clocks as propagated, since the budgets follow the
built tree. The sky130 reference netlist at 90 MHz and both wrapper sets
(``rtl/ihp`` and ``rtl/sky130``) are delivered with the RTL.

``make handoff-check`` reads only the hand-off folder and the kit's views in a
fresh timing session, one corner a session, and times each level in both
modes at the slow and fast corners. It fails on an unconstrained endpoint, a
constraint that matches nothing, a net without parasitics, or a worst slack
more than 10 ps from sign-off's. It also reads the top's LEF and Liberty at
each corner and fails on a missing pin or arc, or on an obstruction below
TopMetal1 in the keep-out. In the release run all eight sessions came
within 1 ps of sign-off.

What was run
------------

.. list-table:: Checks behind these notes
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it read
     - Result
   * - Sign-off of ``prd_rx``
     - the partition's database, GDS and netlists, with the cut of release
       1.2's routed partition as the start of its frozen check
     - SIGNOFF PASS, ports, pins, pin order and outline unchanged
   * - Sign-off of ``prd_top``
     - the top's database and GDS, with the partition's LEF, Liberty and GDS
       as a macro, and the cut of release 1.2's routed top as the start of its
       frozen check
     - SIGNOFF PASS, ports, pins, pin order and outline unchanged
   * - ``make flat-timing-check``, ``make clock-tree-check``
     - both levels' final netlists with sign-off's parasitics of each level
     - PASS, setup +0.440 ns and hold +0.141 ns, insertion 2.432 ns and skew
       0.571 ns at the slow corner
   * - ``make clock-slew-check``
     - both levels' final netlists with sign-off's parasitics, in both modes
       at the slow, typical and fast corners
     - PASS, worst 0.258 ns against 0.3 ns
   * - ``make ir-check``, ``make em-check``
     - sign-off's IR reports and current files of both levels
     - PASS, 0.123% in sum, worst 0.16 of the DC limit
   * - ``make utilization-check``
     - both levels' floorplan, placed and final layouts
     - PASS, 51.97% in the partition's floorplan (target 52%) and 48.66% in
       the top's, where the log macro sets the strip
   * - ``make budget-check``
     - the partition's budgets against the routed top, at every pin of every
       copy in both modes, late at the slow and early at the fast corner
     - PASS, least margin 0.046 ns (``rd_addr[6]`` of ``u_rx0``, early)
   * - ``make power-corners``
     - both levels' final layouts with sign-off's activity and parasitics
     - 0.31% (partition) and 0.39% (block) below sign-off's power at the
       typical corner
   * - ``make power-units``
     - sign-off's instance power and activity of both levels, and the
       specification's table of clock gates
     - PASS, every gate within 0.05 points of its share
   * - ``make antenna-strict``
     - the partition's GDS and the top's GDS with the four copies merged
     - PASS, no gate over the limit at either level
   * - ``make handoff``
     - every view, which it copies into the hand-off folder
     - PASS, 60 views
   * - ``make handoff-check``
     - the hand-off folder and the kit alone, in fresh timing sessions
     - PASS, 8 sessions within 1 ps of sign-off

Every check also failed on its bad case. The builds of the last layouts of the
record "Release 2.1 layout closure" gave the same figures, since the release
run rebuilds them byte for byte.

The partition's LEF and Liberty in the hand-off folder are the views that the
top's sign-off read. The top's own LEF and Liberty were read by the hand-off
check only, which holds them to the ports, budgets and keep-out and does not
time the chip around them.

Some figures are estimates:

* The top's own sign-off timing reads the partition as its Liberty abstract.
  The flat sessions, which time both levels from their netlists and
  parasitics, do not rest on it.
* The block's power counts every partition copy with the activity of
  ``u_rx0``, and leaves out glitches.
* The sky130 SRAMs have typical views only, so every timing figure of the
  sky130 reference netlist is an estimate.

The block's DRC ran without the density rules, so the chip's density check
covers the block.
