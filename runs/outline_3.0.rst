Release 3.0: outline set again from the synthesized cells
=========================================================

The first layout of release 3.0 (``trial_3.0.rst``) sized the partition with every flop counted at the size
of its scan twin. Releases 1.0 to 2.1 sized it from the cells as synthesized, and release 2.1's floorplan
log reads ``floorplan: cells 254107 um2, macros 451950 um2 ... utilization 52.1%``. The scan twins added
31,236 um\ :sup:`2`, which made the partition 47 grid steps wide and the die 6.04 mm\ :sup:`2`, over the
5.9 mm\ :sup:`2` that the specification allows (see Where release 3.0 departs). The outline was therefore
set again from the same netlists of the RTL freeze (commit ``d554138``), whose floorplan now reads:

.. code-block:: text

   floorplan: cells 251028 um2, macros 374917 um2, cells with scan flops 282264 um2
   floorplan: outline 905.28 x 1345.68 um, core 901.44 x 1338.12 um, utilization 51.9%, 54.5% after the scan swap
   floorplan: 354 core rows, 354 needed at 52%

The specification derives the outline in Partition outline and Die and top strip. Both levels were laid
out again at ``clk`` 8.0 ns with 8 threads, through global route at the top and on through routing in the
partition, whose abstract the top needs. The macro column, the band shares, the pin order and every other
setting of the first layout were kept.

Partition
---------

The partition placed at +0.651 ns, its worst path inside the Farrow resampler
(``u_farrow.g_part[0].v0[5]`` to ``result[16]``), ahead of the record buffer reads at +0.703 ns. The bands
are 3.78 to 11.34 um lower than before, and the global route ended as in the first layout, with one gcell edge
over the adjusted capacity by one track at the west side of the averager Q even bank, where the layer
still has free tracks:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Detailed routing finished with no violation. The tree clocks the 2,152 flops from 1.356 to 1.422 ns and the
16 SRAM clock pins 0.203 to 0.240 ns ahead of the flops' mean.

Top
---

On the 944.64 um partition pitch the log starts 22.56 um west of receiver 3's north pins, where it started
2.88 um west of them before, and the die is 78.72 um narrower, so the strip is denser. With the pin band of
14 rows the global route overflowed along the log's south edge near its west end:

.. code-block:: text

   [INFO GRT-9038] Overflow: 16 tracks on 16 gcell edges, 16 edges short of tracks.
   [INFO GRT-9011] Tightest area (2908.8, 1411.2) (2937.6, 1440.0) um: 180% of what detailed routing can fill; 2.9% of the die is above 100%.

The wires there run east and west in the gcell row that the log's edge cuts, on Metal1 and Metal3 below the
log and Metal5 over it. Most of them are the log's read data on its way west to the readout, long repair buffer
chains between the east end and the middle of the strip, and the nets of receiver 3's port and memory test
registers, which sit under the log.
13 rows overflowed by 20 edges and stopped the route, and 15 rows still left 4. A band of 16 rows routed
with none, so the strip takes 48 rows and the die is 3.78 um taller than a 46-row strip would make it.

Results
-------

.. list-table:: Both levels before and after, at 8.0 ns
   :header-rows: 1

   * - Figure
     - ``prd_rx`` before
     - ``prd_rx`` after
     - ``prd_top`` before
     - ``prd_top`` after
   * - Outline or die (um)
     - 924.96 x 1,379.70
     - 905.28 x 1,345.68
     - 3,857.28 x 1,564.92
     - 3,778.56 x 1,538.46
   * - Area (mm\ :sup:`2`)
     - 1.276
     - 1.218
     - 6.04
     - 5.81
   * - Grid steps and rows, or strip rows
     - 47, 363
     - 46, 354
     - 46
     - 48
   * - Utilization at the floorplan
     - 52.0%
     - 51.9%
     - 49.6%
     - 48.5%
   * - Utilization as placed
     - 53.1%
     - 55.6%
     - 54.7%
     - 54.1%
   * - Cells as placed
     - 19,504
     - 19,493
     - 11,570
     - 11,868
   * - WNS and TNS as placed (ns)
     - +0.691, 0
     - +0.651, 0
     - +1.338, 0
     - +1.346, 0
   * - WNS and hold at global route (ns)
     - n/a
     - +0.519, +0.068
     - +1.134, +0.05
     - +1.200, +0.023
   * - Global route overflow (gcell edges)
     - 1
     - 1
     - 0
     - 0
   * - WNS and hold as routed (ns)
     - +0.69, +0.16
     - +0.598, +0.154
     - +1.32, +0.14
     - +1.294, +0.144
   * - Cells as routed
     - 21,123
     - 21,078
     - 14,440
     - 13,581

