Stricter antenna deck
=====================

Sign-off's antenna check cannot see the gates inside a partition from the top, and the kit's own
deck lets any diffusion on a net protect its gates, even one that only a higher metal joins. So a
net from a partition output, whose driver joins the top's wires only through the partition's upper
layers, passes both while its lower layers charge a top gate alone. ``make antenna-strict`` runs a
stricter copy of the kit's deck, made at run time, which counts a diode only on the layers that
already join it, on the partition's GDS and on the top's GDS with the four copies merged. A
cumulative metal ratio up to 220 against the limit of 200 may stand and is listed. ``make
antenna-strict-bad`` runs it on the top's GDS with every top-level diode taken out, which must
fail, and traces each gate it shows to its net.

Before and after
----------------

The first run read the layout of commit ``4ee6f21``, whose top placed a diode beside each of the
partitions' 568 driven inputs and beside each of the 370 top gates that a partition output drives.

=====================================  =============================  ===========================
Level and class of net                 Without the top's diodes       As built
=====================================  =============================  ===========================
``prd_rx``, nets into the SRAM inputs  0                              0 (21 diodes of the router)
``prd_rx``, other nets                 0                              0
``prd_top``, into a partition input    0                              0
``prd_top``, partition output to gate  16 nets (36 gate shapes)       0 (938 diodes)
``prd_top``, long top-level wires      0                              0
``prd_top``, into the log's inputs     0                              0
=====================================  =============================  ===========================

The kit's SRAM LEF gives every input pin an antenna gate area (0.20085 um2 on Metal2), so the
partition's own repair saw those nets, and no run-time copy of the LEF was needed. The 16 nets
shown without diodes all run from a partition output into a top cell beside the partition's north
edge, with ratios from 201.1 to 365.3. Ten are over 220, and six would stand between 200 and 220.

.. code-block:: text

   antenna: gate at (1799.95, 1437.41) at the top, ratio 365.3, over (Ant.b_Metal3, ...)
   antenna: gate at (2436.74, 1433.92) at the top, ratio 310.9, over (Ant.b_Metal4, ...)
   antenna: prd_top: FAIL, 20 gates over 220
   antenna nets: 16 nets shown without the diodes, 16 of 938 diodes on them

So only 16 of the 938 diodes protected a net that the deck shows, and none of the 568 beside the
partitions' inputs did, because every such input is driven by a top cell whose drain joins the net
on Metal1. The top now keeps a diode beside each of the 370 gates that a partition output drives,
whose layers follow the routing, and beside the 4 inputs that another partition drives (the scan
chains between the copies). That takes the top from 938 diodes to 374.

=======================================  =====================  =====================
Figure                                   Commit ``4ee6f21``     Commit ``17708b2``
=======================================  =====================  =====================
Diodes at the top                        938                    374
Placed cells at the top                  14,112                 13,452
Stricter deck, ``prd_rx``                0 over the limit       0 over the limit
Stricter deck, ``prd_top``               0 over the limit       0 over the limit
Gates between 200 and 220 as built       0                      0
Nets shown without the top's diodes      16 (201.1 to 365.3)    24 (208.4 to 340.3)
Diodes on the nets shown                 16 of 938              24 of 374
Top sign-off setup, hold                 +0.72, +0.023 ns       +0.93, +0.023 ns
=======================================  =====================  =====================

The deck's report on the layout as built, in release 1.0's ``make signoff``:

.. code-block:: text

   antenna: prd_rx: 31 rules judged, 0 gates over a limit
   antenna: prd_rx: pass, 0 gates between the limit and 220
   antenna: prd_top: 31 rules judged, 0 gates over a limit
   antenna: prd_top: pass, 0 gates between the limit and 220
   antenna: prd_top: FAIL, 38 gates over 220                    (bad case, diodes taken out)
   antenna nets: 24 nets shown without the diodes, 24 of 374 diodes on them

The new routing of commit ``17708b2`` gives a different set of nets over the limit without diodes,
again every one from a partition output into a top gate, which is why every such gate keeps its
diode: which of them the routing pushes over the limit is not known before the GDS is judged. Each
deck run took about five minutes. No net between 200 and 220 stands in the layout as built, so
none is listed. The top's worst hold, +0.023 ns at the fast corner on a scan hop into the log
entry registers, was the same with both diode counts.
