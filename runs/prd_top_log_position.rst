Top: log position and the band under it
=========================================

The plan stood the log (784.48 x 118.78 um) in the strip between the north pin groups of receivers 2
and 3. A trial global route of the top on the die before RTL freeze (4,250.88 x 1,534.68 um) failed
there with 30,940 overflow, because 668 nets had about 430 tracks beside the log. The same trial with the
log at the east end of the strip, beside the keep-out (x = 3,362.40 um), left 4. On the die at RTL freeze
(partition 964.32 um wide) the gap between the two pin groups is 767.52 um, so the log no longer fits
there at all:

.. code-block:: text

   Error: top_floorplan.tcl, 141 floorplan: the log overlaps the pins of u_rx2 or u_rx3 (-8.26, -7.94 um clear)

The floorplan now puts the log at the east end, one halo (3.78 um) west of the keep-out and against the
north edge, with its pins facing south. Both positions are found from the die and the keep-out. The log
then covers the east part of receiver 3's pin group, and the band under it carries receiver 3's nets and
the log's own, about 360, westward past the log's corner. No vertical layer below TopMetal1 crosses the
log, so the Metal5 over it is out of their reach, and the band's height decides the route.

Two other changes came out of the same runs. One tie cell held the log's 128 mask pins and its delay
pin, and the repair at placement grew a buffer tree on that net in the band. Each tied pin now gets its
own tie cell. The top also routes on the full capacity of each layer. The partition's reserve (0.65 on
Metal2, 0.50 on Metal3, 0.15 above) left 3,527 overflow on the top even with the tie cells, with about
half of it in the middle of the die.

Global route after hold repair, on the die at RTL freeze:

===========================  =======  =========  ===========  ===============================================
Band under the log           Strip    Band (um)  Utilization  Global route
===========================  =======  =========  ===========  ===============================================
8 rows, one halo below edge  42 rows  36.20      53.9%        2 and 14 edges short in two placements
8 rows, against the edge     42 rows  39.98      53.9%        1 edge over
11 rows                      43 rows  43.76      52.7%        1 edge over, warning only
12 rows                      44 rows  47.54      51.5%        0 in one of five placements, 1 to 3 in the rest
13 rows                      45 rows  51.32      50.3%        0 in five placements
===========================  =======  =========  ===========  ===============================================

Utilization is the floorplan's estimate. The placed top comes to 54.6%, within the target. Every edge over
capacity lay at the log's southwest corner, for example:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:34 usage:35 congestion:1
   	bbox = (3132.0000, 1447.2000) - (3139.2000, 1454.4000) on Layer -

The band is now at least 13 rows, so the strip is set by the log rather than by the area, and the die is
4,014.72 x 1,598.94 um (2.51:1). The final global route has no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          1189287        256816           21.59%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (3139.2, 1483.2) (3168.0, 1512.0) um: 178% of what detailed routing can fill; 2.0% of the die is above 100%.

``prd_top_congestion.png`` shows the strip, west half above east half, one gcell of 7.2 um to three
pixels, coloured from blue (free) through green and yellow to red at full use, with magenta above it.
The map is drawn from the router's own global routes against each gcell's tracks less the macros, the
keep-out and the supply stripes, scaled to the router's resources by layer. It puts the peak, 109%, at
the log's southwest corner, where the router reports its tightest area, with 19 gcells above 100%. The
router itself left no edge over its capacity, so the map overstates the use there a little. OpenROAD's
own global router on an earlier placement found 83 edges over, and its map was not used. Detailed routing
finished the layout with no violation.
