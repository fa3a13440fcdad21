Callirrhoe-PRD releases
=======================

Release 3.2
-----------

Release 3.2 is release 3.1, the 133 MHz grade of the single-port derivative,
with two faults of its RTL mended and no other change of function. The
partition's netlist and routed layout are release 3.1's byte for byte, and the
top is laid out again by the same flow on release 3.0's outline, ports, pin
shapes, supply stripes and places of the partitions and the log macro, so the
chip takes release 3.2 in place of release 3.1 as it stands (see the
integration notes). ID still reads 0x5052_4403. Release 3.1 stays available
from commit ``aff99fe``, and ``make release-3.1`` rebuilds it byte for byte.

What changed
~~~~~~~~~~~~

* A readout that starts while ``mbist_en``, registered at the pin, or its copy
  of the cycle before is high starts closed, issues no read, and offers its
  closing beat three cycles after the rise, so every rise of ``mbist_en``
  acts by the rule that the interface gives under Abort on memory test,
  whatever its width. ``make abort-check`` runs pulses of one to three cycles
  rising from S + 768 to S + 774 at four masks, 46 cases in all.
* The top takes ``TAPS`` from the package ``prd_pkg``, as the hardened
  partition does, and has no parameter of its own for it, so the top and its
  partitions always have the same taps. At the release's 12 taps both levels'
  netlists are unchanged, which the equivalence check proved. ``make
  taps-check`` runs a single tap at every index at 12 and 24 taps.
* The specification and the interface give the cycles and outcomes that a
  reader could not settle before: the state READOUT from S + 772, the abort
  rule keyed to the state in cycle c + 2 with the closing beat's cycle, a beat
  in every cycle of a free stream, what memory test leaves in the estimates
  and the log, REPS copied at ARM, CAP_OFF taken in T + 2, the code of a zero
  tap, the memory test port's idle cycles, the cycles in which the registers
  show a repetition's results, and the capture's return to IDLE.
* The ECO flows of releases 1.1 and 1.2 stay in ``eco/``, outside the build,
  and run at commit ``0689e59``.

The runs behind both mends, and the sign-off failure of a first form of the
second, are in ``runs/mends_3.2.rst``.

Sign-off
~~~~~~~~

``make signoff`` of commit ``6b8a9ec`` rebuilt both levels and the sky130
reference in a clean checkout and gave SIGNOFF PASS for ``prd_rx`` and
``prd_top``, and ``signoff run --release`` then passed on each level. The
project's own checks, now 39 steps, the hand-off views and their check
passed, each check also failing on its bad case. ``runs/`` holds the record
"Release 3.2 release run".

.. list-table:: Main figures of release 3.2 against release 3.1, typical corner for power
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
     - Release 3.1
   * - Setup slack, slow corner
     - +0.268 ns
     - +0.280 ns
     - +0.268 ns and +0.516 ns
   * - Hold slack, fast corner, both modes
     - +0.152 ns
     - +0.143 ns
     - +0.152 ns and +0.136 ns
   * - Flat timing, setup and hold
     -
     - +0.267 ns, +0.134 ns
     - +0.267 ns, +0.136 ns
   * - ``clk`` insertion and skew, flat, slow corner
     -
     - 1.843 to 2.307 ns, 0.464 ns, the flops spanning 2.040 to 2.307 ns
       and the partition macros 0.015 to 0.196 ns ahead of the first flop
     - 1.838 to 2.288 ns, 0.450 ns, the flops spanning 0.253 ns
   * - Worst clock pin slew, slow corner
     - 0.264 ns
     - 0.290 ns
     - 0.264 ns and 0.267 ns
   * - Power on the workload
     - 23.03 mW
     - 96.69 mW, the block, of which 4.56 mW are the top's own cells
     - 23.03 mW, 96.79 mW and 4.65 mW
   * - Static IR drop
     - 0.111%
     - 0.063%
     - 0.111% and 0.073%
   * - Stricter antenna deck, gates between 200 and 220
     - none
     - none
     - none and three at 208.3
   * - Cells as placed
     - 20,964
     - 13,813
     - 20,964 and 14,201

The top's worst setup path is now the register file's read, from
``u_regs.addr[6]`` to ``u_regs.rdata_cross[28]``, where release 3.1's was the
stream's output register.

Open items
~~~~~~~~~~

Nothing is on the pending list of either level but the mutant survivors,
each with its reason. These points stay open:

* At the fast corner some partition macros arrive up to 0.021 ns after the
  first flop, although they lead every flop at the slow corner, where the
  clock plan sets the lead. Hold at the fast corner passes on every macro
  input.
* The top's worst clock pin reads 0.290 ns at the slow corner, inside the
  0.3 ns limit but nearer to it than release 3.1's 0.267 ns.
* The partition's global route leaves gcell edges on Metal2 over the capacity
  that the router keeps back for detailed routing, 6 edges by 7 tracks after
  the repair, as in release 3.1. All have free tracks, and detailed routing
  leaves no violation.
* The top's repair of an antenna at a partition input driven by a top cell
  was not seen to act, since no such net arose.
* A first reset shorter than eight edges followed by a long one leaves the
  cycles between them outside the wrappers' checks, and no error marks it
  (design review, row W4).
* The bench cannot see a lost reset of the top's copy of ``mbist_en``, and
  the record buffer's contents after a fall of ``mbist_en`` in reset are not
  checked, as in release 3.0.
* The abort and tap checks run on the RTL alone, and the block was not built
  at 24 taps.
* Three of the partition's mutants and two of the top's survive, the same as
  in release 3.1, each listed in ``tb/pending`` with its reason.

Release 3.1
-----------

Release 3.1 is the 133 MHz grade of the single-port derivative: ``clk`` runs
at 7.5 ns where release 3.0 ran at 8.0 ns, and the block updates 533.3
Msample/s inside a profile. Its function, ports, registers, latencies in
cycles and ID are release 3.0's, and both levels are laid out again on
release 3.0's outline, ports, pin shapes, supply stripes and macro places, so
the chip takes it as a drop-in for release 3.0 with a faster clock (see the
integration notes). Release 3.0 stays available from commit ``4c84abf``, and
``make release-3.0`` rebuilds it byte for byte.

What changed
~~~~~~~~~~~~

* Both levels' functional SDCs and design files give ``clk`` at 7.5 ns, and
  the resets' and crossings' bound of one ``clk`` period moves to 7.5 ns in
  both modes. The port budgets are the specification's, and the partition's
  budgets, derived again from the routed top at 7.5 ns, keep release 3.0's
  values (see the interface document).
* No RTL change was needed for timing. The worst path at 7.5 ns is a Farrow
  multiply-add at +0.267 ns of flat slack, beside the record buffer's read at
  +0.287 ns (``runs/paths_3.1.rst``).
* The routed ECO stage mends slews again after its hold repair, which had put
  a buf_1 ahead of a 300 um branch.
* The partition's tree gives each slow macro clock pin a buf_8 of its own
  beside its leaf, and the top's tree strengthens its weak inner buffers and
  holds back the clock pins of ``u_rx0`` and ``u_rx3`` by a buf_16 each. The
  flops of both levels then lie in the specification's 0.3 ns window, with
  every partition macro ahead of them, and no clock pin comes within 15 ps of
  the 0.3 ns slew limit at the slow corner (``runs/closure_3.1.rst``).
