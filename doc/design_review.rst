Design review
=============

The plan of Callirrhoe-PRD was reviewed twice before design work, each time
against the requirements alone, and the changes made after the first placement
were reviewed once more. Later releases had reviews of their own, and the
plan of release 3.0 was reviewed before its design work. The reviewers worked
concrete cases through the design and reported only faults that they could
show. Every fault below held for the design as it then stood, and the
specification carries the fixes of the first two reviews. No requirement was
eased.

You can use the last column to find the bench run or the layout run that shows
a fault stays fixed. Bench runs are named by their plusarg (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The template was the quantized first difference of a rising edge, so
       every tap was positive and the correlator only smoothed. An envelope
       ramp of 0, 400, 800, 1200 followed by 1600 for 300 samples gave a flat
       output of 819,200 with no maximum at the edge. The fraction came out as
       +0.5 in every receiver and, with noise, the peak wandered by up to 200
       samples.
     - high
     - The captured samples have their mean removed (as TAPS times the sample
       less the sum) before quantization, so the template is zero-mean.
     - bench run test=profile (plateau pulse, known sub-sample delays)
   * - 2
     - The receiver's stages summed to 18 (1 + 2 + 3 + 11 + 1), not the 16 in
       the loop budget, so the delay loop used all 24 cycles. One repeater in
       the top would then have given bin 0 the previous repetition's delay.
     - medium
     - Peak and fraction cut to at most 9 stages. The loop is specified as a
       sum per stage: receiver at most 16, top 3, delay capture 1, margin at
       least 4. As built, the receiver takes 14 and the margin is 6.
     - bench run test=profile at WL = 224, and the delay-loop stage count in
       the project's checks, which fails above 24
   * - 3
     - A reset of one clock domain broke a register transfer in flight. A
       read cut by ``rst_n`` returned zero or a metastable word, because the
       register side still saw the acknowledge. A write cut by ``reg_rst_n``
       after the first synchronizer flop wrote zero to address 0.
     - high
     - Each reset is also synchronized into the other domain and aborts the
       transfer on both sides. The crossing address, data and read-data
       registers have no reset and are sampled only when the handshake says
       they are stable.
     - bench run test=regs (each reset in every cycle of a transfer, then an
       access in the first cycle after reset) and test=resets
   * - 4
     - The IHP macros allow no access in the cycle before and after their
       BIST enable changes, and the record buffers write every cycle, so
       raising ``mbist_en`` broke the rule on all four. During a run the two
       kits also returned different words.
     - medium
     - The functional memory enables are held low for a cycle on each side of
       the change. Enabling memory test stops any run and holds the
       datapath's enables low.
     - assertion in the IHP wrappers, and bench run test=mbist on both kits'
       netlists
   * - 5
     - With WS = 400 written during a run and then WS = 100, a trigger 516
       cycles later started a profile about 300 cycles inside the previous
       one, on a single read port.
     - medium
     - WS, WL and THRESH are copied when a run is armed. A write takes effect
       at the next run.
     - bench run test=triggers (WS and WL written mid-run)
   * - 6
     - The first repetition after reset read record-buffer words written
       before reset or never written. With WS = 0, a trigger 4 cycles after
       release and a delay of -40.5, bins 0 to 38 read unknown or stale data.
       A trigger during reset could not be counted by a counter held in reset.
     - medium
     - Triggers are ignored and counted until 512 samples have been written
       since reset or since memory test was disabled. A trigger during reset
       is neither taken nor counted.
     - bench run test=triggers and test=resets, and the sign-off gate
       simulation from random start states
   * - 7
     - At a trigger spacing of 516 cycles the sustained rate was 466.4
       Msample/s, yet the bench divided by 512 cycles and printed 470 for any
       spacing.
     - medium
     - Fill cut to 3 cycles, for a spacing of 515. The bench prints two
       measured figures, the rate inside a profile (470 Msample/s) and the
       sustained rate over back-to-back repetitions (467.3 Msample/s).
     - bench run test=workload, with the in-profile figure held at 470 by the
       limits
   * - 8
     - The log macro (784 x 119 um) in a 150 um strip left a 31 um band, and
       at the middle of the die about 400 nets of receivers 0 and 1 met about
       300 usable tracks. Pin groups in the middle third of each partition
       left only 720 um between them, too little for the macro.
     - high
     - Partition north pins move to the west 300 um of the edge, which opens
       gaps of about 830 um. The log stands between the pin groups of
       receivers 2 and 3, where only receiver 3's nets pass. Readout and
       memory test share one return bus per half of the die.
     - global route of the top with no overflow in the strip, congestion map
       in runs/
   * - 9
     - Delaying the macro clock for hold made hold worse. With about 1.0 ns
       of data-input hold at the slow corner and 0.31 ns of derated clock to
       output, slack was -0.72 ns less the delay, and the delay also cut into
       the 1.1 ns read path.
     - high
     - Macros are clocked up to about 0.3 ns ahead of the flops. Delay cells
       on the macro inputs cover the rest.
     - hold at both corners on the partition's routed database, and the flat
       skew check, which counts macro clock pins
   * - 10
     - TAPS was to be sized from synthesis, but the cell target counts placed
       cells. Clock buffers for about 13,000 registers and hold cells on about
       1,500 macro inputs add some 3,000 cells, worth about 2.7 taps per
       receiver.
     - medium
     - TAPS is set from the first placed cell count, with the synthesis count
       recorded beside it.
     - cell-count table of the first placement in runs/
   * - 11
     - Partitions repeated every 1,060 um sat 0.40, 0.08, 0.24 and 0.40 um off
       the 0.48 um vertical tracks, so one abstract met different pin access in
       each copy, and the TopMetal1 stripes could not share one pitch.
     - medium
     - Partition origins, widths and channels are multiples of 19.68 um in x
       and 3.78 um in y.
     - floorplan check in CI

Second review
-------------

The second review took the plan after the first round of fixes and looked at
resets, mode changes and command sequences.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A register access cut off by ``rst_n`` alone was never acknowledged,
       and the host kept ``cfg_req`` high and waited forever.
     - high
     - A ``cfg_req`` that is high when the port leaves reset is a new
       transfer, performed and acknowledged once.
     - bench run test=regs
   * - 13
     - Enabling memory test during readout stopped the stream in the middle
       of a packet, so the sink saw a packet without ``tlast`` or a beat
       withdrawn before it was taken.
     - high
     - A beat on offer is held until taken, and a closing beat with
       ``tlast`` ends the packet. STATUS reports the abort.
     - bench run test=mbist (memory test enabled during readout)
   * - 14
     - WS had no upper limit. With WS = 300 and triggers 515 cycles apart,
       the second trigger was accepted at T + 515, before the first
       repetition's profile started at T + 553. Two repetitions then waited
       on one schedule, and the second overtook the first.
     - medium
     - WS is 8 bits. The latest profile start is then T + 508, before any
       later trigger can be accepted.
     - bench run test=triggers (WS up to 255)
   * - 15
     - A run could be armed while a template capture was still waiting for
       its trigger, so the same trigger started a repetition and loaded a new
       template into the correlators mid-run.
     - medium
     - Capture has its own busy state, and ARM is ignored outside IDLE.
     - bench run test=triggers (arm during capture)
   * - 16
     - A write cut by ``reg_rst_n`` may already have taken effect on the clock
       side. A host that repeated an ARM whose acknowledge was lost could
       restart a run that had just begun.
     - medium
     - A write whose acknowledge is lost may have taken effect, and ARM and
       CAPTURE are ignored outside IDLE. The host reads STATUS and REP_COUNT
       before repeating a command.
     - bench run test=regs
   * - 17
     - A log entry read as two 32-bit words during a run could hold the
       estimates of two repetitions, because the entry was overwritten
       between the two reads.
     - low
     - A read of LOG_LO captures the whole entry, and LOG_HI returns the
       captured upper half.
     - bench run test=log (log reads during a run)

Review of later changes
-----------------------

Changes made after the first placement were reviewed in the same way, by
reviewers who had no part in them. Row 25 was found while the frozen outline
was laid out, and its fix had a review of its own later, which found rows 26
and 27. Where a fix waits for RTL freeze, the last column names the run that
checks it then.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The armed threshold is sent on the template bus, which a capture also
       uses to load its taps. An ARM written right after a CAPTURE could send
       the threshold while the taps were still loading.
     - medium
     - None needed. ARM is ignored until the capture has loaded its last tap,
       so the threshold always follows the taps. No ARM can land inside the
       7-cycle threshold broadcast itself, because the ARM that starts it is a
       register transfer, and the next one needs several ``reg_clk`` cycles of
       handshake first.
     - bench run test=profile (an ARM landing in every cycle from 8 before the
       first tap to 15 after it, then all four receivers' estimates)
   * - 19
     - With the log between the pin groups of receivers 2 and 3, the top's
       trial global route had 30,940 overflow, with 668 nets across 430
       tracks.
     - high
     - The log moves to the east end of the strip, beside the keep-out, where
       the trial die had 4 overflow. On the frozen outline it stands on a band
       of 13 rows, which sets the strip at 45 rows.
     - global route of the top on the frozen outline, 0 overflow in five
       placements, congestion map in runs/
   * - 20
     - TAPS = 12 still leaves the placed count over 83,000, at about 91,000
       before clock tree and hold cells.
     - medium
     - 12 is the accepted value nearest 83,000. Tie cells are shared, up to
       eight pins within 60 um a cell, and the planned size is corrected to
       what the design needs at 12 taps, about 93,000.
     - cells by class of each routed level, in the specification's planned
       size
   * - 21
     - The partition came out shorter than planned, which made the die
       2.77:1.
     - high
     - At RTL freeze the partition is narrowed to 964.32 um and made
       1,417.50 um tall. With the 45-row strip the die is 4,014.72 x
       1,598.94 um, 2.51:1. The log and the keep-out move with it.
     - floorplan check in CI, and the top's global route
   * - 22
     - Stale return data from the log or a partition could be ORed into a
       readout beat.
     - high
     - Every source drives zero on the return bus when it does not answer.
     - bench run test=log (log entries read during a readout, every beat
       compared bit for bit) and test=mbist (readout right after memory test
       reads)
   * - 23
     - A write cut by ``reg_rst_n`` may land in the register file after the
       abort, and a request held through the reset is performed again after
       it.
     - medium
     - None needed. The interface states that such a write may have taken
       effect. ARM and CAPTURE are ignored outside IDLE, and the other
       registers take the same value again.
     - bench run test=regs (a write and an ARM held through ``reg_rst_n`` in
       every cycle of the transfer, each acknowledged once, and no cut write
       landing after a later one)
   * - 24
     - The last memory test answers arrive after ``mbist_en`` falls.
     - medium
     - None needed. The controller keeps the port idle for 8 cycles before and
       after each change of ``mbist_en``, as the interface states, so the last
       answer comes in the last cycle before the fall.
     - bench run test=mbist (the last read of the log, and of an averager, 8
       cycles before ``mbist_en`` falls)
   * - 25
     - At 964.32 um the partition pitch is 1,003.68 um, which the 118.08 um
       TopMetal1 stripe pitch does not divide, so the four copies' supply pins
       lie on no common die-wide pitch.
     - medium
     - The stripes run on a 111.52 um pitch, nine to the partition pitch, with
       each channel between two stripes. The review of this fix worked every
       stripe of the four copies and the top and found them on one pitch, the
       east end 27.88 um short of the edge with nothing below TopMetal1 in the
       keep-out, each level well inside its IR share, and the worst TopMetal1
       segment at 0.03 of its current limit. It found rows 26 and 27.
     - sign-off grid, ir and lvs of the top
   * - 26
     - The top's TopMetal1 supply pins leave the die. The grid generator's
       pieces of all 72 stripes end at y = 1,599.16 um against a die top of
       1,598.94 um, and two stripes of each copy start at y = -0.22 um, so
       the top's LEF shows supply pins outside its own size.
     - medium
     - The grid stage removes the generator's TopMetal1 pieces that pass the
       die's edge and makes the full-height stripes, which end on the edge,
       the supply pins.
     - grid stage of the top (no piece past the edge, router with no
       unconnected port), sign-off grid and lvs of the top
   * - 27
     - The assumed TopMetal2 straps stand 10 um apart (VDD at 95 um, VSS at
       105 um above each multiple of 200 um) and run side by side over the
       whole 4,014.72 um width. A strap wider than 5 um then breaks TM2.bR (a
       6 um strap leaves 4 um), and 10 um straps touch, so the chip could
       only build straps of 5 um or less, which drop about 1.5% each on
       their own.
     - medium
     - The straps' centres move to 90 um and 110 um above each multiple of
       200 um, 20 um apart, so 10 um straps keep 10 um between them. The
       integration notes give the strap width and spacing, and sign-off's
       supply sources follow the grid stage.
     - sign-off ir of the top with the moved sources, IR share check

Review of release 1.1
---------------------

The readout mask of release 1.1 was reviewed against the requirements and the
specification alone, by a reviewer who had no part in it, who read the RTL of
the change and simulated the readout on its own for every mask, with random
back-pressure and with aborts at the receiver boundaries. No fault of the RTL
held. Three faults of the specification held, and the specification now
carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The abort on memory test gave no latency. With mask 0x5 and
       ``mbist_en`` rising as receiver 0's last bin is taken, the block still
       offers receiver 2's bin 0 and then a closing beat with ``tuser`` 2,
       where the words "offers no new bin" promise nothing after the
       ``tlast``. A rise two cycles before READOUT closed a stream that the
       text said would stop as a run.
     - low
     - The interface gives the latency: a rise in cycle c stops a run that
       is ARMED in cycle c + 2 and offers no bin from cycle c + 3 on.
     - bench runs test=mbist and test=mask_resets (aborts before the first
       beat, in a packet and on a ``tlast``), and from release 1.2 test=polarity,
       which puts the rise in each cycle around the boundary (S + 767 to
       S + 785)
   * - 29
     - The state was said to stay READOUT until the closing beat is taken,
       but a readout aborted while a ``tlast`` beat is on offer sends no
       closing beat, which with a mask happens at every boundary between
       receivers.
     - low
     - The state stays READOUT until the closing beat, or that ``tlast``
       beat, is taken.
     - bench run test=mask_resets (abort on receiver 1's ``tlast``, mask
       0110)
   * - 30
     - The interface sent the reader to a "profile timing" section that the
       specification does not have.
     - low
     - It names the section Repetition schedule.
     - none needed

Review of release 1.2
---------------------

The trigger polarity and the revision of release 1.2 were reviewed against the
requirements and the specification alone, by a reviewer who had no part in
them, who worked the cases through the patched RTL and model by hand and ran
no simulation. The new bench run found one fault of the RTL that dates from
release 1.0, and the review found a second of the same kind. Both are fixed in
the release's patch and its metal-only layout. The other findings are faults
of the specification, which now carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - A capture waits and ``trig`` has its event in cycle T, in which
       ``mbist_en`` rises. The trigger rules ignore and count the event,
       since ``mbist_en`` is high in T. The timer judged ``mbist_en`` of cycle
       T - 1, so it took the event, and the stop two cycles later lost it:
       TRIG_IGN stayed as it was and nothing was captured. In ARMED the
       repetition was lost the same way. Found by the bench, present since
       release 1.0.
     - low
     - A trigger is taken only with ``mbist_en`` low in its own cycle and in
       the cycle before. Two spare gates join the term into the timer.
     - bench run test=polarity (the rise in each cycle of a capture), which
       fails on the unfixed RTL
   * - 32
     - ``mbist_en`` rises in the cycle in which an ARM's write is performed,
       with RO_ABORT set and TRIG_IGN at 5. The timer took the ARM, whose
       clears ran before the rise stopped the run, so STATUS.RO_ABORT and
       TRIG_IGN read 0, where an ARM while ``mbist_en`` is high is ignored
       with no other effect. CAPTURE had the same window. Present since
       release 1.0.
     - low
     - ARM and CAPTURE are taken only with ``mbist_en`` low in the command's
       own cycle and in the cycle before. Four spare gates gate the command
       pulses into the timer.
     - bench run test=polarity (the rise in each cycle around an ARM and a
       CAPTURE)
   * - 33
     - No cycle was given for an ARM or CAPTURE, so the rows "ARM while
       ``mbist_en`` is high" and "Trigger event in the cycle in which an ARM
       takes effect" named none, which let the RTL and the model differ in
       row 32 unnoticed.
     - low
     - A command acts in the cycle W of its write, the cycle from which a
       TRIG_POL write applies, and the specification's Runs section gives
       the rule at W and W - 1.
     - bench run test=polarity
   * - 34
     - The cycle W of a TRIG_POL write is bounded only by the rise of
       ``cfg_ack``, so a bench cannot check the edge in cycle W at the exact
       cycle, only that one switch point exists in the span of the transfer.
     - low
     - None needed. The bench checks one switch point, before ``cfg_ack``
       rises, and every edge on either side of it.
     - bench run test=polarity (the edge swept across a write)
   * - 35
     - A capture that memory test stops while its taps are loaded left the
       taps unspecified, and the West edge table still named the rising edge
       of ``trig`` as the trigger.
     - low
     - Each tap then holds its old or its new code, and the table names the
       edge that TRIG_POL selects.
     - bench run test=polarity (the rise in each cycle of a capture reads
       every tap back)
   * - 36
     - The new term of the trigger rule reads ``mbist_en`` from its register
       at the memory test block, about 700 um east of the timer, on the path
       of every register that a taken trigger loads.
     - low
     - The layout joins the term at an input of the timer's gate that
       settles early, so the event's late path gains no gate.
     - sign-off slack of the top (+0.87 ns at the slow corner, as at 1.1)


Review of the bench for every clock period
------------------------------------------

The bench that places its sweeps from the ``reg_clk`` edge that takes a request
was compared with release 1.2's bench check by check, by a reviewer who had no
part in it. The reviewer ran about 6,800 simulations (both simulators, both
kits, ``clk`` periods from 7.5 to 8.51 ns in steps of 0.01 ns and up to 20
phases of ``reg_clk``) and RTL mutants that keep a capture up to 16 cycles
longer. No check of the old bench was dropped, every sweep kept its checks,
and only ``profile_script.hex`` changed among the vectors. The RTL did not
change, and no run showed a fault of it. The findings below were faults of the
bench and the case generator, and the bench now carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - The ARM sweep's trials span 36 cycles around the model's bound on the
       capture's end and needed only both outcomes and one switch. A capture
       that stays in CAPTURE 3 to 15 cycles after its last tap is loaded passed
       all twelve runs, where release 1.2's narrow window had failed
       ``test=profile``.
     - medium
     - An ARM whose request is taken at or after the model's bound (48 cycles
       after the capture's first sample) must act. A capture kept two or more
       cycles longer now fails. One cycle longer still passes, because a write
       acts three cycles after its request is taken.
     - bench run test=profile, which fails on the RTL with the capture's end
       moved two and three cycles later
   * - 38
     - ``test=regs`` failed on Verilator at seven periods between 7.55 and
       8.49 ns ("cfg_ack high while reg_rst_n is asserted", "reset 2 at offset
       32: 1 acknowledges, host saw 0"), and release 1.2's bench at 8.05 and
       8.31 ns. In each case a ``reg_clk`` rising edge fell in the same
       picosecond as the ``clk`` falling edge at which the host drove the
       reset, so the simulator's order of events decided which edge saw it.
     - medium
     - A reset edge that falls in the same time step as an edge of the other
       clock moves 0.1 ns later.
     - the twelve runs on Verilator at every period from 7.5 to 8.51 ns in
       steps of 0.01 ns at both phases, and sign-off's bench check
   * - 39
     - The case generator applies the probing ARM to the model at the cycle in
       which its request is taken, while the design acts in W, three cycles
       later, so the model calls ARMs at leads 47 and 48 ignored where the
       design takes them. No check fails, because the read of STATUS masks the
       state bit and tallies it, and no flag that an ARM clears differs in this
       stream.
     - low
     - The model keeps that cycle, because the specification bounds W only by
       the rise of ``cfg_ack``. The generator asserts that no trigger and no
       gap sample lie between the probe and the second ARM, so that nothing an
       ARM clears or counts can differ between the two, and that the probe's
       shift of the count comes while nothing runs and over 512 cycles before
       the capture's window.
     - the case generator's assertions
   * - 40
     - A placed command planned its request four ``reg_clk`` periods ahead and
       took up to 13 periods, 70 cycles at 7.5 ns, against the generator's
       budget of 64. At some phases the next trig change was posted with 4
       cycles to spare against a limit of 2.
     - low
     - A placed command plans one period ahead, and the generator budgets it
       at 440 ns, 59 cycles at 7.5 ns.
     - bench run test=polarity at every period and phase, with the host's
       late-post and late-wait checks
   * - 41
     - The run's first line gave the ``+reg_phase_ns`` value as the time of
       ``reg_clk``'s first edge, which comes half a period later.
     - low
     - The line calls it the offset of ``reg_clk``.
     - none needed

Review of release 2.0
---------------------

The 125 MHz grade was reviewed against the requirements, the specification and
the interface by a reviewer who had no part in it, on its routed layouts, with
timing sessions of the reviewer's own on sign-off's parasitics. It holds no RTL
change. The points that the review found to hold are the input budgets, the
functional reset and crossing bounds against the handshake, the case analysis
of ``scan_en`` and ``test_mode`` in the functional mode, the transition limits
at every corner and mode, the frozen outline and pins, the delay loop and read
offset, which are counted in cycles, the SRAM read path (+0.561 ns) and the
macros' clock lead (0.14 to 0.23 ns), the insertion delay and skew, the spares'
places and their absence from the chains, hold and the throughput figures.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - In the shift mode the top bounds ``rst_n`` to every register at
       8.0 ns. Through the partitions' reset bypass the path reached
       ``u_rx3/ret_data[19]`` at 9.235 ns at the slow corner, 1.669 ns late
       (123 endpoints in ``u_rx2`` and ``u_rx3``). The partition's functional
       constraints now hold ``test_mode`` at 0, so its repair no longer timed
       the bypass, and its abstract gives ``rst_n`` only the boundary
       register's arc, so neither level's sign-off saw the path.
     - high
     - The partition's setup repair runs with ``scan_en`` and ``test_mode``
       free, as its design-rule repair already did, which holds the bypass
       within the cycle as the constraints of releases 1.x did.
     - flat timing in the shift mode (``make flat-timing-check``), slow corner
       +1.276 ns, with ``rst_n`` into the top's registers now the worst
   * - 43
     - The partition's outputs were budgeted at 3.5 ns from a derivation that
       had the direction of the budget reversed. The 2.0 top accepts
       ``u_rx0/ret_data[21]`` up to 3.757 ns after the partition's reference,
       while 3.5 ns let it arrive up to 4.24 ns after. ``scan_in`` reaches the
       partition 4.57 ns after its reference against a budget of 4.0 ns, and
       ``scan_out`` is needed 1.76 ns after it.
     - medium
     - Outputs are budgeted at 4.0 ns again, which needs 8.0 - 0.26 - 3.757 =
       3.98 ns at least. The scan ports get the top's 4.2 ns plus its buffers
       and wires in the functional mode: 4.7 ns in and 6.0 ns out.
     - the partition's sign-off against its port budgets, flat timing, and
       from release 2.1 on ``make budget-check`` (row 50)
   * - 44
     - The run records and figures of the first drafts described a top that
       the head no longer built: the top's record check failed on setup
       (0.52119 against 0.28437), and the cell table and DEF hash were those of
       an earlier layout.
     - medium
     - The records and figures are those of the final layout's sign-off, and
       ``runs/signoff.csv`` holds its figures.
     - sign-off's record check at both levels
   * - 45
     - With the outline frozen, the utilization check judged only the constant
       area that sized it. A floorplan grown to 54.09% with 3,000 more cells
       still passed.
     - low
     - The check also fails where a netlist fills the frozen outline more than
       one point above the target, 53%. The 2.0 netlist takes 52.10%.
     - ``make utilization-check-bad``, with a netlist at 62.75% in a frozen
       outline
   * - 46
     - The notes and settings said that every spare output is a known 0, while
       the tied inverters, NAND2 and NOR2 drive 1.
     - low
     - The comments call them known constants.
     - none run

Review of release 2.1
---------------------

The clock gates and memory enables of release 2.1 were reviewed against the
interface and the specification by a reviewer who wrote none of them. The
reviewer worked each gate through the cycle after each reset, each reset alone
in mid-traffic, the memory test port enabled and disabled in mid-run and
mid-readout, readouts with back-pressure and abort, template capture and
writes, a run's first repetition, log accesses, register reads and scan, and
ran release 2.0's RTL and the new RTL side by side on all twelve bench runs,
comparing every output of ``prd_top`` and of each partition in every cycle.
Eleven runs gave identical traces. The review found every register behind a
gate loaded in each cycle whose value is used later, no enable from a macro
output and no loop, every gate open in reset where its registers have one, and
no new access beside a ``BIST_EN`` change. The review did not run the
netlists, random start states or timing. Sign-off's gate-level runs from
random starts found one more fault, which stands as row 47.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - The top's new gates over registers with an asynchronous reset stayed
       closed in reset. A reset that is low from power-up gives those
       registers no edge in simulation, so from a random start the delay and
       estimate registers (0x10 to 0x17) and STATUS bit 11 read their start
       state after reset in the partition's gate-level runs.
     - high
     - The gates of the readout counters, the memory test return, the delay
       correction, the template capture and the timer's settings also open in
       reset, as the others did.
     - sign-off's gate-level runs of both levels, from three random starts
       and from all ones
   * - 48
     - ``mbist_en`` rising eight cycles before a readout's first beat (bench
       run test=polarity) held off the bin reads already sent to ``u_rx0``,
       but the partition still returned a word on ``ret_data`` two cycles
       later, and ``mbist_dout`` showed it while no memory test read was out,
       where the interface gives 0. The word was the averager's last read,
       stale in release 2.0 too, and another one in 2.1, where the first
       repetition no longer reads.
     - low
     - A readout read that the memory test sequence holds off returns no
       word, so the bus stays 0.
     - the side-by-side run of the review on test=polarity. The locked bench
       does not check ``mbist_dout`` there, which is listed as a weakness of
       the bench.
   * - 49
     - The specification's table of clock gates held release 2.0's eight
       gates only, so ``make power-units`` would fail on every 2.1 layout.
     - medium
     - Every gate of 2.1 has a row with its enable and share.
     - ``make power-units``
   * - 50
     - The new check of the partition's budgets against the routed 2.0 top
       failed in the shift mode, where ``scan_in`` reached ``u_rx0`` 20.37 ns
       after the partition's reference against a budget of 4.0 ns and
       ``scan_out`` was needed 28.21 ns after it, while 4.0 ns let it come at
       45.74 ns. At the fast corner the samples reached ``u_rx2`` up to
       0.077 ns before the reference against a minimum of 0.
     - medium
     - The shift-mode scan ports are budgeted at 21.0 ns in and 22.0 ns out,
       and the samples and scan inputs have a minimum of -0.15 ns in both
       modes. Row 43's figures for the outputs (3.757 ns at
       ``ret_data[21]``) were not reproduced: the check counts from the
       partition's mean clock arrival, and finds 5.08 ns there.
     - ``make budget-check``, and ``make budget-check-bad`` with the first
       2.0 draft's 3.5 ns outputs, which fail on ``scan_out``

Review of the release 3.0 plan
------------------------------

The plan of release 3.0, the single-port derivative, was reviewed once before
its design work, by a reviewer who had no part in it and who read the
requirements, the plan, release 2.1's specification, interface and RTL, and
the kit's views of the new macros. The review ran nothing. The specification
carries every fix, and no requirement of release 2.1 was eased. No run of
release 3.0 existed then, so the last column names the bench case or check
that covers each row once it runs. The RTL of release 3.0 has a review of its
own, whose rows follow this section.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan first banked the record buffer into two 1P 256x32 by sample
       parity. At the 515-cycle spacing the buffer is written and read in
       every cycle, so both banks are busy in every cycle. With a receiver's
       D going from 3 to 4 between back-to-back repetitions, read 514 of the
       first profile (sample S + 516) and read 0 of the second (sample
       S + 518) both need the even bank, in cycles S + 767 and S + 768, in
       which it also takes a write. With D alternating between odd and even,
       each bank falls one access behind at every second repetition, so no
       write buffer of finite depth helps.
     - high
     - The record buffer stays two-port, as two 2P 512x16 (the I and Q
       halves at the same addresses), with release 2.1's schedule.
     - the bench case ``delays`` (triggers 515 cycles apart, receiver 2's D
       alternating between 3 and 4 over 32 repetitions), on both kits, with
       the banked wrapper's assertion running in it
   * - D2
     - The requirements name the memories (one 2P 512x32 record buffer and
       two 2P 512x32 averager memories a receiver, 13 macros), and the plan
       said that the requirements win, so as written it overruled its own
       change. One wrapper for each IHP bank would also have put the sky130
       reference on 24 macros of 32x256.
     - high
     - The specification lists the two points where release 3.0 departs
       (the IHP memories, 25 macros, and the outline set again by the same
       rules) and holds every other requirement. Each averager memory is one
       banked wrapper, which on sky130 is the same 1rw1r 512x32 with the bank
       as address bit 0, so the reference keeps its memories.
     - the specification's memory table and departures, bench run
       test=mbist (the memory test of all 25 macros and of selects 25 to
       31), ``make kits-check`` identical on every run, and the sky130
       synthesis report's macro count
   * - D3
     - The partition's TopMetal1 stripes are its supply pins, on a 111.52 um
       pitch, and only a partition pitch that is a multiple of the stripe
       pitch keeps every copy's stripes under the top's. At a partition pitch
       of 944.64 um, the stripes of copies 1 to 3 would start 52.48, 104.96
       and 45.92 um into the top's pitch of 111.52 um, under none of the
       top's stripes.
     - medium
     - The stripe pitch divides the partition pitch (104.96 um for
       944.64 um), and the IR drop is computed again on the new grid.
     - the floorplan check in CI, which holds the partition grid and the
       stripes, and sign-off's IR figures of both levels
   * - D4
     - An odd latency L from the averager's read to its write does not by
       itself keep the banks apart. At the 515-cycle spacing an L of 5 or
       more lets the writes of one profile overlap the reads of the next, and
       515 - L is even, so both fall in one bank. With L = 5, cycle S + 774
       reads bin 0 and writes bin 510, both in the even bank.
     - low
     - L is fixed at 3, as in release 2.1, and the specification gives the
       reason under Averager banks.
     - the banked wrapper's assertion that a cycle's two accesses use
       different banks, in every bench run on both kits
   * - D5
     - The plan asked for a flat skew of at most 0.5 ns, but the clock plan
       clocks the macros up to 0.3 ns ahead of the flops for their input
       hold, and release 2.1 measured 0.571 ns with that structure.
     - medium
     - The skew limit stays 0.6 ns. The records give the flops' skew and the
       macros' lead separately.
     - ``make clock-tree-check`` on release 3.0's layout, and its record in
       runs/

The review also found that the specification gave D only up to 222 samples,
from the largest unflagged estimate. A flagged estimate at p = WL - 1 = 223 is
57,088, so D reaches 223 (low). The specification now gives D as -223 to 223,
and the bench case ``delays`` holds receivers at D = -223 and D = +223, alone
and back to back, with their profiles against the model on both kits.

Review of the release 3.0 RTL
-----------------------------

The RTL changes of release 3.0 (the two-half and banked wrappers on both kits,
the averager, the record buffer, the partition, its port, the memory test
port, the top and the ID) were reviewed by a reviewer who had not written
them. The review read the RTL against the interface document, the
specification's sections on memories, averager banks and clock gates, and the
kits' behavioural models of the macros. It ran the bench cases ``mbist`` and
``delays`` on the RTL with both kits' models, which pass, and a short directed
testbench of the top that watches the macro pins. It ran no netlist, no other
bench case and no coverage or mutants. Cycles below are ``clk`` cycles at the
top's pins, and r is the first cycle with ``rst_n`` high.

The bank schedule held in every case that the review worked through. Bin k is
read at S + 261 + k and written at S + 264 + k, the last write of a profile
(S + 775) comes before the next profile's first read (S + 776), and the first
readout read reaches the banks at S + 777. The first repetition reads nothing.
The functional enables are low at the edges on both sides of every BIST_EN
change that ``mbist_en`` causes, a one-cycle pulse included. Each bank keeps
its output until its next read, and the bank of the last read selects the
data. Selects 0 to 31, their layouts, zero bits and 8-cycle latency match the
interface on both kits. The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A memory test access in flight when ``rst_n`` falls reaches a macro in
       the cycle before its BIST enable falls. With writes of select 2 in
       every cycle and ``rst_n`` falling 3 ns after edge e, the even I bank of
       receiver 0 writes word 7 at edge e + 2 with A_BIST_EN and A_BIST_MEN
       high, and A_BIST_EN is low at e + 3, because the partition's reset
       clears the BIST enable and the test enables at the same edge. The
       record buffer half (select 0) does the same, and the log (select 24)
       drops BIST_EN and MEN together at once, after an access at edge e. The
       wrappers' assertions are disabled in reset, so no bench run sees it.
     - medium
     - Fixed. The test enables still clear at once, and the BIST enables
       follow them without a reset. In the partition ``test_on``,
       ``test_on2`` and ``test_on3`` shift from the port register in the top,
       which the reset clears at once, so BIST_EN falls at e + 4, two cycles
       after the access at e + 2, as after a fall of ``mbist_en``. In the log
       BIST_EN follows the cleared enable one edge later and falls at e + 2,
       two cycles after the access at e. All three stages hold zero from the
       third cycle of the reset. A directed simulation with ``rst_n`` falling
       0 to 12 cycles into a stream of writes and reads of selects 0, 1, 2
       and 24 found 89 accesses next to a BIST_EN change before the fix and
       none after, on both kits.
     - ``test=mbist``, in which ``rst_n`` falls 1 to 10 cycles after the last
       write or read of a stream on every averager bank, every record buffer
       half and the log. The IHP wrappers' check of the cycles around a
       BIST_EN change runs through each reset, and the bench expects no
       answer to the aborted reads and reads back every word whose write
       had finished. The same run cuts such streams with an ``rst_n`` of 40
       cycles, and with ``mbist_en`` falling in reset cycles 0 to 15.
   * - R2
     - With ``mbist_en`` held high through ``rst_n``, the port answers at
       different times after release. A read of select 2 presented in cycles
       r + 1 to r + 5 returns 0 at c + 8 on both kits, and from r + 6 it
       returns the word. A read of select 24 returns the word from r + 3, but
       at r + 3 it reaches the log in the cycle in which the log's BIST
       enable rises, and the assertion in the IHP ``prd_ram_1p`` fails. The
       interface gives no rule for memory test across a reset.
     - low
     - Fixed. The interface keeps the port idle to r + 9, and every macro
       answers from r + 10. With ``rst_n`` rising at a falling ``clk`` edge,
       as the bench raises it, a record buffer half and an averager bank
       answer a read from r + 4 and the log from r + 3, on both kits. Because
       ``test_on`` has no reset, the datapath enables stay low from the first
       cycle out of reset, where the record buffers used to write one sample
       word. The log now takes a memory test access only while its enable is
       high in the access's cycle and in the cycles on either side, so an
       early read returns 0 and no longer reaches the log beside the rise.
     - ``test=mbist`` on both kits, which holds ``mbist_en`` high through
       ``rst_n``, writes or reads a bank, a record buffer half or the log
       first in cycle r + 10, and reads back every word of the 25 macros
       after the last reset. It also lowers ``mbist_en`` in the reset and
       raises it again in r + 1 or r + 2, with the first access of each
       macro kind in r + 10.
   * - R3
     - A memory test write on port A and a read on port B of one record
       buffer word in the same cycle have no outcome in the interface. With
       word 5 holding 0x1111 and a write of 0x2222 beside the read, both
       kits' models return 0x1111 in this run, and the sky130 model prints
       its warning of a simultaneous write and read of one address, whose
       result the kit does not define.
     - low
     - Fixed in the interface. A row under Where requests meet makes the
       port B data of that word undefined, and the controller must not read
       a word on port B in the cycle in which port A writes it.
     - no test, because the outcome is undefined and the controller must
       not do it. ``test=mbist`` reads port B beside port A writes only at
       other words.
   * - R4
     - Found by the bench case of R1 and R2, not by the review. With
       ``mbist_en`` held high through ``rst_n``, the partition's copy of
       ``mbist_en`` was cleared by the reset, so the datapath enables rose
       for a few cycles after it. At r + 6 each record buffer wrote a sample
       into word 1 (a_men and a_wen high) while the memory test still owned
       the macros, and the read-back of word 1 failed on all 16 record
       buffer halves, on both kits.
     - medium
     - Fixed. The partition takes ``mbist_en`` without a reset of its own
       from the top's port register, which the reset clears at once and
       which leaves reset ahead of the partition. With ``mbist_en`` held
       high, the partition's hold on the datapath is then up before its
       datapath leaves reset, so no record buffer word is written.
     - ``test=mbist`` on both kits, which reads back every word of the 25
       macros after the resets with ``mbist_en`` held high

Review of release 3.1
---------------------

Release 3.1 changes no function. Its only RTL change is in the memory
wrappers' simulation checks (commits ``01d9808``, ``1cb4a0b`` and
``9b463ba``): the start counter moved from an assertion's action into code
inside ``ifndef SYNTHESIS``, each wrapper reports an error at the end of a run
in which its checks never started, and synthesis and the equivalence reference
read the RTL with its assertions. A reviewer who had not written it read it
against the interface document and the specification's sections on memories,
averager banks and resets. The review drove each wrapper from a directed bench
that gives ``rst_n`` cycle by cycle and breaks one rule at a chosen edge, in
the project's simulator and in Verilator with sign-off's options, ran the
locked bench in both on both kits' RTL at 7.5, 8.0 and 8.51 ns, synthesized
both IHP levels and the sky130 top before and after at 8 threads (the netlists
are byte-identical), and ran sign-off's design, bench, coverage and mutant
checks on both levels. It ran no equivalence proof and no gate-level run of the
top. Edges are counted from the first rising ``clk`` edge with ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Verilator, which sign-off uses for the bench, started the checks one
       edge later than the project's simulator and than release 3.0. With
       ``rst_n`` low at edges 1 to 8, a BIST_EN rise beside a port enable at
       edge 9 was reported by the project's simulator and passed in
       Verilator, on the 2P, 1P and banked IHP wrappers, and a write and read
       of one bank at edge 9 passed on the sky130 banked wrapper. The start
       flag was read in ``disable iff``, which Verilator evaluates before the
       edge's update and the other simulator after it.
     - low
     - Fixed (``212899f``). Each check reads the start condition in its body,
       where both simulators take the values from before the edge, so both
       start at edge 9.
     - the wrapper bench's cases ``eighth_edge`` (a rule broken at edge 8,
       which must pass, in ``make wrapper-checks``) and ``first_edge`` (at
       edge 9, which each wrapper must report, in ``make
       wrapper-checks-bad``). The difference itself shows only in Verilator,
       which no make target runs on the wrapper bench.
   * - W2
     - The specification said that the checks run from the eighth low edge,
       but that edge is never checked, at this release or at release 3.0.
       It also did not give the error at the end of a run whose checks never
       started.
     - low
     - Fixed in the specification (Memories and wrappers), which gives the
       edge after the eighth low edge and the end-of-run error.
     - ``eighth_edge`` and ``first_edge`` as in W1
   * - W3
     - The bad case of unstarted checks matched only the 2P wrapper's
       message. With the end-of-run checks of the 1P and the IHP banked
       wrappers deleted, ``make wrapper-checks-bad`` still passed.
     - low
     - Fixed (``0365bc0``). One bad case for each wrapper on the same run,
       each with that wrapper's own message, also for ``first_edge``.
     - ``make wrapper-checks-bad``, cases ``wrappers_unstarted_*_bad`` and
       ``wrappers_first_edge_*_bad``
   * - W4
     - A first reset shorter than eight edges followed by a long one leaves
       the cycles between them unchecked, and the run passes. With ``rst_n``
       low for 5 edges, high for 10 and low for 10, a BIST_EN rise beside an
       enable at edge 8 is not reported in either simulator, and the bank
       check behaves the same.
     - low
     - Not fixed, and named in the specification. An error at the release of
       such a short reset (``624b7d3``) was tried and taken back
       (``cd9bfc3``): from a random start state the top's reset pipeline can
       show a wrapper ``rst_n`` low and then high before the power-up reset
       arrives, and the locked bench then failed its ``resets`` cases on two
       of three random seeds in Verilator. The interface's minimum reset is
       16 ``clk`` cycles, and no bench run has such a first reset.
     - none. The gap is listed among the open points of the releases.