.. list-table:: The top's pin band under the log on the new outline
   :header-rows: 1

   * - Band
     - Strip
     - Die height (um)
     - WNS and hold at global route (ns)
     - Overflow (gcell edges)
   * - 13 rows
     - 45 rows
     - 1,527.12
     - route stopped
     - 20
   * - 14 rows
     - 46 rows
     - 1,530.90
     - +1.132, +0.036
     - 16
   * - 15 rows
     - 47 rows
     - 1,534.68
     - +1.062, +0.046
     - 4
   * - 16 rows
     - 48 rows
     - 1,538.46
     - +1.200, +0.023
     - 0

"Before" is the first layout on the outline with the scan twins. The top's slacks count the partitions by
their abstract. The routed figures are the flow's own final report on its extraction. The block now holds
97,893 cells as routed. ``prd_rx_placed_3.0.png``, ``prd_top_placed_3.0.png`` and
``prd_top_congestion_3.0.png`` show the new layouts. The congestion map still shows 52 gcells above 100% by
its own estimate, at the log's south-west corner and along the north edge west of the log, while the router
reports no edge over its capacity.

After the memory test fix
-------------------------

The fix of memory test under reset (commits ``d1bf425`` and ``55ad5b8``, laid out at commit ``fa14d18``) came after the RTL
freeze and keeps the outline. Both levels were laid out again from synthesis on it. The partition's
netlist fills the frozen outline to 51.9%, within a point of the 52% that sized it:

.. code-block:: text

   floorplan: cells 251516 um2, macros 374917 um2, cells with scan flops 282752 um2
   floorplan: outline 905.28 x 1345.68 um, core 901.44 x 1338.12 um, utilization 51.9%, 54.5% after the scan swap

.. list-table:: Both levels on the RTL with the memory test fix, at 8.0 ns
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
   * - Utilization as placed
     - 55.7%
     - 53.5%
   * - Cells as placed
     - 19,660
     - 11,551
   * - WNS and TNS as placed (ns)
     - +0.693, 0
     - +1.306, 0
   * - WNS and hold at global route (ns)
     - +0.733, +0.023
     - +1.117, +0.072
   * - Global route overflow (gcell edges)
     - 2
     - 0
   * - WNS and hold as routed (ns)
     - +0.732, +0.148
     - +1.312, +0.145
   * - Cells as routed
     - 21,100
     - 13,977

The partition's two edges exceed the adjusted capacity by two tracks each, with free tracks there, and
detailed routing finished with no violation. The block holds 98,377 cells as routed.

The last part of the fix (commit ``38387a3``, which takes ``mbist_en`` into the partition without its
reset) came next, and both levels were laid out once more from synthesis on it. This is the RTL of the
head, and ``prd_rx_placed_3.0.png``, ``prd_top_placed_3.0.png`` and ``prd_top_congestion_3.0.png`` show
this run.

.. list-table:: Both levels on the RTL of commit ``38387a3``, at 8.0 ns
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
   * - Utilization as placed
     - 55.6%
     - 53.4%
   * - Cells as placed
     - 19,413
     - 11,361
   * - WNS and TNS as placed (ns)
     - +0.638, 0
     - +1.551, 0
   * - WNS and hold at global route (ns)
     - +0.705, +0.108
     - +1.425, +0.065
   * - Global route overflow (gcell edges)
     - 0 over the tracks, 4 over the adjusted capacity
     - 0
   * - WNS and hold as routed (ns)
     - +0.764, +0.153
     - +1.415, +0.146
   * - Cells as routed
     - 20,987
     - 13,931

The partition's global route reports
``4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks``. The adjustment holds back
65% of Metal2 for the detailed router, and every edge over it lies on Metal2 at the west corner of an
averager bank's pin edge, where the band's nets turn north or south beside the macro column. A trial
with 55% held back ended the first route with no edge over, but the repair's incremental route again left
one. No edge is over the real track count, and detailed routing finished with no violation in every run,
so the adjustment stays at 65%. The partition's placed worst path is inside the Farrow resampler
(+0.638 ns) and the top's the log read (+1.551 ns), both well within 5% of the period.

Not checked
-----------

No level went through sign-off, and hold was only repaired, not judged by sign-off at the fast corner. The
IR drop on the 104.96 um grid and the TopMetal1 stripes' spacing at the new pitch were not computed or
measured. The routed partition keeps one slew of 0.81 ns against 0.80 ns (``hold6522/X``), and the placed
top two of up to 0.82 ns, which the later repairs remove. The partition's one gcell edge over its adjusted
capacity was left, as in the first layout, since detailed routing finished clean. The top's strip of 48
rows was not tried with other placement densities or blockages, which the first layout found worse.