* ``make clock-tree-check`` judges the flops' window and the macros' lead at
  the slow corner as well as the insertion delay and skew.
* The memory wrappers count the reset edges in code that synthesis skips,
  start their checks at the same edge in every simulator, and report an
  error at the end of a run in which their checks never started. Synthesis
  and the equivalence reference read the RTL with its assertions, and the
  netlists are byte-identical to those before (review of release 3.1 in the
  design review).
* Sign-off's ``[frozen]`` table holds ports, pins, pin order, outline and the
  places of the partitions and macros to committed cuts of release 3.0's
  routed DEFs, and ``make frozen-supply-3.0`` holds the supply pins and the
  TopMetal1 and Metal5 supply wiring to release 3.0's.
* ``make path-classes-PERIOD`` times any period and gives the clock to output
  of every macro kind. The 3.1 layout timed once at 7.0 ns is in
  ``runs/grade_7.0.rst``: the record buffer's read misses by 0.213 ns there,
  and the Farrow, peak, envelope and averager classes by up to 0.233 ns.

Sign-off
~~~~~~~~

``make signoff`` of commit ``aff99fe`` rebuilt both levels and the sky130
reference in a clean checkout and gave SIGNOFF PASS for ``prd_rx`` and
``prd_top``, and ``signoff run --release`` then passed on each level. The
project's own checks, the hand-off views and their check passed, each check
also failing on its bad case. ``runs/`` holds the record "Release 3.1 release
run", and the routed DEFs are byte-identical to those of the whole sign-off
run of commit ``ec0cd2a`` in the record "Release 3.1 layout closure".

.. list-table:: Main figures of release 3.1 against release 3.0, typical corner for power
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
     - Release 3.0
   * - Period of ``clk``
     - 7.5 ns
     - 7.5 ns
     - 8.0 ns
   * - Setup slack, slow corner
     - +0.268 ns
     - +0.516 ns
     - +0.762 ns and +1.323 ns
   * - Hold slack, fast corner, both modes
     - +0.152 ns
     - +0.136 ns
     - +0.151 ns and +0.138 ns
   * - Flat timing, setup and hold
     -
     - +0.267 ns, +0.136 ns
     - +0.761 ns, +0.137 ns
   * - ``clk`` insertion and skew, flat, slow corner
     -
     - 1.838 to 2.288 ns, 0.450 ns, the flops spanning 2.035 to 2.288 ns
       and the partition macros 0.007 to 0.196 ns ahead of the first flop
     - 1.855 to 2.240 ns, 0.384 ns, the flops spanning 0.323 ns
   * - Worst clock pin slew, slow corner
     - 0.264 ns
     - 0.267 ns
     - 0.281 ns and 0.298 ns
   * - Power on the workload
     - 23.03 mW
     - 96.79 mW, the block, of which 4.65 mW are the top's own cells
     - 21.49 mW, 90.19 mW and 4.24 mW
   * - Static IR drop
     - 0.111%
     - 0.073%
     - 0.105% and 0.058%
   * - Die area
     - 1,218,217 um\ :sup:`2`
     - 5,813,163 um\ :sup:`2`
     - the same
   * - Cells as placed
     - 20,964
     - 14,201
     - 20,987 and 13,774

Open items
~~~~~~~~~~

Nothing is on the pending list of either level but the mutant survivors,
each with its reason. These points stay open:

* At the fast corner the partition macros arrive up to 0.040 ns after the
  first flop (``u_timer.rep_count[8]`` of the top), although they lead every
  flop at the slow corner, where the clock plan sets the lead. Hold at the
  fast corner passes on every macro input.
* The partition's global route leaves gcell edges on Metal2 over the capacity
  that the router keeps back for detailed routing, 6 edges by 7 tracks after
  the repair, at the corners of the averager banks' pin edges. All have free
  tracks, and detailed routing leaves no violation.
* Three gates at the top read an antenna ratio of 208.3 in the stricter deck,
  where up to 220 may stand. Sign-off's antenna check and the router's pass.
* The top's repair of an antenna at a partition input driven by a top cell
  was not seen to act, since no such net arose.
* A first reset shorter than eight edges followed by a long one leaves the
  cycles between them outside the wrappers' checks, and no error marks it
  (design review, row W4).
* The bench cannot see a lost reset of the top's copy of ``mbist_en``, and
  the record buffer's contents after a fall of ``mbist_en`` in reset are not
  checked, as in release 3.0.
* Three of the partition's mutants and two of the top's survive, the same as
  in release 3.0, each listed in ``tb/pending`` with its reason.

Release 3.0
-----------

Release 3.0 is the single-port derivative of the 125 MHz grade, commit
``4c84abf``: the same four-receiver detector with smaller memories. Each
averager memory is two 1P 256x32 banks (even and odd bins) behind
``prd_ram_banked``, and the record buffer is two 2P 512x16 halves behind
``prd_ram_2p``, so the block holds 25 IHP macros where release 2.1 held 13.
The sky130 reference keeps its memories. The outline was set again at the RTL
freeze by the specification's rules, and the die is 3,778.56 x 1,538.46 um
(5.81 mm\ :sup:`2`) where release 2.1's was 6.42 mm\ :sup:`2`. Every latency
at a port, every register but ID and every port but ``mbist_sel`` are release
2.1's. ID reads 0x5052_4403. The outline, the pins, the supply stripes and
every view change, so release 3.0 is not a drop-in for release 2.1, and the
chip places it again (see the integration notes). Release 2.1 stays available
from commit ``21845f0``, and ``make release-2.1`` rebuilds it.

What changed
~~~~~~~~~~~~

* The memory test select grows to 5 bits and reaches 25 macros, with the
  record buffer halves on both ports and the averager banks on port A (see
  the interface document, Memory test port). The partition's select grows
  to 3 bits.
* The averager reads bin k in cycle t and writes it in t + 3 as before, so a
  cycle's read and write always use different banks. Both kits' banked
  wrappers assert it in every run.
* A reset in the middle of a memory test no longer lets an access meet a
  change of a macro's BIST enable, and with ``mbist_en`` held high through a
  reset no record buffer word is written. The design review of the new RTL
  found the first two faults (rows R1 and R2), and the bench case for them
  found the third (R4). The BIST enables now follow the cleared test enables
  through stages without a reset.
* The RTL was frozen at commit ``d554138``, and the outline derived from it.
  The reset fixes came after the freeze, with the design review as their
  reason, and keep the outline. The wrappers' checks now start once the
  wrapper's ``rst_n`` has been low at eight successive edges, in place of a
  fixed microsecond, and the netlists stay byte-identical.
* The partition's abstract gives each input's gate area for every layer, so
  the top's antenna repair judges the partition inputs as sign-off does, and
  ``reg_clk`` is driven from a ``buf_16`` beside its port. The record "Release
  3.0 layout closure" gives the causes.
* The checks changed with the design. ``make antenna-check`` runs the
  router's antenna check on both routed levels, ``make wrapper-checks``
  drives the memory wrappers at their pins, and ``make power-units`` now fails
  where a clock gate's flop count differs from the specification's table,
  each with its bad cases.

The bench
~~~~~~~~~

