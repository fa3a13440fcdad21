Callirrhoe-PRD integration notes
================================

Callirrhoe-PRD is delivered as a hard block for IHP SG13G2, with one supply
pair and two clocks, built from the top level ``prd_top`` and four placed
copies of the receiver partition ``prd_rx``. These notes give what you need to
place it in the chip, feed it and clock it. Ports, registers and protocols are
specified in the Callirrhoe-PRD interface, and sizes and their derivation in
the Callirrhoe-PRD specification, section Floorplan.

Every figure in these notes names the run that made it. Unless a table says
otherwise, that run is the release run of release 1.2, commit ``0689e59``
(``make signoff`` from a clean checkout, then ``signoff run --release`` on each
level), which gave SIGNOFF PASS at both levels with the project's own checks
and the hand-off check passing. Its record is ``runs/release_1.2.rst``. The
sign-off run of commit ``d062bf3``, which keeps that layout byte for byte and
brings the sources and the bench up to it, gave the same figures and wrote the
hand-off views again from the same layout (see the Callirrhoe-PRD releases).
The RTL views of the hand-off folder are the files of ``rtl/``, which hold
release 1.2's RTL.

Release 1.2
-----------

Release 1.2 adds the register TRIG_POL at address 0x41, which selects the
rising or the falling edge of ``trig`` as the trigger event, and carries the
revision 0x02 in the low byte of ID, which reads 0x5052_4402 (see the
Callirrhoe-PRD interface, section Registers). It also ignores ARM, CAPTURE
and trigger events in the cycle in which ``mbist_en`` rises, as the
specification always asked. The change was made in the metal layers alone on
the routed 1.1 top: 17 of its spare cells take the new logic and no cell was
added, removed, moved or resized, fill included. Sign-off's frozen check held
the ports, pin shapes, outline, placement, base layers and clock tree to the
routed 1.1 top, and held every layer above Metal4 unchanged. The partition is
still the 1.0 layout (``make release-1.0-check``), and the ECO's start equals
the routed 1.1 top built from its own commit (``make release-1.1-check``). A
chip floorplanned with the 1.0 or 1.1 views therefore takes the 1.2 views as
they are, and its base-layer masks stay as they were for 1.1.

The masks that change are those of the wires and vias of Metal1 to Metal4, as
``make metal-masks`` finds by comparing the 1.1 and 1.2 GDS layer by layer.

.. list-table:: Masks of the top that release 1.2 changes (``make metal-masks``)
   :header-rows: 1

   * - Mask
     - Changed
   * - Activ, GatPoly, implants, Cont and every other base layer
     - no, every cell is placed as in 1.1
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
     - yes
   * - Via4, Metal5, TopVia1, TopMetal1
     - no

TRIG_POL is a spare scan flop on a leaf of the register file's gated clock,
reset with the ``clk`` domain, and spliced into scan chain 4 between
``u_tmpl.load_idx[1]`` and ``u_regs.addr[4]``, so that chain grows to 2,875
flops. The other scan chains and every port are unchanged.

.. list-table:: Spares taken by release 1.2, by group
   :header-rows: 1

   * - Group
     - Taken
     - Left
   * - ``spare_regs`` (773.8, 1,493.1)
     - the flop, 2 nand2, 2 nor2, 1 inv, the mux: the 0x41 decode,
       TRIG_POL and its read-back
     - 1 inv, 1 buf
   * - ``spare_tmpl`` (418.6, 1,527.1)
     - 1 inv, 1 nand2, the mux: the falling edge and the choice of edge
     - 1 inv, 1 nand2, 2 nor2, 1 buf, the flop
   * - ``spare_timer`` (987.8, 1,553.6)
     - 2 inv, 2 nor2, the mux: the ID revision's bit 1, the trigger's and
       ARM's test of ``mbist_en``
     - 2 nand2, 1 buf, the flop
   * - ``spare_dcorr`` (1,458.7, 1,512.0)
     - 1 inv, 1 nor2: CAPTURE's test of ``mbist_en``
     - 1 inv, 2 nand2, 1 nor2, the mux, 1 buf, the flop
   * - the five groups along the readout, the log and memory test
     - none
     - all

