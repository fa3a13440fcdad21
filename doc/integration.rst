Callirrhoe-PRD integration notes
================================

Callirrhoe-PRD is delivered as a hard block for IHP SG13G2, with one supply
pair and two clocks, built from the top level ``prd_top`` and four placed
copies of the receiver partition ``prd_rx``. These notes give what you need to
place it in the chip. Ports, registers and protocols are specified in the
Callirrhoe-PRD interface document, and sizes and their derivation in the
Callirrhoe-PRD specification, section Floorplan.

Outline and pins
----------------

The block is a rectangle of 4,014.72 x 1,598.94 um, fixed at RTL freeze. Its
origin is the southwest corner.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``rxN_*`` of each receiver, under that receiver's partition, so the
       converter front end can sit directly below
   * - West
     - ``trig``, ``reg_clk``, the register port ``cfg_*``, ``rst_n``,
       ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[5:0]``,
       ``scan_out[5:0]``
   * - North, middle
     - ``clk`` at the centre, and the AXI4-Stream ``m_axis_*`` and the memory
       test port group ``mbist_*`` within 600 um around it
   * - East
     - none

Pins on the south and north edges are on Metal4, and pins on the west edge on
Metal3.

Keep-out
~~~~~~~~

A 100 um square at the northeast corner (x = 3,914.72 um, y = 1,498.94 um and
above) is reserved for the chip's process
monitor. The block places no cells there and draws nothing on Metal1 to
Metal5, and no net of the block passes through it. The only shapes of the
block over the square are its TopMetal1 supply stripes, which run the full
height of the block. You can place the monitor in the square and reach it
from the north or east edge of the block below TopMetal1.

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

The block draws no TopMetal2, and its LEF obstructs every layer up to
TopMetal1 across the whole outline, so you can route over the block on
TopMetal2 only.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
north-south TopMetal1 stripes, 3.28 um wide, with ``VDD`` and ``VSS``
alternating every 55.76 um on a pitch of 111.52 um across the whole block.

The chip must feed the block from east-west TopMetal2 straps. The block's
sign-off assumes a ``VDD`` and ``VSS`` strap pair every 200 um of height over
its full width, with ``VDD`` centred at y = 95 + 200 k um and ``VSS`` at
y = 105 + 200 k um, and takes its supply sources at every crossing of those
straps with the TopMetal1 stripes (288 points on each net). If your straps are sparser, the block's
static IR drop rises above the figure in its sign-off. The block's own share of the static IR
drop is at most 3% of the supply on each rail, as 1.5% in the partitions and
1.5% in the top. The drop in the chip's straps comes on top of that.

Keep 5 um between TopMetal2 straps where one is wider than 5 um and they run
side by side for more than 50 um, because the kit's rule TM2.bR applies to
power straps too.

Clock
-----

``clk`` (117.5 MHz) enters at the middle of the north edge. From the ``clk``
port to any register or macro clock pin inside the block, the insertion delay
is at most 5.1 ns and the skew at most 0.6 ns, measured flat across both
levels. The macros are clocked up to 0.3 ns ahead of the flops on purpose.
Balance your clock to the block's ``clk`` port with the insertion delay from
the sign-off report.

``reg_clk`` (25 MHz) enters on the west edge and is asynchronous to ``clk``.
It clocks only the register port's own side.

In scan shift, both clocks run at 20 MHz.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port. Each
asserts asynchronously, is released through a synchronizer inside the block,
and must be held low for at least its minimum length: 16 ``clk`` cycles for
``rst_n`` and 8 ``reg_clk`` cycles for ``reg_rst_n``, with the clock running.
You can drive them from separate sources and release them in any order.

Memory test
-----------

The block's 13 macros are reached through the ``mbist_*`` port group, which
you connect to the chip's memory test controller. Every macro answers a read
8 cycles after it is presented at the pins. Macros 0 to 11 belong to the
receivers and macro 12 is the delay log.

The IHP macros allow no access in the cycle before and after their BIST enable
changes. The block guards the functional side of that rule itself. Your
controller must keep the port idle, with every ``men`` low, for 8 cycles
before and 8 cycles after every change of ``mbist_en``. Raising ``mbist_en``
stops any run of the detector, so enable memory test only while the
instrument is not measuring.

Scan
----

The block is full scan with six chains, shifted at 20 MHz with ``scan_en`` and
``test_mode`` high.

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

Hand-off views
--------------

The Makefile builds every view below from the block's own checkout and the
installed tools.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the merged layout of the top and the four partitions
   * - LEF
     - the abstract, with pins, the supply stripes and the obstructions
   * - Liberty
     - timing at the slow, typical and fast corners, from an SDC without
       driving cells
   * - Netlist
     - the routed Verilog netlist with scan chains stitched
   * - SPEF
     - parasitics of the top and of the partition at each corner
   * - SDC
     - the block's constraints in the functional and shift modes

The sky130 reference netlist at 90 MHz and both wrapper sets (``rtl/ihp`` and
``rtl/sky130``) are delivered with the RTL.
