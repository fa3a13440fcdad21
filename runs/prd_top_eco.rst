Release 1.1 ECO of the top
==========================

Release 1.1 adds the readout mask RO_MASK to the routed 1.0 top as a
functional ECO. The 1.0 top is rebuilt from its committed scripts, and
``make release-1.0-check`` holds that start, and the partition, equal to what
commit ``86d4f49`` builds. The change stands as ``eco/readout_mask.patch`` on
the frozen RTL, model and bench. The ECO's stages run on the 1.0 database in
``build/prd_top_eco``: the netlist patch, the repair of the changed logic,
detailed routing around the wires that stay, fill and the final database.

The patch
---------

``scripts/eco_patch.py`` compares the 1.0 synthesis netlist with the netlist of
the changed RTL, synthesized with the same settings. Registers keep their names
from one synthesis to the next, but 1,679 register inputs had a cone of other
gates, because synthesis maps the whole top anew. Random simulation told 12 of
them apart. An SMT solver proved 1,664 of the other 1,667 equal to 1.0 and
found a counterexample for the last three, and none was left undecided. Only
those 15 inputs and the eight new registers get a new cone. Its nets come from
the routed database wherever the solver proved a 1.0 net equal, which served
207 of the 699 nets in the new cones.

.. code-block:: text

   eco patch: 12 sinks differ in simulation, 1667 to prove
   eco patch: 0 registers removed, 8 added, 15 sinks with a changed cone
   eco patch: 699 nets in the changed cones, 207 of them found in the routed database
   eco patch: 164 cells to add (156 gates), 15 pins to move, 0 registers to remove

The changed inputs are the readout's receiver counters (``issued[11:9]``,
``loaded[11:9]``), the closing beat's receiver (``offered_user``), the run
state and ``ro_start`` of the timer, and bits 3:0 of the register read data.
The new registers are ``u_regs.ro_mask[3:0]`` and ``u_timer.run_mask[3:0]``,
each a scan flop spliced into chain 4 ahead of the nearest old scan flop of its
clock tree. The 107 gates of the old cones that nothing reads any more were
swept. The new cells were placed at the mean place of their neighbours with
every old cell locked, so no start cell moved, and the repair could size and
buffer only new cells and the nets that the patch changed.

.. list-table:: Sign-off's frozen figures, top after the ECO against the 1.0 start
   :header-rows: 1

   * - Figure
     - Count
   * - Cells added, spares and repair buffers among them
     - 355
   * - Cells removed
     - 107
   * - Cells resized
     - 0
   * - Cells moved
     - 0
   * - Nets rerouted
     - 964

The frozen check kept the ports, the pin shapes, the outline, the place of
every start cell and the clock tree. Its exceptions, written by
``scripts/frozen_except.py`` into ``signoff/prd_top.frozen.toml``, are the 107
removed cells, the eight new registers and two new clock leaf buffers as new
clock tree cells and sinks, and the spare flops, which the check counts as
clock sinks although their clocks are tied.

Spares
------

Nine spare groups stand in the strip: one at the mean place of the flops of
the register file, the timer, the template capture, the delay correction, the
readout, the memory test and the log, and two more along the readout's span.
A register fix takes a flop, a mux for its load enable and a gate or two for
its decode, so each group holds two inverters, two NAND2, two NOR2, a mux, a
buffer and a scan flop, with every input tied low by three tie cells. The
strip's cells fill about half of its rows, so the 108 cells fit beside the
logic they may serve, each group within about 150 um of the flops it stands
for. The cell report counts them as their own class.

.. image:: prd_top_eco.png
   :width: 800
   :alt: the top after the ECO, new cells in red and spare groups in blue

Runs
----

The first sign-off of the ECO (commit ``498b62d``) failed on two counts.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 34 of 13887 loaded nets have no or partial parasitics
   FAIL  slack        44 of 45 items passed
         fail setup/func/slow_1p08V_125C: -0.14756 ns, u_regs.addr[7]$_DFFE_PP_/Q to
         u_regs.rdata_cross[3]$_DFFE_PP_/D

The new registers had kept the brackets of their names unescaped in the
database, while the SPEF escaped them, so the parasitics of their pins were not
found. They are now named as the database names every register read from a
netlist. The read data path ran from the register file to a reused signal 2 mm
east and back through new gates that the placement had bunched at the ends of
their wires, and the repair's estimates on global routes were 0.66 ns kinder
than sign-off's extraction. New cells now settle at the mean of all their
neighbours over 20 passes, and the repair aims at 0.8 ns on the new logic.

The second sign-off (commit ``813dfdf``) passed parasitics and slack, with
setup at +1.082 ns, but failed the clock slew: 164 ps at the typical corner at
``u_timer.run_mask[3]``, whose clock leaf with room stood 736 um away because
the leaves by the timer were full. A new register now gets a leaf buffer of its
own, beside the nearest full leaf on the same parent net, where no leaf with
room stands within 60 um.

The third sign-off (commit ``9f7e015``) passed every check but the record of
the 1.0 figures, which the ECO moved: the wire length by 2% and the excepted
endpoints by 16. The record was then renewed. The global routes that the ECO
starts from keep the 1.0 route's overflow of 9 tracks, which detailed routing
had cleared around the old wires, and the incremental routes added none.

.. list-table:: The top before and after the ECO
   :header-rows: 1

   * - Figure
     - 1.0 (release run)
     - 1.1 (sign-off at ``9f7e015``)
   * - Setup, slow corner
     - +0.930 ns
     - +0.871 ns, ``m_axis_tready`` to ``u_axis.offered_user[0]``
   * - Hold, fast corner
     - +0.0233 ns
     - +0.0231 ns, the same scan hop into ``u_log.entry[20]``
   * - ``clk`` latency and skew of the top's own registers, slow corner
     - 2.04 ns, 0.13 ns
     - 2.04 ns, 0.13 ns
   * - Static IR drop
     - 0.072%
     - 0.073%
   * - Power, typical corner
     - 118.24 mW
     - 118.28 mW
   * - Cells as placed
     - 13,452
     - 13,700, 108 of them spares
   * - Cell area
     - 287,223 um2
     - 290,446 um2
   * - Wire length
     - 1,786,995 um
     - 1,823,369 um
   * - Router violations, DRC
     - 0, clean
     - 0, clean

The worst hold path did not change: it is the 1.0 scan hop from
``u_port2.sch_clr`` into the log's entry registers, which the ECO left alone,
and it lost 0.2 ps to the routing that moved around it. The goal of the top's
configuration holds hold at the fast corner at +0.023 ns or more in both modes.
