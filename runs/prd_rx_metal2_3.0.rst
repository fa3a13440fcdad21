Receiver partition: Metal2 edges over the adjusted capacity
===========================================================

The partition's global route holds back 65% of Metal2 and 15% of Metal4 for detailed routing. Of the 15
vertical tracks that a 7.2 um gcell has on each of these layers, the global router may therefore fill 5
on Metal2 and 12 on Metal4. On the head's layout of release 3.0 the global route ends with four vertical
gcell edges one track over that share. All four lie at the west corners of the two averager banks that
face the channel between the I pair and the Q pair. The banks start at x = 486.72 um, the I odd bank's
south pin edge is at y = 827.82 um and the Q even bank's north pin edge at y = 1,075.12 um.

The head's layout was built again with 3 threads for this work. It gave the same placement, slacks and
edges as the layout in the outline record (Release 3.0: outline set again from the synthesized cells,
After the memory test fix), so the trials below compare with it directly.

The four edges
--------------

The congestion report of stage 11_groute counts Metal2 and Metal4 together, and its box is the gcell on
the south side of the edge:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:net3172 net:net3574 net:net3577 ... net:u_avg.data_i\[31\] net:u_rbuf.test_b_men\[1\]
   	comment: capacity:17 usage:18 congestion:1
   	bbox = (475.2000, 820.8000) - (482.4000, 828.0000) on Layer -
   violation type: Vertical congestion
   	srcs: net:clknet_0__00197_ net:net3512 net:net3569 ... net:u_avg.data_i\[24\]
   	comment: capacity:10 usage:11 congestion:1
   	bbox = (482.4000, 820.8000) - (489.6000, 828.0000) on Layer -

The gcell column from 482.4 to 489.6 um is cut by the bank's west edge and keeps 9 tracks, so its share
is 3 on Metal2 and 7 on Metal4. In the table the global figures are the wires of the global route's
guides that cross the edge against that share. The routed figures are the wires of stage 12_route that
cross the same line against the real tracks.

.. list-table:: Wires across the four edges
   :header-rows: 1

   * - Gcell column (um)
     - Edge at y (um)
     - Corner
     - Global, Metal2
     - Global, Metal4
     - Routed, Metal2
     - Routed, Metal4
   * - 475.2 to 482.4
     - 828.0
     - I odd, south-west
     - 6 of 5
     - 12 of 12
     - 9 of 15
     - 12 of 15
   * - 482.4 to 489.6
     - 828.0
     - I odd, south-west
     - 4 of 3
     - 7 of 7
     - 6 of 9
     - 9 of 9
   * - 460.8 to 468.0
     - 1,072.8
     - Q even, north-west
     - 6 of 5
     - 12 of 12
     - 6 of 15
     - 11 of 15
   * - 475.2 to 482.4
     - 1,072.8
     - Q even, north-west
     - 6 of 5
     - 12 of 12
     - 10 of 15
     - 11 of 15

After the routed ECO and fill the final layout has 11, 6, 7 and 10 wires on Metal2 and 12, 9, 12 and 12 on
Metal4 across the same edges. No supply shape crosses them.

What fills them
---------------

The report names 56 nets at the four edges. 32 of them run more than 200 um north and south, between the
I band (between the I banks) and the Q band (between the Q banks). They belong to three groups:

* The averager's memory test bus. Each of its test_din, test_addr, test_wen and test_men registers
  drives the BIST pins of two or all four banks, so a bit whose register stands in the I band reaches the
  Q banks through a chain of repair buffers, and the other way round.
* The I banks' A_ADDR, A_MEN and A_WEN, whose logic is placed in the Q band.
* I read data (``u_avg.data_i``) going to logic in the Q band.

The banks block Metal1 to Metal4 over their whole area, and the strip between the macro column and the
east edge is obstructed. Each of these nets therefore leaves its band at the west corner, runs north or
south beside the banks and turns back east at the other band. Between the I odd and Q even banks
(y = 950.4 um) the twelve gcell columns next to the banks carry on average 4.3 Metal2 and 8.9 Metal4
wires each, against 2.0 and 3.3 in the columns west of x = 360 um. The corners are where these nets turn
and where the band's own cells add their wires.

The rest are local nets. At the Q even corner, the six Metal2 wires across the edge in the column at x =
460.8 um are all local: three nets between hold delay cells, two clock nets of the bin pipeline gate and
one data net. The banks' own pins add little. Bit 0's pins start 3.3 um and bit 1's 14.5 um from the west
edge, and only A_BIST_DIN[1] of the I odd bank and A_DIN[1] of the Q even bank are among the 56 nets.

The sparse band in front of each pin edge starts at the west side of the halo (x = 476.72 um), so the
logic column at the corner has no density limit. The halo column itself holds no cells and carries only
band-to-band nets.