The bench was open for this release only for the memory test port and its
test, the ID value and new tests. Against commit ``21845f0`` these vector
files changed:

.. list-table:: Vector files changed against release 2.1
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``regs_script.hex``, ``resets_script.hex``, ``polarity_script.hex``
     - the ID word only
     - ID reads 0x5052_4403
   * - ``mbist_script.hex``
     - the memory test's steps
     - the memory test of 25 macros and selects 25 to 31, and the resets in
       the middle of a memory test
   * - ``delays_script.hex``, ``delays_beats.hex``, ``delays_stream.hex``
     - new
     - the case ``delays``: triggers 515 cycles apart with receivers whose
       integer delay alternates between odd and even, and receivers at
       D = -223 and +223

Every other vector file is byte-identical to release 2.1's. The case
``delays`` is played after the case ``axi`` in the run ``test=axi
+next=delays``, so each level keeps its number of runs (twelve at the top,
nine in the partition). Every check of the 2.1 bench stays. The bench's own
source (``tb/prd_tb.sv``) gained the memory test of all 25 macros, checks
that port A's write or read enable without ``mbist_a_men`` and port B's
enables alone neither write nor answer, a check that ``mbist_dout`` is 0 from
the 8th cycle after a rise of ``mbist_en``, and the resets in the middle of a
memory test. The case ``gaps``, whose note names delays at -223 and +223,
reaches -222 and +221 only, so the ends are tested in ``delays``.

Sign-off
~~~~~~~~

``make signoff`` of commit ``4c84abf`` rebuilt both levels and the sky130
reference in a clean checkout and gave SIGNOFF PASS for ``prd_rx`` and
``prd_top``, and ``signoff run --release`` then passed on each level. The
project's own checks, the hand-off views and their check passed, each check
also failing on its bad case. ``runs/`` holds the record "Release 3.0 release
run", and the routed DEFs are byte-identical to those of the whole sign-off
run of commit ``eebce5c`` in the record "Release 3.0 layout closure", which
laid out the same sources at the same 8 threads.

.. list-table:: Main figures of release 3.0 against release 2.1, typical corner for power
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
     - Release 2.1
   * - Setup slack, slow corner
     - +0.762 ns
     - +1.323 ns
     - +0.440 ns and +0.906 ns
   * - Hold slack, fast corner, both modes
     - +0.151 ns
     - +0.138 ns
     - +0.157 ns and +0.141 ns
   * - Flat timing, setup and hold
     -
     - +0.761 ns, +0.137 ns
     - +0.440 ns, +0.141 ns
   * - ``clk`` insertion and skew, flat, slow corner
     -
     - 1.855 to 2.240 ns, 0.384 ns, the flops spanning 1.917 to 2.240 ns
       and the macros' mean 0.170 ns ahead of the flops'
     - 1.861 to 2.432 ns, 0.571 ns
   * - Power on the workload
     - 21.49 mW
     - 90.19 mW, the block, of which 4.24 mW are the top's own cells
     - 21.76 mW, 91.58 mW and 4.53 mW
   * - Static IR drop
     - 0.105%
     - 0.058%
     - 0.072% and 0.064%
   * - Die area
     - 1,218,217 um\ :sup:`2`
     - 5,813,163 um\ :sup:`2`
     - 1,366,900 and 6,419,300 um\ :sup:`2`
   * - Cells as placed
     - 20,987
     - 13,774
     - 21,344 and 14,077

Open items
~~~~~~~~~~

Nothing is on the pending list of either level but the mutant survivors,
each with its reason. These points stay open:

* The partition's global route leaves four Metal2 gcell edges over the
  capacity that the router keeps back for detailed routing, at the west
  corners of the averager banks' pin edges. The routed layout uses at most
  11 of the 15 tracks there with no violation (record "Receiver partition:
  Metal2 edges over the adjusted capacity").
* The top's worst clock pin is 0.298 ns against the 0.3 ns limit at the slow
  corner, at four leaf buffers of the ``clk`` tree's ``clk_leaf_1`` branch.
* The flops' clock pins span 0.323 ns at the slow corner, from a correlator
  register of ``u_rx3`` to the top's ``u_port3.dly_delay[12]``, 0.023 ns over
  the 0.3 ns window that the specification plans (section Clock tree), and
  some partition macros arrive up to 0.044 ns after the earliest flop rather
  than ahead of it. The flat skew of 0.384 ns stays inside the 0.6 ns limit,
  and hold and the partition budgets pass.
* The top's repair of an antenna at a partition input driven by a top cell
  was not seen to act, since no such net arose in the signed-off layout.
* The log covers all of receiver 3's north pins on the new pitch, so its pin
  band takes 16 rows and the strip 48, 3.78 um more than the plan's 46-row
  strip would have given.
* One new mutant survives in each level's list: the averager's registered
  test read enable and the reset value of its write pipeline, whose only
  reader is a clock gate's enable (``tb/pending``).
* The bench cannot see a lost reset of the top's copy of ``mbist_en``, which
  would leave the BIST enables high through a reset. Only a check at the
  macro pins would show it.
* The record buffer's contents after a fall of ``mbist_en`` in reset are not
  checked, because the interface leaves them undefined.
* The wrappers' checks stay off in a run whose ``rst_n`` is never low at
  eight successive edges, and nothing reports that.

Release 2.1
-----------

Release 2.1 is the power recovery of the 125 MHz grade, commit ``21845f0``.
It draws 91.58 mW at the typical corner on the testbench's workload, where
release 2.0 drew 123.79 mW, with the same function, registers and ports, and
with release 2.0's outline, pin shapes, pin order and keep-out (which are
release 1.2's). The chip takes the block in place of release 2.0 and changes
nothing but the views. Every mask changes, because both levels were laid out
again. The ID register still reads 0x5052_4402, since the function did not
change.

What changed
~~~~~~~~~~~~

The RTL gates the clocks of register groups that hold their value, and each
gate is a ``prd_icg`` with ``scan_en`` on its test enable. The partition gates
the Farrow resampler outside profile reads, the averager's bin pipeline, read
data and test copies, the record buffer's read side and test copies, the
boundary copies of the memory test port and the return bus. The top gates
each entry of the readout buffer, the readout counters, skid and output
registers outside a readout, the memory test port and its return register,
each partition port's data and test copies, the delay correction, the
template capture, the timer's run settings, the log's inputs and the register
port's crossing words. The Callirrhoe-PRD specification lists every gate with
its enable and its share of the workload (section Clock gates), and the
record "Power by unit and class" gives the power of each unit before and
after. Two enables of the memories changed:

* The averager does not read its memories in a run's first repetition, whose
  data is never added.
* A readout read that the memory test sequence holds off returns no word on
  the partition's return bus. In release 2.0 that bus, and so ``mbist_dout``,
  carried the averager's last word there for two cycles (row 48 of the design
  review).

The correlator and the envelope stage still take every sample, because an
edge window can open four cycles after a trigger and needs the 12 samples
before it. No bench, vector, register or port changed.

The partition's SDCs budget the minimum arrival of the samples and of
``scan_in`` at -0.15 ns, and the shift mode's scan ports at 21.0 ns in and
22.0 ns out, where every port had 4.0 ns. The new budget check found the old
values kinder than the routed top allows (row 50 of the design review). Both
sign-off configurations set power goals: the partition at most 25.0 mW, the
block at most 111.0 mW and the top's own cells (``power_mw`` less
``macro_power_mw``) at most 11.0 mW.

