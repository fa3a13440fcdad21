Release 3.0: placed and globally routed trial
==============================================

Both levels were laid out on the outline of release 3.0 (see the specification, Partition outline and Die
and top strip) at ``clk`` 8.0 ns, with scan flops, clock gates, the 5% derates and the setup uncertainty of
0.26 ns in, at the slow corner. The netlists are those of the RTL freeze (commit ``d554138``). The
partition ran on to its routed database, because the top needs its abstract. All runs used 8 threads.

Partition
---------

The partition (924.96 x 1,379.70 um, 52.0% after the scan swap) placed its six SRAMs in one column
against the east edge, as the floorplan reports:

.. code-block:: text

   floorplan: record_i u_rbuf.u_ram.g_half\[0\].u_macro at 520.43 26.46 MX
   floorplan: record_q u_rbuf.u_ram.g_half\[1\].u_macro at 520.43 313.74 MX
   floorplan: average_i_even u_avg.u_ram_i.g_bank\[0\].u_macro at 506.40 616.14 MX
   floorplan: average_i_odd u_avg.u_ram_i.g_bank\[1\].u_macro at 506.40 850.50 R0
   floorplan: average_q_even u_avg.u_ram_q.g_bank\[0\].u_macro at 506.40 979.02 MX
   floorplan: average_q_odd u_avg.u_ram_q.g_bank\[1\].u_macro at 506.40 1213.38 R0

At placement the worst setup path is the record buffer read (``B_CLK`` to ``B_DOUT[4]`` of the Q half,
6.697 ns with the derate) into ``u_rbuf.b_data[20]``, at +0.709 ns with ideal clocks, behind a scan output
budget at +0.691 ns. No path failed, so no long path needs an RTL change. Global route left one gcell edge
over the adjusted capacity by one track, on Metal2 beside the west edge of the averager Q even bank,
with free tracks there, and detailed routing finished with no violation. The tree clocks the 16 SRAM
clock pins 0.203 to 0.250 ns ahead of the flops' mean arrival, and the 2,152 flops arrive within
0.085 ns of each other (1.379 to 1.464 ns).

Top
---

With the log's pin band at 13 rows, as in release 2.1, the strip was 45 rows (170.10 um) and the band
51.32 um. The log then covers nearly all of receiver 3's north pins (2,971.68 to 3,207.84 um, the log from
2,968.80 um), where in release 2.1 it covered only their east part. Global route after hold repair
overflowed at the log's south-west corner:

.. code-block:: text

   [INFO GRT-9038] Overflow: 12 tracks on 12 gcell edges, 12 edges short of tracks.
   [INFO GRT-9011] Tightest area (2980.8, 1440.0) (3009.6, 1468.8) um: 180% of what detailed routing can fill; 3.0% of the die is above 100%.

Holding cells to 40% in the band under the log and 240 um west of it, on the same strip, made both the
timing and the route worse (table below), so the blockage was dropped. The band was then given 14 rows,
which makes the strip 46 rows (173.88 um) and the die 3.78 um taller, and the route closed.

==============================  ========  ======  =====  =========  ===========  ======
Top run                         WNS (ns)  TNS     Hold   Overflow   Strip util.  Cells
==============================  ========  ======  =====  =========  ===========  ======
45 rows, placement              +1.390    0       n/a    n/a        55.9%        11,540
45 rows, global route           +0.776    0       +0.07  12 edges   n/a          n/a
45 rows, band at 40%, route     -1.575    -26.34  +0.10  337 edges  n/a          n/a
46 rows, placement              +1.338    0       n/a    n/a        54.7%        11,570
46 rows, global route           +1.134    0       +0.05  0          n/a          n/a
==============================  ========  ======  =====  =========  ===========  ======

The worst setup path of the placed top is the log read (``A_DOUT[43]`` into ``u_log.dout_q[43]``) at
+1.338 ns. ``prd_top_congestion_3.0.png`` is the strip after the last global route, west half above east
half. It still shows a peak of 110% at the log's south-west corner, with 20 gcells above 100%, while the
router reports no edge over its capacity. ``prd_top_placed_3.0.png`` and ``prd_rx_placed_3.0.png`` are
the placed levels.

The top then routed in detail with no violation. The flow's own final report, on its extraction, gives
+1.321 ns of setup and +0.144 ns of hold, 14,440 cells and 59.6% of the strip. The block holds 98,932
cells (four partitions of 21,123 and the top).

The clock tree at the top reaches 2.423 ns at most, and by the partitions' views the flat skew is
0.521 ns, within the 0.6 ns limit. That is an estimate from the abstracts, not a flat timing run.

Not checked
-----------

No level went through sign-off, so the routed figures are the flow's own and hold was only repaired, not
judged at the fast corner by sign-off. The routed partition keeps one slew of 0.92 ns against 0.80 ns
(``hold6638/X``), which its final report prints. The IR drop on the new grid was not computed. The die is
6.04 mm\ :sup:`2`, over the 5.9 mm\ :sup:`2` that the specification allows (see Where release 3.0 departs
and Die and top strip).

Sized from the cells as synthesized, as releases 1.0 to 2.1 were, the outline came to 5.81 mm\ :sup:`2`, and
``outline_3.0.rst`` records both levels laid out on it.