Of the 108 spare cells, 90 stay unused. The timer group's tie cell now also
holds an input of the change's mux at 0, so the cell report counts 18 cells
as taken.

Release 1.1
-----------

Release 1.1 adds the readout mask RO_MASK at address 0x40 of the register
port, which selects the receivers whose profiles a run streams (see the
Callirrhoe-PRD interface, sections Registers and Profile stream). The change
was made as a functional ECO of the routed 1.0 top. The ports, the pin shapes,
the outline, the supply stripes and the place of every 1.0 cell did not
change: sign-off's frozen check held the top to release 1.0's routed layout,
and the partition's routed DEF and netlist are those of 1.0, with a GDS of the
same geometry (``make release-1.0-check``). A chip floorplanned with the 1.0
views therefore takes the 1.1 views as they are. The top's timing views and
its power change a little, as the tables below give, and scan chain 4 grows by
the eight new registers to 2,874 flops.

Outline and pins
----------------

The block is a rectangle of 4,014.72 x 1,598.94 um, fixed at RTL freeze. Its
origin is the southwest corner. Pins on the south and north edges are on
Metal4, and pins on the west edge on Metal3.

.. list-table:: Pin sides (pin centres in the final layout of the run)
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
power is left out, and it annotates every pin. Power is computed at the typical corner
(``typ_1p20V_25C``, 1.20 V) in the functional mode only, and the figures are
averages over the whole run.

.. list-table:: Power at the sustained workload, mode func, corner typ_1p20V_25C
   :header-rows: 1

   * - Sign-off figure (mW)
     - ``prd_rx``, one copy
     - ``prd_top`` as reported
   * - ``power_mw``
     - 25.38
     - 118.28
   * - ``internal_power_mw``
     - 21.36
     - 13.58
   * - ``switching_power_mw``
     - 4.02
     - 3.19
   * - ``leakage_power_mw``
     - 0.0048
     - 0.0039
   * - ``clock_power_mw``
     - 3.33
     - 4.96
   * - ``macro_power_mw``
     - 9.29
     - 101.51
   * - Workload (``workload_ns``)
     - 183,267 ns
     - 183,267 ns

The partition's figure is that of ``u_rx0``, whose final netlist runs in the
top's testbench, and its macro part is its three SRAMs. The top's run
simulates the top's final netlist with the partitions as RTL, and then counts
each of the four partitions with the 25.38 mW of the partition's own run,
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
     - 118.28
     - 98.6
   * - Each partition, inside the block's figure
     - 25.38
     - 21.1
   * - The top's own cells and the log, inside the block's figure
     - 16.77
     - 14.0

Note that these are averages over a run that also holds register accesses and
readouts, so the draw while profiles are averaged is higher. No power was
computed at the slow corner.

Fast corner
~~~~~~~~~~~

To size the chip's supply for the worst case, ``make power-corners`` also
computes each level at the fast corner (1.32 V) on the same workload. The
table gives both corners from the same sessions, and the block is the top's own
cells and the log plus four partition copies.

.. list-table:: Power and supply current, mode func, ``make power-corners`` on the sign-off runs of release 1.2's layouts
   :header-rows: 1

   * - Part
     - Typical, 1.20 V (mW)
     - Typical (mA)
     - Fast, 1.32 V (mW)
     - Fast (mA)
   * - Each partition
     - 25.34
     - 21.1
     - 31.65
     - 24.0
   * - The top's own cells and the log
     - 16.67
     - 13.9
     - 20.31
     - 15.4
   * - Block
     - 118.0
     - 98.3
     - 146.9
     - 111.3