The top's tree builder resized the gated trees when it grew the leaves and
gave every gate a ``buf_16``, where ``buf_4`` was asked for. The gated trees
are now held as built during the leaves' call, so each gate drives a
``buf_4``, and the leaves are built one load under the kit's fanout of 8,
since the builder once gave a leaf nine branches beside its partition's pin.
Both levels' tree stages report each gated branch's sinks, arrivals, skew
and slew. The record "Release 2.1 layout closure" gives each run.

The checks changed with the design:

* ``make budget-check`` compares the partition's budgets with what the routed
  top gives and needs at every pin of every copy, in both modes, late at the
  slow corner and early at the fast corner. Its bad case is the first 2.0
  draft's 3.5 ns output budget.
* ``make power-units`` splits each level's sign-off power by unit and class
  and fails where a clock gate is enabled more than 2 points above the
  specification's share. Its bad cases are a gate enabled in every cycle, a
  missing file and an unparsed line.
* ``make release-2.0`` rebuilds release 2.0 from commit ``ba9f9e2`` and shows
  both routed DEFs byte-identical to its own, with a bad case, outside
  ``make signoff`` and CI. ``make release-1.2`` shares its rules and keeps
  working.

Sign-off
~~~~~~~~

``make signoff`` of commit ``21845f0`` rebuilt both levels from ``rtl/`` and the
sky130 reference in a clean checkout, and gave SIGNOFF PASS for ``prd_rx`` (32
checks) and ``prd_top`` (33 checks, the frozen, rebuilt, levels and goal checks
among them). Its routed DEFs are byte-identical to the last layouts of the
record "Release 2.1 layout closure". The frozen check of each level found 0
changes of ports, pins, pin order and outline. The project's own checks passed
31 of 31, each of them also failing on its bad case, and so did the hand-off
views and their check. ``signoff run --release`` then passed on each level.
``runs/`` holds the record "Release 2.1 release run".

.. list-table:: Main figures of release 2.1 against release 2.0, typical corner for power
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
     - Release 2.0
   * - Setup slack, slow corner
     - +0.44 ns
     - +0.91 ns
     - +0.45 ns and +0.99 ns
   * - Hold slack, fast corner, both modes
     - +0.157 ns
     - +0.141 ns
     - +0.152 ns and +0.140 ns
   * - Power on the workload
     - 21.76 mW
     - 91.58 mW, the block, of which 4.53 mW are the top's own cells
     - 26.75 mW, 123.79 mW and 16.79 mW
   * - Power of the block at the fast corner (``make power-corners``)
     -
     - 114.2 mW
     - 154.1 mW
   * - Static IR drop
     - 0.072%
     - 0.064%
     - 0.080% and 0.069%
   * - Cells as placed
     - 21,344, of which 36 spare cells and ties
     - 14,077, of which 119 spare cells and ties
     - 21,330 and 14,715
   * - Mutants caught, all and control logic
     - 100% and 90%
     - 90% and 90%
     - 96.7% at both levels

Flat timing of the whole hierarchy gave +0.440 ns of setup, in the Farrow
resampler's last stage, and +0.141 ns of hold, and the ``clk`` tree an
insertion delay of 1.861 to 2.432 ns and 0.571 ns of skew at the slow corner.

Open items
~~~~~~~~~~

Nothing is on the pending list of either level. The locked limits hold the
specification's 117.5 MHz and 470 Msample/s, the floor that every grade
meets, and a grade states its own period and rate as its configuration's
goals, so the limits' ``period_ns`` of 8.51 is not an open point. These points
stay open:

* The flat ``clk`` skew is 0.571 ns against 0.6 ns. The latest clock pins are
  the log's read data registers behind their gate at the east end of the
  strip (2.553 ns late at the slow corner), and the earliest the partitions'
  SRAMs, which lead their flops on purpose.
* The reset and crossing bounds stay at 8.0 ns, one ``clk`` cycle with no
  margin. The reset paths keep +1.161 ns against it in flat timing of the
  shift mode.
* The least setup margin of the block is +0.440 ns, in the Farrow resampler's
  last stage. At 7.5 ns that stage fails by 0.060 ns and the SRAM outputs
  keep +0.006 ns.
* The partition's 2.1 netlist takes 52.14% of the frozen outline, which was
  sized for 51.97%, and the utilization check fails above 53%.
* The locked bench does not drive the memory test port's ``mbist_a_wen`` or
  ``mbist_a_ren`` without ``mbist_a_men``, nor ``mbist_b_men`` without
  ``mbist_b_ren``, so a copy of ``mbist_a_men`` or ``mbist_b_ren`` stuck at 1
  survives as a mutant although a port can see it (``tb/pending``). Nor does
  it check ``mbist_dout`` after a readout read that the memory test sequence
  holds off (row 48 of the design review).
* The top's own power in ``make power-corners`` comes out 1.92% below
  sign-off's at the typical corner, against that check's tolerance of 2%,
  since the top's own cells now draw only 4.5 mW.
* The sky130 reference misses 11.11 ns by 1.13 ns in synthesis's estimate,
  on a path from ``reg_rst_n`` (release 2.0: 1.02 ns).

These points of releases 1.2 and 2.0 and of the bench carry over:

* The spare cells' output constants were not simulated (row 46 of the design
  review).
* The model's bound on a capture's end is checked against the cycle in which
  an ARM's request is taken, not against the ARM's cycle W.
* The bench runs at several periods on the RTL only. The netlists run at
  8.0 ns, in ``make kits-check`` and sign-off's gate simulation.
* The bench finds W three cycles after the cycle in which a request is taken,
  at every period. That offset is the RTL's, measured again in each run, and
  the specification does not promise it.
* After a capture that memory test stops while its taps are loaded, the bench
  reads the top's copy of the taps (TMPL_RD) only.

Release 2.1 closes three points of release 2.0. The budget check compares the
top's needs at the partition pins with the partition's budgets (row 43 of the
design review), every gated tree of the top starts with a ``buf_4``, and the
locked limits are the floor of every grade, as stated above.

Release 2.0
-----------

Release 2.0 is the 125 MHz speed grade, commit ``ba9f9e2``. ``clk`` runs at
8.0 ns, so the averagers update 500 Msample/s inside a profile (4 x 125) and
sustain 497.1 Msample/s over back-to-back repetitions. The function, the
registers and the ports are release 1.2's, and so are the outline of
4,014.72 x 1,598.94 um, the pin shapes, the pin order and the keep-out. The
chip takes the block in place of release 1.2 and changes only its clock.
Every mask changes, because both levels were laid out again.

What changed
~~~~~~~~~~~~

No RTL, bench or vector changed. Both levels are laid out from ``rtl/``,
which holds release 1.2's sources, where releases 1.0 to 1.2 were the 1.0
layout with two ECOs. The ECO flows (``flow/eco.mk``, ``flow/metal.mk``, their
scripts and the patches in ``eco/``) left the head, and commit ``0689e59``
holds them. ``make release-1.2`` rebuilds release 1.2 from that commit and
shows both routed DEFs byte-identical to the release's.

