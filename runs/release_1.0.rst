Release 1.0 sign-off
====================

Release 1.0 is commit ``86d4f49``. In a clean checkout of it, with an empty HOME, ``make signoff``
rebuilt both levels to GDS and ran the sign-off command on each, the project's own checks, the
hand-off views and their check. Then ``signoff run signoff/NAME.toml --release`` ran on each level
on the same build. Every step passed, and the routed DEFs are identical to those of the working
build that the records of the tie cells and the antenna deck describe.

``make signoff``
----------------

.. code-block:: text

   needs: every command and module is present
   SIGNOFF PASS prd_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prd_top: 31 passed; not applicable: frozen, rebuilt, faults
   kits-check             pass    176 s
   flat-timing-check      pass      6 s
   clock-tree-check       pass      1 s
   antenna-strict         pass    585 s
   antenna-strict-bad     pass    379 s
   20 passed, 0 failed
   handoff: PASS (60 views in build/handoff)
   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)
   handoff_check_bad: fails as expected
   make signoff: pass

The hand-off check timed the views on their own against sign-off's figures:

.. code-block:: text

   level    mode   corner     setup  sign-off       ps      hold  sign-off       ps
   prd_rx   func   slow      0.5387    0.5377      1.0    0.2543    0.2551     -0.8
   prd_rx   func   fast      2.8870    2.8868      0.1    0.0711    0.0713     -0.2
   prd_rx   shift  slow     42.0378   42.0378      0.0    0.2543    0.2551     -0.8
   prd_rx   shift  fast     44.3933   44.3931      0.1    0.0711    0.0713     -0.2
   prd_top  func   slow      0.9298    0.9298      0.0    0.2458    0.2452      0.6
   prd_top  func   fast      2.8571    2.8571      0.0    0.0233    0.0233      0.0
   prd_top  shift  slow      1.4444    1.4444      0.0    0.2458    0.2452      0.6
   prd_top  shift  fast      5.4392    5.4392      0.0    0.0233    0.0233      0.0

Release runs
------------

.. code-block:: text

   signoff run signoff/prd_rx.toml --release
   PASS  drc          3 of 3 items passed, 184 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS prd_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/prd_top.toml --release
   PASS  drc          3 of 3 items passed, 236 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS prd_top: 31 passed; not applicable: frozen, rebuilt, faults

What was not run
----------------

The release runs leave out the kit's extra DRC rules at this size. ``make signoff`` ran them on
both levels, and they passed. Neither run checked the density rules, since the block has no metal
fill of its own. Power was computed at the typical corner only.