.. list-table:: Cells beside the corners, stage 11_groute
   :header-rows: 1

   * - Area (um)
     - Cell share
     - Cells
   * - I odd corner, x 447.9 to 476.7, y 806.4 to 842.4
     - 53%
     - 4 return data registers, 2 test address and 2 test data registers, 7 repair buffers,
       2 hold buffers, 2 logic cells
   * - Q even corner, x 447.9 to 476.7, y 1,058.4 to 1,094.4
     - 90%
     - 4 Q data and 5 Q write registers, 9 hold buffers, 12 repair buffers, 1 clock buffer,
       15 logic cells
   * - Beside the banks, x 404.6 to 476.7, y 827.8 to 1,075.1
     - 50%
     - 65 repair buffers, 21 clock buffers, 42 return, select, answer and read pipeline registers

Trials
------

Each trial adds partial placement blockages in the floorplan and runs the flow through global route.
The corner blockages lie west of the halo at each of the six pin edges. They reach from the outer side
of the pin-edge band to the given length along the macro's side. The channel blockage covers one strip
beside the banks from the I odd bank's pin-edge band to the Q even bank's. The control puts the 21.6 um
corner blockages at the core's west edge, at the same heights, where no band-to-band net passes.

.. list-table:: Edges over the adjusted capacity and slack (ns), all at 30% density
   :header-rows: 1

   * - Run
     - Blockage
     - After the first route
     - At the end of global route
     - Placed setup, hold
     - Global route setup, hold
   * - Head
     - none
     - 3
     - 4
     - +0.638, -0.522
     - +0.705, +0.108
   * - Corners
     - 21.6 um wide, 14.4 um along the side
     - 0
     - 1
     - +0.515, -0.564
     - +0.685, +0.015
   * - Wide corners
     - 36.0 um wide, 28.8 um along the side
     - 5
     - 7
     - +0.710, -0.541
     - +0.714, +0.060
   * - Channel
     - x 455.12 to 476.72, y 807.82 to 1,095.12
     - 3
     - 1
     - +0.671, -0.532
     - +0.150, +0.091
   * - Control
     - corners at the west edge
     - 4
     - 5
     - +0.680, -0.534
     - +0.629, +0.041

Placed hold is before the clock tree, with the ideal clock. The 21.6 um corners took the local cells out
of the turns, and the first route ended with no edge over. The repair on the global routes then added 105
buffers, and the incremental route left the halo column at the I odd corner one track over. That column
holds no cells, and it was over at the end of every run but the one with wide corners. The wide corners
left 7 edges, four of them in the gcell row at the I odd corner, from x = 424.8 to 482.4 um. The channel
strip also left the halo column over, and at global route it cost 0.56 ns of setup on the path from
``u_avg.test_wen`` to ``scan_out[2]``.

The control still left 5 edges at the same corners, so the corner blockage, not the disturbed placement,
cleared the others. It also moved the slack at global route by 76 ps of setup, on a path inside the Farrow
resampler, and 67 ps of hold. Slack in these trials thus moves by more than the 20 ps that a change may
cost, also on paths far from the corners. The 21.6 um corners lost 0.123 ns of placed setup on the path
from ``u_avg.data_i[23]`` to ``scan_out[2]`` and 93 ps of hold at global route on the path from
``u_avg.test_din[21]`` to A_BIST_DIN[21] of the Q odd bank. No trial is kept.

Why they cost nothing
---------------------

The routed layout uses at most 11 of the 15 Metal2 tracks across any of the four edges. Metal4 is full
only in the halo column at the I odd corner (9 of 9). Detailed routing ended with no violation in stage
12_route and again after the ECO:

.. code-block:: text

   prd_rx: 12_route
   route: 0 violations left, 0 nets over the antenna limit
   prd_rx: 13_eco
   route: 0 violations left, 0 nets over the antenna limit

The detailed router's first pass found 9,946 violations over the whole partition, and the next pass
left none. The reports of the later passes hold no marker within 100 um of the corners.

34 of the 56 nets have two pins. Their routed wires add up to 13,067 um, against 12,008 um for the
shortest way, round the bank column where it stands between the pins. Their global routes come to 14,926
um, since the global router counts one gcell more for each wire. No routed net is longer than its global
route. The longest detour is ``net4918`` (``u_avg.test_din[4]`` to the Q banks), at 594 um against 392 um,
which runs north at x = 387 um, 100 um west of the banks, where lanes are free.

On the final extracted wires the worst slack through the 52 data nets among the 56 is +1.872 ns of
setup and +0.216 ns of hold, against +0.764 ns and +0.153 ns for the partition. The three clock nets
are branches of the trees behind the averager's test gate and bin pipeline gate, and the last net is a
scan_en branch, which the case analysis holds constant.

The four edges therefore cost some wire on nets with slack to spare and nothing else, and the adjustment
stays at 65% with no blockage added.

Not checked
-----------

No run went through sign-off. The trials stopped at global route and were not routed in detail. Each
setting was placed once, and the size of the slack moves rests on one control. The detailed router's
first pass does not write its violations by location, so that pass was not judged near the corners. The
trial with 55% held back was not repeated. No picture was made, since no script of the flow crops a
layout to an area.