The constraints changed as follows:

* ``clk`` is 8.0 ns in the functional SDC of both levels and in both design
  files. The uncertainty (0.26 ns setup, 0.05 ns hold), the 5% derates,
  ``reg_clk`` at 40 ns and the shift mode at 50 ns are unchanged.
* Every SDC of both levels, in both modes, sets ``set_max_transition``
  0.8 ns on the design and 0.3 ns on clock paths, and both sign-off
  configurations set ``max_slew_ns`` = 0.8. The sky130 reference keeps
  release 1.2's SDC and netlist, because its synthesis with those limits gave
  another netlist, and the reference is judged by simulation and
  equivalence, not by timing.
* The partition's functional SDC holds ``scan_en`` and ``test_mode`` at 0 by
  case analysis, as the top's does. Release 1.0's worst partition path ran
  from ``test_mode`` through the reset bypass to ``ret_data[15]``, where a
  ``nand2_1`` drove 160 fF at 1.49 ns. The functional mode no longer times
  that path, and the flow repairs it with the case analysis lifted (see the
  layout changes below).
* The partition keeps 3.5 ns on ``rx_*`` and 4.0 ns on its other inputs and
  its outputs. Its scan ports, which the functional mode times with
  ``scan_en`` at 0, get the top's 4.2 ns plus the top's buffers and wires,
  4.7 ns in and 6.0 ns out. An output budget of 3.5 ns was tried first and
  withdrawn, because it let an output arrive later than the top accepts it
  (row 43 of the design review). The Callirrhoe-PRD interface gives the
  derivation.
* The reset and crossing bounds stay at 8.0 ns, which is now one ``clk`` cycle
  with no margin (see Open items).
* Both sign-off configurations set goals of ``period_ns`` at most 8.0,
  ``bench_update_rate_msps`` at least 500 and fast-corner hold of at least
  0.05 ns in both modes.

The partition keeps its outline of 373 rows. Synthesis at 8.0 ns gives
253,642 um\ :sup:`2` of cells, where release 1.0 had 251,857, and at 52% that
would have taken one row more (1,421.28 um) and broken the top's die. The
utilization check therefore judges the outline against the 703,807 um\ :sup:`2`
that sized it at RTL freeze (51.97%), and it fails where a later netlist fills
the outline more than one point above the 52% target. The 2.0 netlist takes
52.10%.

The layout flow changed where a report asked for it:

.. list-table:: Layout changes of release 2.0
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Report that asked for it
   * - Both levels place every signal port from the cut of release 1.2
       (``flow/frozen_pins.tcl``).
     - On the first 2.0 top, sign-off's frozen check found 409 pin changes and
       395 pin-order changes, because the pin placer orders the west and north
       groups by the netlist, and 236 of the partition's 248 pins had moved.
   * - The partition's setup repair also runs with ``scan_en`` and
       ``test_mode`` free.
     - In the ``shift`` mode the top bounds ``rst_n`` to every register at
       8.0 ns, and the reset bypass inside ``u_rx3`` missed that bound by
       1.67 ns in flat timing (row 42 of the design review). Neither level's
       sign-off saw the path.
   * - ``repair_tie_fanout`` runs before global placement at both levels.
     - Timing-driven placement buffered the tie net behind every reset-less
       flop's RESET_B into a tree with transitions up to 2.0 ns, 171 pins
       over 0.8 ns at the slow corner.
   * - Every stage sets the via resistance of the technology LEF
       (``flow/via_rc.tcl``).
     - The platform's RC script sets 2 ohm a via cut where the LEF gives
       20 ohm, as sign-off extracts. A 1.7 mm net behind a ``buf_8`` had
       1,010 ohm in the flow and 3,224 ohm in sign-off, with 0.50 ns against
       1.22 ns of transition.
   * - Design-rule repair keeps 30% of the slew limit and 25% of the
       capacitance limit in hand, and a repair on the global routes follows
       global routing.
     - Sign-off extracts about 12% more capacitance at the slow corner than
       the flow, and the flow's estimates before routing come lower still on
       long nets.
   * - Every ``repair_design`` lifts the case analysis of ``scan_en`` and
       ``test_mode`` while it runs, and the partition buffers both ports.
     - With the case analysis in place the repair saw no transition on their
       trees, and sign-off read 1.04 ns on the partition's scan enable pins
       and 1.19 ns on the top's reset bypass mux selects.
   * - The hold stage pads the scan paths against the shift mode's
       constraints too, repairs SRAM input hold against 0.20 ns of clock
       uncertainty (was 0.15 ns), and the partition keeps 0.12 ns of hold
       margin (was 0.08 ns).
     - The first 2.0 top had +0.0445 ns of fast hold in the shift mode, on
       ``u_log.entry_load`` to ``u_log.entry[31]``.
   * - A routed ECO stage (``flow/route_eco.tcl``) repairs slews and loads
       with 20% margin and pads hold on the routed database, with the route
       stage's own extraction, and routes the changed nets again.
     - Sign-off read the partition's fast hold at +0.028 ns (record buffer
       ``A_DIN[26]``) and two slews at 0.82 ns. In the final run it added
       472 cells in the partition and 455 in the top.
   * - Antennas that the router's layer changes cannot mend get diodes after
       detailed routing, and a second detailed route follows.
     - ``mbist_din[14]`` stayed over the limit after the router's repair.
   * - The top's clock trees are built to 0.22 ns of transition
       (``cts_max_slew``), below the constraints' 0.3 ns.
     - The clock slew check read 0.324 ns at the slow corner on a 1.66 mm
       branch behind the log's entry gate (``u_log.u_entry_icg``), because
       sign-off reads 12% more capacitance there than the flow's extraction.
       Release 1.2's layout reads 0.302 ns behind ``u_regs.u_file_icg``. The
       gated trees are also asked for a ``buf_4`` at the root
       (``gate_root_buffer``), which the tree builder does not keep: each gate
       drives a ``buf_16``.
   * - Spare groups at both levels (``flow/spares.tcl``).
     - Release 1.2's fix took 7 of the 9 spares in the register file's
       group, and the partition had none.

Two more attempts were tried and removed. A maximum wire length of 600 um
left setup at -1.8 ns after the clock tree, with chains of ``buf_1`` and
``buf_2`` on long nets. A setup repair in the shift mode, run in the hold
stage, broke functional setup (-0.54 ns, on chains of ``buf_1`` on the AXI
FIFO's write enable).

The top has nine spare groups of 119 cells (90 spares and 29 ties). The
register file's group holds two sets of nine. The partition has three groups
of 36 cells (27 spares and 9 ties), 144 over the four copies. The
Callirrhoe-PRD integration notes give their places and contents.

The checks changed with the flows:

* ``make clock-slew-check`` reads the slew at every pin of every clock network
  of each level's final layout, in both modes at the slow, typical and fast
  corners on sign-off's parasitics, against the SDC's clock-path limit. Its bad
  case is one ``buf_1`` driving 0.4 pF of clock wire (2.512 ns). Release 1.2's
  layout would have failed it at the top's slow corner (0.302 ns behind
  ``u_regs.u_file_icg``).
* ``make path-classes`` and ``make path-classes-7.5`` report the worst paths by
  class over the flat design, setup at the slow and hold at the fast corner,
  the second with only the ``clk`` period changed to 7.5 ns. They fail only
  where the report cannot be made.