The fast figures take the activity of sign-off's workload run unchanged and
read each level's final layout with sign-off's parasitics extracted at the fast
corner (``fast_1p32V_m40C``) and the kit's fast views of the cells (1.32 V,
-40 C) and SRAMs (1.32 V, -55 C). As in sign-off, the top's figure leaves the
partitions out and each copy counts with the partition's own session, whose
activity is that of ``u_rx0`` in the partition's sign-off run, so glitches and
the top's wires driven by partition outputs are left out at both corners.

The runs behind the table are sign-off of the partition as at release 1.0 and
of the top after the metal-only ECO of release 1.2, which gave ``power_mw`` of
25.38 mW and 118.28 mW, as at release 1.1. At the typical corner the sessions come out 0.17% and 0.22%
below these figures, and ``make power-corners`` fails where a level is more
than 2% off.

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

The 3% static IR limit of each rail is shared as 1.5% in the partitions and
1.5% in the top, because the drops of the two levels add. The partition's
analysis holds its TopMetal1 pins at the ideal supply. The top's analysis
holds the 288 crossings of each net at the ideal supply and draws each
partition's 25.38 mW through the top's grid. The drop in the chip's straps and
above comes on top of these figures.

.. list-table:: Static IR drop at the power above (1.20 V)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - ``ir_drop_pct``
     - ``ir_drop_mv``
   * - ``prd_rx``
     - 0.072%
     - 0.095%
     - 0.095
     - 1.142
   * - ``prd_top``
     - 0.067%
     - 0.073%
     - 0.073
     - 0.870
   * - Sum of the levels (``make ir-check``)
     - 0.139%
     - 0.168%
     -
     -

``make em-check`` holds every supply segment and via of both levels' current
files to the DC current limits of the technology LEF. The worst is 0.17 of the
limit, on a Metal1 segment of the partition's ``VSS`` grid. The top's TopMetal1
stripes carry at most 1.59 mA, 0.03 of their limit.

Clocks
------

``clk`` (117.5 MHz) enters at the middle of the north edge and runs as a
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

.. list-table:: Clock arrival from the port, mode func (shift gives the same), ``make clock-tree-check`` on the files of the run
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
     - 11,794
     - 1.949
     - 2.112
     - 2.005
   * - ``clk``
     - slow
     - macro clock pins
     - 25
     - 1.749
     - 1.973
     - 1.773
   * - ``clk``
     - fast
     - registers
     - 11,794
     - 0.841
     - 0.981
     - 0.875
   * - ``clk``
     - fast
     - macro clock pins
     - 25
     - 0.765
     - 0.846
     - 0.781
   * - ``reg_clk``
     - slow
     - registers
     - 81
     - 0.490
     - 0.498
     - 0.493
   * - ``reg_clk``
     - fast
     - registers
     - 81
     - 0.200
     - 0.208
     - 0.204

The specification limits the ``clk`` insertion delay to 5.1 ns and its skew
over registers and macro clock pins together to 0.6 ns. The run measured
2.112 ns and 0.364 ns at the slow corner and 0.981 ns and 0.216 ns at the fast
corner.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers, with a
minimum delay of 0. Every input is driven by ``sg13g2_buf_4`` and every port is
loaded with 20 fF. In the flat timing sessions the mean is taken over the
registers of both levels, as in the table above. Sign-off of the top alone
takes it over the top's own registers, where it is 2.042 ns (``clk``) and
0.493 ns (``reg_clk``) at the slow corner and 0.884 ns and 0.204 ns at the fast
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
     - 16 ``clk`` cycles (136 ns)
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (320 ns)

No port accepts a transfer while the logic behind it is in reset. ``rst_n``
drops ``m_axis_tvalid`` at once, so a packet on the stream can end without
``tlast``, and your stream sink must accept that. The Callirrhoe-PRD
interface gives what each port does under each reset in section Resets.

Memory test
-----------

The block's 13 macros are reached through the ``mbist_*`` port group, which
you connect to the chip's memory test controller. Macros 0 to 11 belong to
the receivers and macro 12 is the delay log. The Callirrhoe-PRD interface
gives the macro select, the port signals and the read latency in section
Memory test port.

