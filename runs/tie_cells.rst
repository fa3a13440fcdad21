Shared tie cells
================

Design repair gave every tied pin its own tie cell. In each partition that made 591 tie cells for
the SRAMs' bit masks, delay pins and unused BIST inputs, and at the top 129 for the log's masks and
delay pin, with a separation option that asked for exactly that. The counts came from the cell
report of the final databases of commit ``fa9fd50``.

The detail stage now regroups the loads of each tie kind after design repair. Loads are sorted
along rows of 60 um, west to east, which follows a macro's pin edge, and cut into groups of at most
eight pins that lie within 60 um of the group's first pin. Liberty's default fanout limit of 8 sets
the group size. One bit column of the 2P macro holds four tied-high and two tied-low pins in
17.68 um, so a group covers two columns of tied-high pins or four of tied-low ones and never leaves
the band in front of the macro. Each group keeps the tie cell nearest its centre, and the shared
nets are marked dont_touch, because later design repair would split them again. The stage log
shows the result:

.. code-block:: text

   prd_rx:  ties: sg13g2_tiehi drives 392 pins from 55 cells, 336 removed, longest load 51.5 um
   prd_rx:  ties: sg13g2_tielo drives 202 pins from 28 cells, 174 removed, longest load 52.2 um
   prd_top: ties: sg13g2_tiehi drives 130 pins from 18 cells, 112 removed, longest load 37.8 um
   prd_top: ties: sg13g2_tielo drives 3 pins from 2 cells, 0 removed, longest load 12.1 um

No later stage split a shared net (no further tie message in the repair logs).

================================  =====================  =====================
Figure                            Before (``fa9fd50``)   After (``4ee6f21``)
================================  =====================  =====================
Tie cells, partition              593                    83
Tie cells, top                    133                    20
Placed cells, partition           20,351                 19,868
Partition setup, slow corner      +0.62 ns               +0.54 ns
Partition hold, fast corner       +0.03 ns               +0.07 ns
Partition global route overflow   1 track                2 tracks, 0 after detailed route
================================  =====================  =====================

The partition's figures after the change are from its sign-off in the working build at commit
``4ee6f21``, which passed. Setup moved by 0.08 ns with a new placement and stays well met. The top
figures are in the antenna record, since the top changed again there.