* ``release-1.0-check``, ``release-1.1-check``, ``metal-masks`` and
  ``sources-check`` judged the ECOs of releases 1.x and were removed with
  their bad cases. The bad case of ``make periods-check`` now takes release
  1.2's bench from commit ``f75e9c2``, where it stands unchanged beside the
  folded sources.
* ``make release-1.2`` and ``make frozen-start``, with their bad cases, are run
  by hand and are not part of ``make signoff`` or CI.

How it was made
~~~~~~~~~~~~~~~

The records in ``runs/`` are "Release 2.0 layout closure" (each layout run,
its failing reports and the change that followed), "Release 2.0 worst paths"
(the worst path of each class before and after), "Bound of the next grade"
(the same classes at 7.5 ns) and "Release 2.0 release run".

In flat timing at 8.0 ns, release 1.2's layout had +0.038 ns of setup (in the
Farrow resampler) and +0.023 ns of hold (on a scan hop into the log).
Release 2.0's final layout has +0.450 ns (in the Farrow resampler) and
+0.140 ns (in the register file).

Sign-off
~~~~~~~~

``make signoff`` of commit ``ba9f9e2`` rebuilt both levels from ``rtl/`` and the
sky130 reference, and gave SIGNOFF PASS for ``prd_rx`` (32 checks) and
``prd_top`` (33 checks, the frozen, rebuilt, levels and goal checks among
them). The frozen check of each level found 0 changes of ports, pins, pin
order and outline against release 1.2's routed layout. The project's own
checks passed 27 of 27, each of them also failing on its bad case, and so
did the hand-off views and their check. ``signoff run --release`` then passed
on each level. ``runs/`` holds the record "Release 2.0 release run".

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
   * - Setup slack, slow corner
     - +0.45 ns
     - +0.99 ns
   * - Hold slack, worst corner (fast)
     - +0.152 ns
     - +0.140 ns
   * - Static IR drop
     - 0.080%
     - 0.069%
   * - Power at the sustained workload, typical corner
     - 26.75 mW
     - 123.79 mW, the whole block
   * - Power of the block at the fast corner (``make power-corners``)
     -
     - 154.1 mW
   * - Cells as placed
     - 21,330, of which 36 spare cells and ties
     - 14,715, of which 119 spare cells and ties
   * - Mutants caught
     - 96.7%
     - 96.7%

Flat timing of the whole hierarchy gave +0.450 ns of setup and +0.140 ns of
hold, and the ``clk`` tree 2.313 ns of insertion delay and 0.432 ns of skew at
the slow corner. The worst clock slew is 0.245 ns, at the top's slow corner.

Open items
~~~~~~~~~~

Nothing is on the pending list of either level. These points stay open:

* The locked limits still state 117.5 MHz (``period_ns`` 8.51) and
  470 Msample/s. The goals of both configurations tighten them to 8.0 ns and
  500 Msample/s, so the release is judged at 125 MHz, but the limits
  themselves are release 1.x's until they are locked again.
* The reset and crossing bounds stay at 8.0 ns, one ``clk`` cycle with no
  margin, where at 8.51 ns they kept 0.51 ns. A bound of 7.5 ns was tried.
  The reset bypass of the shift mode, which the flow's functional constraints
  do not time, reached 7.247 ns against it, -0.003 ns in the flow's shift
  report, so the bound stayed where release 1.2 had it. That layout predates
  the partition's setup repair with ``test_mode`` free, and in the final
  layout the reset paths keep +1.276 ns against the 8.0 ns bound in flat
  timing of the shift mode.
