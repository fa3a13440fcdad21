Callirrhoe-PRD releases
=======================

Release 1.0
-----------

Release 1.0 is commit ``86d4f49``, the four-receiver profile detector at full
size (12 correlator taps) for IHP SG13G2 at 117.5 MHz, with the sky130
reference netlist at 90 MHz. The commits after it add only the records of its
sign-off and these documents.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, common to both kits
     - ``rtl/prd_*.sv``
   * - Wrapper sets for SRAMs, clock gates and synchronizers
     - ``rtl/ihp/``, ``rtl/sky130/``
   * - Reference model and generated test cases
     - ``model/``, ``tests/cases/``
   * - Self-checking testbench
     - ``tb/``
   * - Constraints by mode, for both levels and the sky130 reference
     - ``constraints/``
   * - Synthesis, floorplan, scan, power grid, placement, clock tree,
       routing, antenna, fill and view scripts
     - ``flow/``, ``tools/``
   * - Sign-off configuration and limits
     - ``signoff/``
   * - The project's own checks
     - ``scripts/``, ``tests/bench/``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Runs, records and pictures
     - ``runs/``

``make handoff`` builds the hand-off views from the checkout into
``build/handoff/``:

* for each level the GDS, DEF, routed netlist and LEF, the Liberty and SPEF
  of the slow, typical and fast corners, and the SDC of each mode and corner
  with every budget resolved,
* the sky130 reference netlist,
* both wrapper sets with the common RTL and a file list for each kit.

Sign-off
~~~~~~~~

In a clean checkout of the release commit, with an empty HOME, ``make
signoff`` rebuilt both levels to GDS and gave SIGNOFF PASS for ``prd_rx`` (30
checks) and ``prd_top`` (31 checks). The project's own checks passed, each of
them also failing on its bad case as it must, and so did the hand-off views
and their check. ``signoff run signoff/NAME.toml --release`` then gave SIGNOFF
PASS on each level. The record of both runs is ``runs/release_1.0.rst``.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
   * - Setup slack, slow corner
     - +0.54 ns
     - +0.93 ns
   * - Hold slack, worst corner
     - +0.071 ns
     - +0.023 ns
   * - Static IR drop
     - 0.095%
     - 0.072%
   * - Power at the sustained workload, typical corner
     - 25.38 mW
     - 118.24 mW, the whole block
   * - Cells as placed
     - 19,868
     - 13,452
   * - Mutants caught
     - 96.7%
     - 96.7%

Flat timing of the whole hierarchy gave +0.55 ns of setup and +0.023 ns of
hold, and the ``clk`` tree 2.11 ns of insertion delay and 0.36 ns of skew at
the slow corner.

Hand-off check
~~~~~~~~~~~~~~

``make handoff-check`` read only the hand-off folder and the kit's views, in
a fresh timing session for each level, mode and corner, and timed both levels
in ``func`` and ``shift`` at the slow and fast corners. Every worst setup and
hold slack came within 1 ps of sign-off's, no endpoint was unconstrained, no
constraint matched nothing and every net had parasitics. The top's LEF and
Liberty held every one of its 419 ports, with an arc for every budget, and no
obstruction below TopMetal1 in the keep-out. The check failed, as it must, on
its bad case, a partition SDC without its clock.

Open items
~~~~~~~~~~

Nothing is on the pending list of either level. These points are known and
left as they are:

* Three mutants survive that no port can observe, listed with their reasons
  in ``tb/pending``. Each level catches 96.7% of its mutants.
* The top's hold slack is +0.023 ns at the fast corner, on a scan hop into the
  log's entry registers, and the same in flat timing.
* The block holds 92,924 cells as placed, against the first estimate of
  83,000. The planned size is corrected to about 93,000 in the
  specification.
* The top's strip is at 50.3% at the floorplan, below the 54% start, because
  the log and its pin band set its height.
* The top's global route ends with 11 gcell edges short of tracks and the
  partition's with 2, which detailed routing clears at both levels.
* 350 of the top's 374 antenna diodes guard nets that the stricter deck does
  not show in this routing. Which nets from a partition output exceed the
  limit follows the routing, so every such gate keeps its diode.
* Power was computed at the typical corner only, as an average over the
  whole workload run, with each partition copy at the activity of ``u_rx0``.
* Every timing figure of the sky130 reference netlist is an estimate, since
  the sky130 SRAMs have typical views only.
* The density rules were not run. The block draws no metal fill, so the
  chip's fill must cover it.
* The IR drop rests on the assumed TopMetal2 straps of the integration notes.
* The constraints set no slew limit on clock paths, so the tree's slew rests
  on sign-off's clock checks.
* The outputs ``env_data`` and ``env_valid`` of ``u_rx1`` to ``u_rx3`` drive
  nothing at the top, since only receiver 0's envelope feeds the template
  capture.
