Release 1.1 sign-off
====================

Release 1.1 is commit ``2203749``. In a clean checkout of it, with an empty HOME and neither
``PDK_ROOT`` nor ``FLOW_HOME`` set, ``make signoff`` rebuilt the partition, release 1.0's top, the
ECO of the top and the sky130 reference, ran the sign-off command on each level, the block's power
at both corners, the project's own checks, the hand-off views and their check. Then ``signoff run
signoff/NAME.toml --release`` ran on each level on the same build. Every step passed. The routed
DEFs of both levels are identical to those of the working build that ``prd_top_eco.rst`` describes.

``make signoff``
----------------

The run took 3,777 s on eight threads.

.. code-block:: text

   needs: every command and module is present
   SIGNOFF PASS prd_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults
   kits-check             pass    264 s
   flat-timing-check      pass      8 s
   clock-tree-check       pass      2 s
   antenna-strict         pass    790 s
   antenna-strict-bad     pass    513 s
   release-1.0-check      pass     92 s
   release-1.0-check-bad  pass      5 s
   22 passed, 0 failed
   handoff: PASS (60 views in build/handoff)
   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)
   handoff_check_bad: fails as expected
   make signoff: pass

The comparison with release 1.0, which built 1.0 from its own commit beside the checkout:

.. code-block:: text

   compare: prd_rx: build/prd_rx/final.def equals build/release_1.0/build/prd_rx/final.def (sha256 9c4c1e349324cfb6)
   compare: prd_rx: build/prd_rx/final.v equals build/release_1.0/build/prd_rx/final.v (sha256 aa8778f0b14e6fa4)
   compare: prd_rx: build/prd_rx/final.gds holds the geometry of build/release_1.0/build/prd_rx/final.gds
   compare: prd_top start: build/prd_top/final.def equals build/release_1.0/build/prd_top/final.def (sha256 7fd449526276f958)
   compare: prd_top start: build/prd_top/final.v equals build/release_1.0/build/prd_top/final.v (sha256 4e791c4552bd374b)

The hand-off check timed the views on their own against sign-off's figures:

.. code-block:: text

   level    mode   corner     setup  sign-off       ps      hold  sign-off       ps
   prd_rx   func   slow      0.5387    0.5377      1.0    0.2543    0.2551     -0.8
   prd_rx   func   fast      2.8870    2.8868      0.1    0.0711    0.0713     -0.2
   prd_rx   shift  slow     42.0378   42.0378      0.0    0.2543    0.2551     -0.8
   prd_rx   shift  fast     44.3933   44.3931      0.1    0.0711    0.0713     -0.2
   prd_top  func   slow      0.8705    0.8713     -0.7    0.2529    0.2523      0.6
   prd_top  func   fast      2.7799    2.7799     -0.0    0.0231    0.0231      0.0
   prd_top  shift  slow      1.4158    1.4158      0.0    0.2529    0.2523      0.6
   prd_top  shift  fast      5.4299    5.4299      0.0    0.0231    0.0231      0.0

Flat timing and the block's power at both corners:

.. code-block:: text

   corner mode       setup      hold  top parasitics
   slow   func       0.548     0.206  sign-off extraction
   slow   shift      1.417     0.206  sign-off extraction
   fast   func       2.774     0.023  sign-off extraction

   level    corner            vdd_v   power_mw  current_ma  counts
   block    typ_1p20V_25C      1.20     118.01       98.35  prd_top + 4 x prd_rx
   block    fast_1p32V_m40C    1.32     146.91      111.29  prd_top + 4 x prd_rx
   block       118.015    118.279     -0.22%  prd_top power_mw

Release runs
------------

.. code-block:: text

   signoff run signoff/prd_rx.toml --release
   PASS  drc          3 of 3 items passed, 264 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS prd_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/prd_top.toml --release
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults

The release runs leave out the kit's extra DRC rules on a design of over 10,000 cells. The sign-off
runs of ``make signoff`` ran them on both levels, and they passed. Nothing is on the pending list of
either level, and nothing failed or went unchecked in either run.