* The least setup margin of the block is +0.450 ns, in the Farrow
  resampler's last stage (``u_farrow.g_part[1].v0`` to ``result``), and that
  of the top +0.991 ns, on the register file's read path (``u_regs.addr`` to
  ``u_regs.rdata_cross``), both in flat timing. At 7.5 ns the Farrow stage
  fails by 0.050 ns and the SRAM outputs keep +0.028 ns (the record "Bound of
  the next grade").
* No check compares what the top needs at the partition pins with the
  partition's port budgets. The budgets were derived by hand from timing
  sessions over the routed tops (row 43 of the design review).
* The partition's 2.0 netlist takes 52.10% of the frozen outline, which was
  sized for 51.97%, and the utilization check fails above 53%. The outline
  has no row to spare for a larger netlist.
* The ID register still reads 0x5052_4402, since no RTL changed, so firmware
  cannot tell release 2.0 from release 1.2 by a read.

These points of release 1.2 and of its bench carry over:

* The model's bound on a capture's end is checked against the cycle in which
  an ARM's request is taken, not against the ARM's cycle W.
* The bench runs at several periods on the RTL only. The netlists run at
  8.0 ns, in ``make kits-check`` and sign-off's gate simulation.
* The bench finds W three cycles after the cycle in which a request is taken,
  at every period. That offset is the RTL's, measured again in each run, and
  the specification does not promise it.
* After a capture that memory test stops while its taps are loaded, the bench
  reads the top's copy of the taps (TMPL_RD) only.
* The register file's spare group has room again, with two full sets of nine
  cells. A spare flop still has its clock tied low and stands off the chains,
  so a fix that uses it must give it a clock leaf and a scan position.

Release 2.0 closes two points of release 1.2. The top's fast hold on the 1.0
scan hop into the log (+0.0231 ns) is gone with the new layout, and hold is
now above 0.05 ns at both levels. ``flow/metal_patch.txt``, which held only
for the routed 1.1 top, left the head with the ECO flows. Since the layout is
now built from ``rtl/``, a checkout needs its history only for ``make
release-1.2`` (and so for ``make frozen-start`` without given paths) and for
the bad case of ``make periods-check``.

Sources and bench after release 1.2
-----------------------------------

Commit ``d062bf3`` and the documents after it keep release 1.2's layout and
bring the sources and the bench up to it, so that the bench and its vectors can
be fixed before the layout work of a 125 MHz speed grade starts. No register,
port, pin or mask changes, and firmware sees release 1.2.

What changed
~~~~~~~~~~~~

``rtl/``, ``model/`` and ``tb/`` hold release 1.2's sources, with
``eco/readout_mask.patch`` and ``eco/trigger_polarity.patch`` folded in, and
both design files name them directly. The two patches stay in ``eco/`` as the
records of the ECOs, and the build still applies them: the partition and the
1.0 top are laid out from release 1.0's frozen RTL, which the Makefile takes
from ``rtl/`` of commit ``7d07b10`` in the history, release 1.1's ECO patches
a copy of it, and release 1.2's netlist is synthesized from ``rtl/``. Every
netlist was byte-identical to the one built before the fold, and the routed
DEFs are release 1.2's. ``make sources-check`` shows that release 1.0's RTL
with both patches is ``rtl/``, and fails on release 1.1's copy. A checkout
therefore needs its history, and CI fetches it where its clone is shallow.

The bench changed because two sweeps left their position to the ratio of the
clocks. The ARM sweep landed all 36 trials during the capture at 8.0 ns, and
the TRIG_POL sweep found no fixed cycle W at 7.7 ns, where a ``reg_clk`` edge
can fall in the same time step as a ``clk`` edge. The host now plans each
request at a ``reg_clk`` edge that it chooses, and places the trig edges,
the ``mbist_en`` changes and, in the ARM sweep, the whole trial from the
cycle in which that request is taken. The reset sweeps take their spans from
measured transfers. Every sweep fails where it did not cross what it sweeps,
the ARM sweep also where an ARM taken after the model's bound on the capture's
end was ignored, and the host fails where it reaches a wait late. Reset edges
keep off the other clock's edges. ``+reg_phase_ns`` offsets ``reg_clk``.
Every check of the 1.2 bench stays. Only ``profile_script.hex`` changed among
the vectors, for the new ARM sweep, and every other vector file is reproduced
byte for byte. ``runs/bench_periods.rst`` records the change, and rows 37 to 41
of the design review its check-by-check review.

``make periods-check`` runs the twelve runs at 7.5, 8.0 and 8.51 ns, with
``reg_clk`` offset by 3.3 and by 7.3 ns, on both kits' RTL, and compares the
kits' records at each setting. It runs in CI, and its bad case is release
1.2's bench at 8.0 ns. The RTL did not change, and no run at any period or
offset showed a fault of it.

Sign-off
~~~~~~~~

In a clean checkout of ``d062bf3``, with an empty HOME and with ``PDK_ROOT``
and ``FLOW_HOME`` unset, ``make signoff`` rebuilt the partition, release 1.0's
top, the 1.1 ECO, the metal-only ECO and the sky130 reference, and gave
SIGNOFF PASS for ``prd_rx`` (30 checks) and ``prd_top`` (33 checks, the frozen,
rebuilt and goal checks among them). The routed DEFs are byte-identical to
release 1.2's (partition ``9c4c1e34...``, top ``29100e07...``), and every
layout figure equals release 1.2's: setup +0.54 ns and +0.87 ns, hold
+0.071 ns and +0.023 ns, static IR drop 0.095% and 0.073%, and 118.28 mW for
the block at the typical corner. Mutants caught are 96.7% at both levels, with
the three survivors of ``tb/pending`` and no other, and coverage passes.
The project's own checks passed 30 of 30, among them ``make periods-check``
and ``make sources-check`` with their bad cases, and so did the hand-off views
and their check. The run took 3,137 s on eight threads, and ``signoff run
signoff/NAME.toml --release`` then passed on each level. The block's power at
the fast corner is 146.9 mW, as before (``make power-corners``).

Open items
~~~~~~~~~~

Nothing is on the pending list of either level. The points of release 1.2
below stand, with the one on the cycle W of a write measured again at every
period, and these:

* The model's bound on a capture's end is checked against the cycle in which
  an ARM's request is taken, not against the ARM's cycle W, so a capture that
  ends one cycle later than the RTL's does still passes the ARM sweep.
* The bench runs at several periods on the RTL only. The netlists run at
  8.51 ns, in ``make kits-check`` and sign-off's gate simulation.
* A checkout without its history cannot build the layout, since release 1.0's
  RTL is read from commit ``7d07b10``.

Release 1.2
-----------

Release 1.2 is commit ``0689e59``. It adds the register TRIG_POL at 0x41, which makes the falling edge
of ``trig`` the trigger event for runs, captures and the count of ignored
triggers, and carries the revision in the low byte of ID, which reads
0x5052_4402. Firmware tells 1.2 from the earlier releases by one read of ID,
and 1.1 from 1.0 by RO_MASK after reset. The release also ignores an ARM, a
CAPTURE or a trigger event when ``mbist_en`` rises in its own cycle, as the
specification always said: until 1.2 such an event was taken and then lost,
and such an ARM cleared the run's flags before the rise stopped it (rows 31
and 32 of the design review). The Callirrhoe-PRD interface and specification
give the new register, the cycle W from which a write applies and every case
where it meets other requests. The commits after the release add the records
of its sign-off and these documents, none of which changes a layout.

What changed
~~~~~~~~~~~~

The change is the second patch ``eco/trigger_polarity.patch``, which the build
applies after ``eco/readout_mask.patch`` to a copy of the frozen sources. It
touches ``prd_regs``, ``prd_timer`` and ``prd_top`` above the wrappers, so
both kits take it, and adds the bench run ``test=polarity``. That run holds
falling-edge runs and captures to the rising-edge runs on the inverted
waveform, writes TRIG_POL with ``trig`` held in every run state, sweeps an edge
across a write, raises ``mbist_en`` in each cycle of a capture and around the
abort's boundary cycles, and raises and lowers it in each cycle around an ARM
and a CAPTURE. The patched generator reproduces every 1.1 vector except three
ID reads, which now want 0x5052_4402: lines 15 and 144 of
``regs_script.hex`` and line 80 of ``resets_script.hex``.

The partition was not touched. The top was changed in the metal layers alone
on the routed 1.1 top, which the Makefile rebuilds from the 1.0 scripts and
the 1.1 ECO:

#. the twice-patched RTL is synthesized with the settings of 1.0, as the
   reference of the proof and of sign-off's equivalence check,
#. ``scripts/eco_spares.py`` maps the gate patch of ``flow/metal_patch.txt``
   onto the spare cells, choosing each spare by its wire length to the nets
   that it joins, finds the decode terms in the routed netlist by
   simulation, and proves the patched netlist equal to the resynthesized one
   at every register input, macro input and output,
#. ``flow/metal_patch.tcl`` joins 17 spares to their nets, and the 44 nets
   whose pins changed are routed in a session of their own on Metal1 to
   Metal4, with every other wire held as special wiring, and in a second
   round with the two held nets that lay over a spare's pin,
#. ``scripts/splice_nets.py`` takes those nets' wires into the patched layout,
   and the final database, GDS and views follow as before.

The masks that change are those of Metal1 to Metal4 and Via1 to Via3. Every
base layer, every cell's place and fill, and Via4, Metal5, TopVia1 and
TopMetal1 are as in 1.1 (``make metal-masks``). TRIG_POL is a spare scan flop
on a leaf of the register file's gated clock, spliced into scan chain 4, which
grows to 2,875 flops. ``runs/prd_top_metal.rst`` records the mapping and its
runs.

Sign-off
~~~~~~~~

In a clean checkout of the release commit, with an empty HOME and with
``PDK_ROOT`` and ``FLOW_HOME`` unset, ``make signoff`` rebuilt the partition,
release 1.0's top, the 1.1 ECO, the metal-only ECO and the sky130 reference,
and gave SIGNOFF PASS for ``prd_rx`` (30 checks) and ``prd_top`` (33 checks,
the frozen, rebuilt and goal checks among them). The project's own checks
passed, each of them also failing on its bad case, among them
``release-1.0-check``, ``release-1.1-check`` and ``metal-masks``, and so did
the hand-off views and their check. ``signoff run signoff/NAME.toml
--release`` then gave SIGNOFF PASS on each level. The record of both runs is
``runs/release_1.2.rst``.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
   * - Setup slack, slow corner
     - +0.54 ns
     - +0.87 ns
   * - Hold slack, worst corner
     - +0.071 ns
     - +0.023 ns
   * - Static IR drop
     - 0.095%
     - 0.073%
   * - Power at the sustained workload, typical corner
     - 25.38 mW
     - 118.28 mW, the whole block
   * - Power of the block at the fast corner (``make power-corners``)
     -
     - 146.9 mW
   * - Cells as placed
     - 19,868
     - 13,700, of which 90 spares left
   * - Cells added, removed, resized and moved against 1.1
     -
     - 0, 0, 0, 0, with 46 nets rerouted
   * - Mutants caught
     - 96.7%
     - 96.7%