Your controller must keep the port idle, with every ``men`` low, for 8 cycles
before and 8 cycles after every change of ``mbist_en``, because the IHP macros
allow no access in the cycle before and after their BIST enable changes. The
block guards the functional side of that rule itself. Raising ``mbist_en``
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
     - 117.5 MHz and 25 MHz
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

Spare cells
-----------

The top holds nine groups of spare cells for metal-only changes after a
release, one beside each block of control logic and two more along the
readout. Each group holds two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_2`` and one
``sg13g2_sdfrbpq_1``, named ``spare_GROUP_KIND_N``. Every input is tied low by
the group's three ``sg13g2_tielo`` cells, the flop's clock and reset too, so
every spare output is a known 0 and the flop stands off the scan chains. A
fix that uses the flop must give it a clock leaf and a scan position of its
own.

.. list-table:: Spare groups, at the place of their flop in the final layout
   :header-rows: 1

   * - Group
     - Stands beside
     - x, y (um)
   * - ``spare_tmpl``
     - template capture
     - 418.6, 1,527.1
   * - ``spare_regs``
     - register file
     - 773.8, 1,493.1
   * - ``spare_timer``
     - timer
     - 987.8, 1,553.6
   * - ``spare_dcorr``
     - delay correction
     - 1,458.7, 1,512.0
   * - ``spare_axis_west``
     - readout, west end
     - 1,813.0, 1,538.5
   * - ``spare_axis``
     - readout
     - 2,384.2, 1,538.5
   * - ``spare_log``
     - log control
     - 2,474.4, 1,496.9
   * - ``spare_axis_east``
     - readout, east end
     - 2,651.0, 1,549.8
   * - ``spare_mbist``
     - memory test
     - 2,829.6, 1,462.9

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
TopMetal1 in the keep-out. On the views of the run every slack came within
1 ps of sign-off's.

What was run
------------

.. list-table:: Checks behind these notes
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it read
     - Result in the run
   * - Sign-off of ``prd_rx``
     - the partition's database, GDS and netlists
     - SIGNOFF PASS
   * - Sign-off of ``prd_top``
     - the top's database and GDS after the metal-only ECO, with the
       partition's LEF, Liberty and GDS as a macro, and the routed 1.1 top as
       the start of its frozen check
     - SIGNOFF PASS, ports, pins, outline, placement, base layers and clock
       tree kept, no layer above Metal4 changed
   * - ``make release-1.0-check``
     - the partition and the 1.1 ECO's start, against release 1.0 built from
       its own commit
     - PASS, DEF and netlist equal, GDS of the same geometry
   * - ``make release-1.1-check``
     - the metal-only ECO's start, against release 1.1 built from its own
       commit
     - PASS, DEF and netlist equal, GDS of the same geometry
   * - ``make metal-masks``
     - the top's GDS of release 1.1 and of release 1.2, layer by layer
     - PASS, Metal1 to Metal4 and Via1 to Via3 changed, no placement
   * - ``make flat-timing-check``, ``make clock-tree-check``
     - both levels' final netlists with sign-off's parasitics of each level
     - PASS
   * - ``make ir-check``, ``make em-check``
     - sign-off's IR reports and current files of both levels
     - PASS
   * - ``make handoff``
     - every view, which it copies into the hand-off folder
     - PASS, 60 views
   * - ``make handoff-check``
     - the hand-off folder and the kit alone, in fresh timing sessions
     - PASS, 8 sessions within 1 ps of sign-off
   * - ``make antenna-strict``
     - the partition's GDS and the top's GDS with the four copies merged
     - PASS, no gate over the limit at either level
   * - ``make power-corners``
     - both levels' final layouts with sign-off's activity and parasitics
     - 0.17% and 0.22% below sign-off's power at the typical corner

The partition's LEF and Liberty in the hand-off folder are the views that the
top's sign-off read. The top's own LEF and Liberty were read by the hand-off
check only, which holds them to the ports, budgets and keep-out and does not
time the chip around them. No check of either level is on the pending list.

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
