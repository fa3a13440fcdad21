Release 3.2 mends
=================

Two faults of release 3.1's RTL were mended for release 3.2: a short pulse of ``mbist_en`` at the start of a
readout could hang the stream, and a top built with more than 12 taps correlated only 12 in its partitions.
Both were first shown by the project's new checks on the RTL of commit ``b02cdac``, the last of release 3.1,
which is the RTL that the bad cases ``abort_bad`` and ``taps_bad`` restore.

Readout start and memory test
-----------------------------

``make abort-check`` runs 46 cases in one simulation: pulses of one, two and three cycles of ``mbist_en``
rising in each cycle from S + 768 to S + 774 of the last repetition, at four readout masks and with N of 1 and
2, four rises after the first beat, and after each case an ARM and a full readout. On the RTL before the mend
12 cases failed, every one with a rise in S + 770 or S + 771:

.. code-block:: text

   abort check: 34 of 46 cases pass; simulated in 2 s
   abort check: case 6 (rise at S + 770, width 1, mask f, N 1): first beat at S + 783, user 0, last 0; want S + 773, user 0, last 1
   abort check: case 7 (rise at S + 770, width 2, mask f, N 1): STATUS 0f03 after the abort, want state 0, RO_ABORT 1, mbist_en 0
   abort check: case 9 (rise at S + 771, width 1, mask f, N 1): 21 beats after the rise, want 1
   abort check: case 10 (rise at S + 771, width 2, mask f, N 1): first beat at S + 775, user 0, last 1; want S + 774, user 0, last 1

The state reads READOUT from S + 772. The readout took the abort only from ``mbist_en`` registered once, and
only in a cycle in which it was already active, while the timer leaves a running readout alone. A rise in
S + 770 or S + 771 is seen by the readout in S + 771 or S + 772, before it is active or in its start cycle, so
no unit acted on it. The partitions still held off the first bin read next to the BIST enable change, and the
readout buffer then took every later word one beat early and waited for the last word forever (STATUS 0f03).
Where the enable stayed high long enough, the closing beat came in S + 775, one or two cycles late.

The readout now keeps a copy of the enable of the cycle before. A readout that starts while either is high
starts closed and issues no read, and where the rise is two cycles old it loads the lone closing beat at once,
so the closing beat comes in cycle c + 3 in every case (commit ``5dabb48``). All 46 cases then pass, and the
locked bench passed at the top (16 of 16 runs).

Taps above 12
-------------

``make taps-check`` loads a single +1 tap at each index, sends an envelope impulse of 1000 at T + 60 and
reads EST0 to EST3, at 12 and at 24 taps. On the RTL before the mend every tap failed at 24:

.. code-block:: text

   taps check: TAPS 24, tap 0: EST0 to EST3 read 00024700 (peak 71), want 00025300 (peak 83)
   taps check: TAPS 24, tap 15: EST0 to EST3 read 00030000 (peak 0 flagged), want 00024400 (peak 68)

The top had a TAPS parameter, which its register file and template capture took, while the four partitions
took the package's 12. The first mend passed that parameter to the partitions (commit ``9bae2a1``). Its top
netlist at 12 taps was byte-identical, but the whole sign-off run of commit ``5dabb48``, which held it, failed
the partition:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/parameters: 4 overrides of the design's parameters: rtl/prd_top.sv:714 prd_rx #, ...
   ERROR mutants      0 of 1 items passed
           error run: the bench does not build: %Error-PINNOTFOUND: rtl/prd_top.sv:714:13: Parameter not found: 'TAPS'

A hardened partition is instantiated with no parameter override, since its netlist is built once from the
package and no parameter of the top reaches it. The partition's gate-level, power and IR checks failed on the
same build error. The top now takes TAPS from the package as the partition does and has no TAPS parameter
of its own (commit ``d46bb1a``), and the check builds the block at each size in a copy of the package, or
through the top's parameter where the RTL under test has one, as the RTL before the mend does. Then 12 of 12
taps pass at 12 and 24 of 24 at 24, and the bad case fails as above.

At 12 taps the top's synthesized netlist of that RTL, without the readout mend, was byte-identical to release
3.1's (sha256 ``39123f34...``), and the partition's sources did not change. The equivalence check, run by hand
in a scratch folder with the reference written from the mended RTL with ``prd_rx`` as a box, both clocks and
the control rule off, proved release 3.1's top netlist equal:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 5

On the same job with the reference written from the RTL with the readout mend, it gave NOT-EQUIVALENT
(exit 1), as it must.

Top laid out again
------------------

The readout mend adds one flop and its logic to the top, so the top was synthesized and laid out again by the
same flow on the same outline, pins, stripes and places of the partitions and the log macro. The partition's
netlist and routed DEF did not change. The flow's own figures after routing:

=========================  ===============  ===============
Figure                     Release 3.1      Release 3.2
=========================  ===============  ===============
Synthesized flops          2,962            2,963
Placed cells               14,201           13,813
Hold cells                 1,456            1,167
Setup, slow, routed        +0.528 ns        +0.617 ns
Hold, routed               +0.142 ns        +0.145 ns
=========================  ===============  ===============

The whole sign-off run of commit ``5bbf314`` (``make signoff`` in a clean checkout) gave SIGNOFF PASS for the
partition, passed all 39 project check steps and the hand-off check, and failed the top on its record of
figures alone, since the new layout moved them:

.. code-block:: text

   FAIL  record       15 of 19 items passed
           fail cell_area_um2: 2.9032e+05, recorded as 2.9655e+05 (within 5.93e+03)
           fail excepted_endpoints: 2750, recorded as 2748 (within 0.02)
           fail own_power_mw: 4.5554, recorded as 4.6534 (within 0.0931)
           fail setup_slack_ns: 0.28, recorded as 0.51603 (within 0.15)
   SIGNOFF FAIL prd_top (not signed off): 32 passed; failed: record; not applicable: faults

A record run of the top on that build (``signoff run signoff/prd_top.toml --record``) passed and renewed the
top's rows of ``signoff.csv``. The top's worst setup path is now the register file's read, from
``u_regs.addr[6]`` to ``u_regs.rdata_cross[28]`` at +0.280 ns, whose long wires to the read multiplexer the
repair buffered, where release 3.1's worst was the stream's output register at +0.516 ns. The first sign-off
run, of commit ``5dabb48``, which held the first form of the taps mend, was stopped after the partition's
failures above, before its DRC ended. Sign-off's
figures of the release are in ``release_3.2.rst``.

Not checked
-----------

The abort and tap checks run on the RTL only. The gate-level runs of the locked bench cover the netlists, and
that bench does not reach a rise of ``mbist_en`` at the readout's start. The block was not synthesized or laid
out at 24 taps.