Flat timing of the whole hierarchy gave +0.55 ns of setup and +0.023 ns of
hold, and the ``clk`` tree 2.11 ns of insertion delay and 0.36 ns of skew at
the slow corner, as for 1.1.

Open items
~~~~~~~~~~

Nothing is on the pending list of either level. The points listed for
releases 1.0 and 1.1 below stand, but for three that release 1.2 closes (the
bench now tests the abort's boundary cycles and a rise of ``mbist_en`` in each
cycle of a capture, and a spare flop has been given a clock leaf and a scan
position), with these of release 1.2:

* The top's hold slack at the fast corner is +0.0231 ns, on the 1.0 scan hop
  into the log, as at 1.1.
* The bench finds the cycle W of a write from the ports, by an edge swept
  across a TRIG_POL write, and then places commands and edges at that offset
  from the cycle in which the request is taken. At every ``clk`` period from
  7.5 to 8.51 ns and both ``reg_clk`` offsets it found W three cycles after
  that cycle (``runs/bench_periods.rst``). The specification bounds W only by
  the rise of ``cfg_ack``, so the offset is the RTL's, measured again in each
  run, and not promised.
* After a capture that memory test stops while its taps are loaded, the bench
  reads the top's copy of the taps (TMPL_RD) only. That the four partitions'
  copies agree with it is not tested.
* ``flow/metal_patch.txt`` names instances and pins of the routed 1.1 top
  (such as ``_07625_`` and ``eco_gate_80``), so it holds for that database
  alone. ``make release-1.1-check`` shows that the start is that database,
  and the proof of ``scripts/eco_spares.py`` fails on any other.
* 90 spares remain, but the register file's group keeps only one inverter and
  its buffer, so a further fix there must reach the timer's group, about
  210 um away, or the delay correction's, about 690 um away.

Release 1.1
-----------

Release 1.1 is commit ``2203749``. It adds the readout mask RO_MASK, so that
firmware that runs fewer than four receivers reads only the profiles it needs.
A run streams 512 beats for each receiver whose bit was set at its ARM, and a
run armed with a mask of 0 ends without a readout. The Callirrhoe-PRD
interface gives the register and every case where it meets other requests. The
commits after the release add the records of its sign-off and these documents,
a rule that draws the routed top, and the removal of an unused list from the
ECO's patch step, none of which changes a layout.

What changed
~~~~~~~~~~~~

The frozen 1.0 RTL, model and bench stay as committed, and the change is the
patch ``eco/readout_mask.patch``, which the build applies to a copy of them.
It touches ``prd_regs``, ``prd_timer``, ``prd_axis`` and ``prd_top`` above the
wrappers, so both kits take it, and it adds the bench runs ``test=mask`` and
``test=mask_resets``. Every vector of the nine 1.0 runs comes out of the
patched generator unchanged, and the eleven runs take under 20 s together.
The review of the change found no fault of the RTL and three of the
specification, entered as rows 28 to 30 of the design review.

The partition was not touched: its routed DEF and netlist equal those of
release 1.0 and its GDS holds the same geometry (``make release-1.0-check``,
which builds 1.0 from its own commit). The top was changed by a scripted ECO
on its routed 1.0 database, which the Makefile rebuilds from the 1.0 scripts:

#. the changed RTL is synthesized with the settings of 1.0,
#. ``scripts/eco_patch.py`` finds the register inputs whose function changed,
   by simulation and SMT proofs, and copies their cones into the database,
   reusing every net proved to exist there,
#. the dead gates are swept, the new registers become scan flops spliced into
   chain 4, and nine groups of spare cells are laid down,
#. the new cells are placed with every old cell locked, the new logic is
   repaired, and the changed nets are routed incrementally around the wires
   that stay,
#. the antenna repair, fill and the final database, GDS and views follow as
   for 1.0.

Sign-off's frozen check held the ports, pin shapes, outline, the place of
every 1.0 cell and the clock tree to the 1.0 layout, with the new registers,
two new clock leaf buffers, the spares and the 107 swept cells named as
exceptions. ``runs/prd_top_eco.rst`` records the patch, its runs and the top
before and after.

Sign-off
~~~~~~~~

In a clean checkout of the release commit, with an empty HOME, ``make
signoff`` rebuilt the partition, release 1.0's top, the ECO and the sky130
reference, and gave SIGNOFF PASS for ``prd_rx`` (30 checks) and ``prd_top``
(33 checks, the frozen and rebuilt checks among them). The project's own
checks passed, each of them also failing on its bad case, and so did the
hand-off views and their check. ``signoff run signoff/NAME.toml --release``
then gave SIGNOFF PASS on each level. The record of both runs is
``runs/release_1.1.rst``.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - Figure
     - ``prd_rx``
     - ``prd_top``
   * - Setup slack, slow corner
     - +0.54 ns
     - +0.87 ns
   * - Hold slack, worst corner
     - +0.071 ns
     - +0.023 ns
   * - Static IR drop
     - 0.095%
     - 0.073%
   * - Power at the sustained workload, typical corner
     - 25.38 mW
     - 118.28 mW, the whole block
   * - Power of the block at the fast corner (``make power-corners``)
     -
     - 146.9 mW
   * - Cells as placed
     - 19,868
     - 13,700, of which 108 spares
   * - Mutants caught
     - 96.7%
     - 96.7%

Flat timing of the whole hierarchy gave +0.55 ns of setup and +0.023 ns of
hold, and the ``clk`` tree 2.11 ns of insertion delay and 0.36 ns of skew at
the slow corner, as for 1.0.

Open items
~~~~~~~~~~

Nothing is on the pending list of either level. The points listed for release
1.0 below stand, with these of release 1.1:

* The top's hold slack at the fast corner is +0.0231 ns, 0.2 ps below 1.0's
  +0.0233 ns, on the same 1.0 scan hop into the log, which the ECO left alone.
  The goal of the top's configuration, +0.023 ns, holds.
* The run's own copy of the mask returns to 0xF under ``rst_n``, but no port
  can see it, since every readout follows an ARM that reloads it. A lost reset
  there would survive as a mutant, though none was drawn.
* The abort's latency at the pin (rows 28 and 29 of the design review) is
  specified, and the bench aborts clear of the boundary cycles. No run tests
  the cycles c + 2 and c + 3 themselves.
* ``mbist_en`` rising during a capture has no bench run, in 1.1 as in 1.0,
  and coverage shows that branch of ``prd_timer`` as never run.
* A spare flop has its clock tied low and stands off the chains, so a fix that
  uses it must also give it a clock leaf and a scan position.
* The ECO's repair aims at 0.8 ns of setup on the new logic, because its
  estimates on global routes came out 0.66 ns kinder than sign-off's
  extraction on the first try.
* The power at the fast corner comes from the project's own OpenROAD sessions
  on sign-off's activity and parasitics. They come within 0.22% of sign-off at
  the typical corner, and leave out glitches as sign-off does.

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
