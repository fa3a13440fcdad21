Release 1.2 sign-off
====================

Release 1.2 is commit ``0689e59``. In a clean checkout of it, with an empty HOME and neither
``PDK_ROOT`` nor ``FLOW_HOME`` set, ``make signoff`` rebuilt the partition, release 1.0's top, the
1.1 ECO, the metal-only ECO of release 1.2 and the sky130 reference, ran the sign-off command on each
level, the block's power at both corners, the project's own checks, the hand-off views and their
check. Then ``signoff run signoff/NAME.toml --release`` ran on each level on the same build, in
folders of their own. Every step passed. The routed DEF of the top (sha256 ``29100e0701396c3c``) is
identical to that of the working build that ``prd_top_metal.rst`` describes, and the partition's
(``9c4c1e349324cfb6``) to release 1.0's.

``make signoff``
----------------

The run took 3,260 s on eight threads.

.. code-block:: text

   needs: every command and module is present
   SIGNOFF PASS prd_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults
   kits-check             pass    343 s
   scan-check             pass      7 s
   flat-timing-check      pass      8 s
   clock-tree-check       pass      1 s
   antenna-strict         pass    647 s
   antenna-strict-bad     pass    407 s
   release-1.0-check      pass     72 s
   release-1.1-check      pass     88 s
   release-1.1-check-bad  pass      5 s
   metal-masks            pass      1 s
   metal-masks-bad        pass     16 s
   26 passed, 0 failed
   handoff: PASS (60 views in build/handoff)
   handoff check: PASS (8 sessions within 10 ps of sign-off, abstracts of prd_top complete)
   handoff_check_bad: fails as expected
   make signoff: pass

The comparisons with releases 1.0 and 1.1, each built from its own commit beside the checkout:

.. code-block:: text

   compare: prd_rx: build/prd_rx/final.def equals build/release_1.0/build/prd_rx/final.def (sha256 9c4c1e349324cfb6)
   compare: prd_rx: build/prd_rx/final.gds holds the geometry of build/release_1.0/build/prd_rx/final.gds
   compare: prd_top start: build/prd_top/final.def equals build/release_1.0/build/prd_top/final.def (sha256 7fd449526276f958)
   compare: prd_top start: build/prd_top_eco/final.def equals build/release_1.1/build/prd_top_eco/final.def (sha256 8e04f483fe14e620)
   compare: prd_top start: build/prd_top_eco/final.v equals build/release_1.1/build/prd_top_eco/final.v (sha256 5af28f4f09838e54)
   compare: prd_top start: build/prd_top_eco/final.gds holds the geometry of build/release_1.1/build/prd_top_eco/final.gds, 370 cells against 370, 34 layers with shapes under prd_top

The masks that the change touches, against the 1.1 GDS (layers without a change left out):

.. code-block:: text

   mask                       GDS   added        um2  removed        um2
   Metal1                   8/0       106      4.744       83      4.217
   Metal2                  10/0       174    129.808      151     57.382
   Via1                    19/0        65      2.091       43      1.296
   Via2                    29/0       138      4.893       95      3.340
   Metal3                  30/0       113    948.470       45    128.891
   Via3                    49/0        82      2.960        8      0.289
   Metal4                  50/0        41     83.378        4      8.380
   cells placed: 38346, placements that differ: 0
   masks changed: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4

The figures differ a little from the working runs of ``prd_top_metal.rst``, because the release's GDS
was compared with a 1.1 GDS built in the same checkout. The scan check shifted chain 4 with its 2,875
flops, and the cell report counts 13,700 cells at the top, 18 of them spares taken by the change and
90 spares left.

The hand-off check timed the views on their own against sign-off's figures:

.. code-block:: text

   level    mode   corner     setup  sign-off       ps      hold  sign-off       ps
   prd_rx   func   slow      0.5387    0.5377      1.0    0.2543    0.2551     -0.8
   prd_rx   func   fast      2.8870    2.8868      0.1    0.0711    0.0713     -0.2
   prd_top  func   slow      0.8693    0.8702     -0.8    0.2540    0.2532      0.8
   prd_top  func   fast      2.7795    2.7794      0.0    0.0231    0.0231      0.0
   prd_top  shift  slow      1.3384    1.3384      0.0    0.2540    0.2532      0.8
   prd_top  shift  fast      5.4000    5.4000      0.0    0.0231    0.0231      0.0

Flat timing, the flat clock tree and the block's power at both corners:

.. code-block:: text

   corner mode       setup      hold  top parasitics
   slow   func       0.548     0.206  sign-off extraction
   fast   func       2.774     0.023  sign-off extraction
   slow func: 11820 clock pins of clk (25 of macros), insertion 1.749 to 2.112 ns, skew 0.364 ns

   level    corner            vdd_v   power_mw  current_ma  counts
   block    typ_1p20V_25C      1.20     118.02       98.35  prd_top + 4 x prd_rx
   block    fast_1p32V_m40C    1.32     146.91      111.30  prd_top + 4 x prd_rx
   block       118.017    118.281     -0.22%  prd_top power_mw

Release runs
------------

.. code-block:: text

   signoff run signoff/prd_rx.toml --release
   PASS  drc          3 of 3 items passed, 233 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS prd_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/prd_top.toml --release
   PASS  frozen       11 of 11 items passed, 73 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 281 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rebuilt      36 of 36 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prd_top: 33 passed; not applicable: faults

The release runs leave out the kit's extra DRC rules on a design of over 10,000 cells. The sign-off
runs of ``make signoff`` ran them on both levels, and they passed. Nothing is on the pending list of
either level, and nothing failed or went unchecked in either run.

Two clean runs of ``make signoff`` on earlier commits failed in four places that the release commit
mends. The partition's gate simulation read the 1.0 ID through the 1.0 top RTL around it, the top's
recorded figures predated the change, flat timing counted the spare tie left with no load as a driver
without parasitics, and the four-state reset check still expected the 1.0 ID.
