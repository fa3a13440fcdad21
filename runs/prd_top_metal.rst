prd_top metal-only ECO (release 1.2)
====================================

Release 1.2 puts TRIG_POL, the ID revision and the timer's fix for a rise of
``mbist_en`` into the routed 1.1 top with its spare cells and the metal layers
alone. The flow is ``flow/metal.mk``, and ``make metal`` rebuilds it from the
1.1 database. These runs were made in the working build, and sign-off ran
every check of the layout on each (``--only`` without the bench groups, which
waited for the bench's last case).

Patch and proof
---------------

``flow/metal_patch.txt`` gives the change as spare gates over nets of the 1.1
top. ``scripts/eco_spares.py`` finds its decode terms by simulation (address
0x00, its complement, ``addr[5:4] == 0`` and ``addr[3:0] != 1`` all exist
there), chooses each spare by the wire length to the nets that it joins, and
then proves the patched netlist equal to the netlist of the twice-patched RTL
at every register input, macro input and output but the scan outputs:

.. code-block:: text

   eco patch: spares.smt2: 2501 proved equal, 0 unequal, 0 undecided
   eco spares: the patched netlist equals the changed RTL's at every register and macro input and every output but scan_out*
   eco spares: 17 spares take the patch, 61 pin connections, 17 new nets, 44 nets to route

Resynthesis was no way to find the patch. The synthesized 1.2 netlist
restructures the timer and the read multiplexer, and copying its cones, as
release 1.1 did, would have added 191 gates.

.. list-table:: Spares of the final run (``build/prd_top_metal/mapping.txt``)
   :header-rows: 1

   * - Function
     - Spare
     - Joins
   * - address 0x41, four gates
     - ``spare_regs`` nand, nor, inv, nor
     - ``addr[7:6]``, ``addr[5:4] == 0``, ``addr[3:0] != 1``
   * - TRIG_POL's next value
     - ``spare_regs_mux_7``
     - ``wdata[0]``, address 0x41
   * - TRIG_POL
     - ``spare_regs_flop_9``
     - clock leaf ``clknet_leaf_1__00512_``, reset ``_00600_``, scan hop
       ``u_tmpl.load_idx[1]`` to ``u_regs.addr[4]``
   * - falling edge and the edge's choice
     - ``spare_tmpl`` inv, nand, mux
     - the trigger flops, ``_07620_`` (the rising edge), ``rebuffer2081``
   * - TRIG_POL's read-back into bit 0
     - ``spare_regs_nand_4``
     - input B1 of ``eco_gate_80``, which carried ``addr != 0x00``
   * - ID bit 1
     - ``spare_timer_mux_7``
     - input of ``rebuffer4874``
   * - trigger's test of ``mbist_en``
     - ``spare_timer`` nor, inv
     - input A_N of ``_07630_``, ``u_mbist.enabled``
   * - ARM's and CAPTURE's test of ``mbist_en``
     - ``spare_timer`` inv, nor and ``spare_dcorr`` inv, nor
     - the loads of ``u_regs.arm`` and ``u_regs.capture`` in the timer

Route
-----

The 44 nets whose pins changed lose their wires, and ``flow/metal_route.tcl``
routes them in a session read from the patched DEF, in which the wires of the
other 13,900 nets are special wiring that the router must keep, on Metal1 to
Metal4 only. A net to change that has wires on Metal5 or above is refused
before any route, so the patch takes the input of the driver of such a net
instead (``rebuffer4856``, ``rebuffer4874``, ``_07630_``). In the first round
the router left two shorts on Metal2, each where a held net ran over a spare's
output pin. The second round routes those two nets again too, and ends clean:

.. code-block:: text

   metal: 13900 nets held as special wires, 0 released by earlier rounds
   route: 2 violations left on the changed nets, 2 held nets in the way
   metal: 13898 nets held as special wires, 2 released by earlier rounds
   route: 0 violations left on the changed nets, 0 held nets in the way
   splice: 46 nets taken from build/prd_top_metal/2_route.def, 13952 kept

``scripts/splice_nets.py`` then takes those 46 nets' entries into the patched
DEF and keeps every other line.

Runs
----

The first patch put bit 0's read-back in a mux after the late read
multiplexer, two group sites away from the buffer that it feeds. Sign-off's
setup slack fell to +0.0026 ns on ``u_regs.addr[2]`` to
``u_regs.rdata_cross[0]``, through ``eco_gate_73`` (a ``nor4`` with a 0.74 ns
slew) and ``spare_timer_mux_7`` (0.51 ns). The ID's bit 0 term turned out to
enter the read multiplexer at input B1 of ``eco_gate_80`` as the complement of
address 0x00, so the final patch drives that input with the complement of
"0x41 and TRIG_POL" instead, which adds no gate to the late path.

The second run added the trigger's new test of ``mbist_en`` after ``_07625_``,
on the event's path. The spares nearest had been taken, and the two gates went
to ``spare_dcorr`` 500 um east, so the flow's setup slack was -0.588 ns into
``u_timer.trig_ignored[14]``. The final run joins the term at ``_07630_``'s
A_N input, which carries the early spacing and fill terms, with weight 4 on
those gates' wire length, and places them in ``spare_timer``.

.. list-table:: The top before and after, sign-off at the slow and fast corners
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2, bit 0 in a mux
     - 1.2, final
   * - Setup slack (slow)
     - +0.871 ns
     - +0.0026 ns
     - +0.870 ns
   * - Hold slack (fast)
     - +0.0231 ns
     - +0.0231 ns
     - +0.0231 ns
   * - ``clk`` skew at the top's registers
     - 0.13 ns
     - 0.13 ns
     - 0.13 ns
   * - Cells added, removed, resized, moved
     - 355, 107, 0, 0 (against 1.0)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 964 (against 1.0)
     - 37
     - 46
   * - Static IR drop
     - 0.073%
     - 0.073%
     - 0.073%

Sign-off's frozen check passed every item on the final run: ports, pins,
outline, placement and base layers with no change, Via4, Metal5, TopVia1 and
TopMetal1 with no change, and the clock tree with its one named exception, the
new sink ``spare_regs_flop_9``. DRC (with the extra rules), LVS, antennas,
equivalence with the resynthesized netlist, the RTL check, crossings, clocks
and slack passed. ``make metal-masks`` finds Metal1 to Metal4 and Via1 to
Via3 changed and no placement moved. The scan check shifts chain 4 with its
2,875 flops.

.. image:: prd_top_metal.png
   :width: 800
   :alt: the west part of the top's strip with the taken spares in blue and the new wires in red

Not checked in these runs: the bench, mutants, coverage and gate simulation,
which the release run gives, and the stricter antenna deck, flat timing and
the power at the fast corner, which ``make signoff`` runs.
