Receiver partition: congestion at global route
==============================================

The placed partition was routed globally on its own, without the clock tree, to see whether detailed
routing could start. With no capacity adjustment the router reported no overflow, but its tightest
area asked for 133% of what detailed routing fills. With the capacity held back for detailed routing,
the same placement overflowed on hundreds of gcell edges. The overflow lies in two places, as the
congestion report and the layout picture show.

Cause
-----

* The averager band between the two averager macros was 106 um tall. Both macros face it with 376
  signal pins each, 358 of them wired to the logic column on the west and 394 to tie cells, so every
  one of those nets runs east along the band from its west end. The band's west end, from x = 300 to
  540 um, overflowed on horizontal edges (capacity 20, demand up to 33 per gcell).
* The macros stand against the east edge of the core, which leaves a strip of 1.92 um between them
  and the outline. The router treated it as a short way from one band to the next for the record
  buffer's memory test nets and read data near the east end, and put six nets into gcells with two
  vertical tracks.

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:20 usage:33 congestion:13
     bbox = (331.2000, 1029.6000) - (338.4000, 1036.8000)
   violation type: Vertical congestion
     comment: capacity:2 usage:6 congestion:4
     srcs: net:u_rbuf.a_data\[29\] net:u_rbuf.test_din\[25\] net:u_rbuf.test_din\[26\] ...
     bbox = (1015.2000, 705.6000) - (1022.4000, 712.8000)

The north pins and the SRAMs' own pin access showed no overflow, and the logic column only a few
edges beside the macros' west corners.

Fix
---

* The band shares change from 0.36, 0.33, 0.15 and 0.16 to 0.28, 0.31, 0.25 and 0.16 of the height
  that the macros leave. The averager band grows to about 175 um. The input band loses the height,
  which its cells never used: they stand in the logic column.
* The floorplan puts an obstruction on Metal1 to Metal5 over the strip between the core's east edge
  and the outline.

Results
-------

Overflow in gcell edges (tracks over) on the placed database, with the settings of the routing
stage (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15) and with a flat 0.5 as a harder test.

=====================================  ===============  ===============  =======================
Placement                              Stage settings   Flat 0.5         Setup at global route
=====================================  ===============  ===============  =======================
Before (bands 0.36/0.33/0.15/0.16)     10 (14)          785 (1,047)      +0.82 ns
After, same netlist                    1 (1)            31 (36)          +0.70 ns
After, netlist of the routed run       2 (2)            11 (11)          +0.55 ns
=====================================  ===============  ===============  =======================

OpenROAD's global router, run once as a cross-check on the DEF of the old placement at a flat 0.3,
counted 1,240 edges over, all of them vertical edges inside the macros' outlines, where no vertical
layer is free. It was not used further.

The overflow of 314 edges quoted for an earlier trial was not reproduced: the placement it came from
was rebuilt before this work, and its settings were not kept.
