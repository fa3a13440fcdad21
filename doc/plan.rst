Callirrhoe-PRD specification
============================

Callirrhoe-PRD is a four-receiver pulsed-RF profile detector. Each receiver
takes one complex sample per cycle, finds the rising edge of a pulse, measures
its delay against receiver 0 (the reference), resamples its own record by that
delay and adds the resampled profile of 512 complex bins into an average over
many repetitions. The top level ``prd_top`` holds the timer, the template
capture, the delay correction, the delay log, the registers and the AXI4-Stream
readout. The receiver partition ``prd_rx`` is hardened once and placed four
times (``u_rx0`` to ``u_rx3``). The block runs at 133 MHz (``clk`` at
7.5 ns) on IHP SG13G2 and is synthesized at 90 MHz for sky130 as the
reference, and both kits give bit-identical profiles with identical cycle
counts.

Release 3.1 is the 133 MHz grade of the single-port derivative. It has the
function of release 3.0 and is laid out again on release 3.0's outline, ports,
pin positions, supply stripes and macros, so the chip can take it in place of
release 3.0 with a faster clock. Release 3.0 is the single-port derivative
of the same two levels at 125 MHz. Each receiver holds its record buffer in
two two-port halves and its averages in single-port banks, so the block
places 25 SRAM macros on IHP where release 2.1 placed 13, and the outline is
derived again (see Memories and wrappers).

You find the ports, registers and their protocols in the Callirrhoe-PRD
interface document.

Receiver pipeline
-----------------

Every unit runs at one sample per cycle on ``clk`` with no stall, so every
latency in the receiver is fixed. Arithmetic is two's complement. The
operator ``>>>`` is an arithmetic shift right, which rounds toward minus
infinity.

Cycle numbering
~~~~~~~~~~~~~~~

Cycle *n* is the ``clk`` cycle in which a value is present at the top's pins,
and the value is sampled at the rising edge that ends that cycle. Sample *s* is
the sample at the ``rxN_*`` pins in cycle *s*. The top passes ``rxN_*`` to the
partition through buffers only, so the partition sees sample *s* at its own
pins in cycle *s* too.

Input stage
~~~~~~~~~~~

The sample is ``x(s) = {rx_q, rx_i}`` when ``rx_valid`` is high and zero when
it is low. A sample with ``rx_valid`` low also sets the receiver's sticky gap
flag, which is cleared when a run is armed.

Envelope
~~~~~~~~

The envelope is a 17-bit unsigned magnitude estimate::

   e(s) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)

where ``|-32768|`` is 32768.

Edge correlator
~~~~~~~~~~~~~~~

The correlator has ``TAPS`` taps (default 12, allowed 12 to 24). Each tap holds
a 5-bit code that selects a coefficient of zero or a signed power of two, so
every tap is a shift and an add. ``TAPS`` is set in the RTL package
``prd_pkg``, from which the top and the hardened partition both take it, so a
block of another size is built by changing it there.

.. list-table:: Tap code
   :header-rows: 1

   * - Bits [4:3]
     - Coefficient
   * - 00 or 10
     - 0
   * - 01
     - +2\ :sup:`e`, with e = bits [2:0]
   * - 11
     - -2\ :sup:`e`, with e = bits [2:0]

The output is exact, 30 bits signed, with no rounding. Tap 0 multiplies the
oldest sample::

   y(n) = sum over k = 0 .. TAPS-1 of c(k) * e(n - TAPS + 1 + k)

Template capture and quantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture command is accepted only in IDLE. The top then takes the next
accepted trigger T (see Trigger rules) and captures the envelope of receiver 0::

   t(k) = e(T + CAP_OFF + k),  k = 0 .. TAPS-1

The template is made zero-mean without a division, and then quantized so that
its largest tap has exponent 7:

#. Form ``total = t(0) + ... + t(TAPS-1)`` and
   ``d(k) = TAPS * t(k) - total`` (signed).
#. Find ``m = max over k of |d(k)|``. If m = 0, every tap is zero.
#. Otherwise let ``h = floor(log2(m))``. A tap with ``d(k) = 0`` is zero.
   Every other tap gets ``ex = floor(log2(|d(k)|)) - (h - 7)``. If ex is
   negative the tap is zero, else its code is the sign of ``d(k)`` with
   exponent ex (0 to 7).

A zero tap gets code 0, which TMPL_RD then reads.

The taps are loaded into all four partitions, one tap per cycle, and the run
state returns to IDLE. A gap sample (``env_valid`` low) inside the capture
window sets a status bit but does not stop the capture. A capture that memory
test stops while its taps are loaded leaves each tap with its old or its new
code, so capture or load the template again after memory test. You can also load taps
one at a time through the TMPL_WR register while the block is idle.

Peak and fraction
~~~~~~~~~~~~~~~~~

The edge window holds the correlator outputs ``y(T + WS + p)`` for window
positions p = 0 to WL - 1. The peak is the first strict maximum, so a later
equal value does not replace it. Three values are kept:
``y_m`` at p - 1 (which lies before the window when p = 0), ``y_0`` at p and
``y_p`` at p + 1.

The estimate is flagged, with fraction ``q = 0``, when any of these holds:

* p = 0 or p = WL - 1, so the peak lies at the edge of the window
* ``y_0 < THRESH``, as a signed 32-bit compare with y sign-extended

Otherwise, with ``a = y_0 - y_m`` (always positive) and ``b = y_0 - y_p``
(never negative), the parabolic fraction is::

   q = trunc(256 * (a - b) / (2 * (a + b)))

where trunc rounds toward zero, so q lies in -127 to 128. The estimate is
``256 * p + q``, unsigned Q8.8 in 16 bits. A flagged estimate is ``256 * p``
and is used like any other.

The divider delivers at least two quotient bits per cycle, so the estimate's
latency does not depend on the data.

Corrected delay
~~~~~~~~~~~~~~~

The top subtracts the reference estimate from each receiver's::

   d(n) = est(n) - est(0)

as signed Q9.8 in 17 bits, so ``d(0)`` is always zero. The resampler splits it
into an integer part ``D = d >>> 8`` and a fraction ``mu = d & 255``.

An estimate lies between 0 and 57,088. The largest unflagged estimate is
56,960 (p = 222 with q = 128), and a flagged estimate at p = WL - 1 = 223 is
57,088. The corrected delay therefore lies in -57,088 to 57,088, and D in
-223 to 223, with ``mu = 0`` at both ends. Releases up to 2.1 gave 222 as the
upper end, which left out the flagged estimate at the window's last position.

Farrow resampler
~~~~~~~~~~~~~~~~

Bin k (0 to 511) of receiver n is a cubic Lagrange interpolation at
``m + mu/256``, with ``m = T + WS + k + D``, over the samples ``x(m-1)`` to
``x(m+2)``. I and Q are resampled separately as signed 16-bit values. The
coefficients are six times those of the polynomial, so they are integers::

   C3 = -x(m-1) + 3*x(m) - 3*x(m+1) + x(m+2)
   C2 = 3*x(m-1) - 6*x(m) + 3*x(m+1)
   C1 = -2*x(m-1) - 3*x(m) + 6*x(m+1) - x(m+2)
   C0 = 6*x(m)

The polynomial is evaluated in Horner form, with each product truncated by an
arithmetic shift::

   v2 = C2 + ((C3 * mu) >>> 8)
   v1 = C1 + ((v2 * mu) >>> 8)
   v0 = C0 + ((v1 * mu) >>> 8)
   r  = (v0 * 43691 + 2**17) >>> 18

The constant 43691 / 2\ :sup:`18` is 1/6 rounded, and the result r is 18 bits
signed. Every intermediate fits 22 bits signed. With ``mu = 0`` the result is
exactly ``x(m)``. Each multiply-add is its own pipeline stage, because the
multipliers must take one complex sample per cycle.

Coherent averager
~~~~~~~~~~~~~~~~~

The averager keeps 512 bins of 32-bit I and 32-bit Q in two separate
memories. Each memory is held in an even and an odd bank, and bin k lies in
bank k mod 2 at word k div 2 (see Averager banks). The first repetition of a
run writes ``acc(k) = r(k)``, sign-extended to 32 bits, and every later
repetition adds ``acc(k) = acc(k) + r(k)`` in 32-bit two's complement. A run
holds 1 to 16,384 repetitions, so an 18-bit result summed 2\ :sup:`14` times
fits 32 bits. The first repetition does not read the memories, because it adds
nothing to what it would read. From release 2.1 on, a readout read that the
memory test sequence holds off (``mbist_en`` rising while bin reads are in
flight) returns no word on the return bus, as no macro is read.

Repetition schedule
-------------------

A repetition starts with an accepted trigger at cycle T. The top's timer drives
the same schedule to all four partitions over pipelines of equal depth, so the
windows of all receivers end in the same cycle. In the table, S = T + WS is the
window's first sample and L = S + WL - 1 its last. The names are the
localparams that state each latency in the RTL.

.. list-table:: Repetition schedule for trigger T
   :header-rows: 1
   :widths: 46 24 30

   * - Event
     - Cycle
     - Latency
   * - Edge window at the receiver pins
     - S to L
     -
   * - Profile strobe ``sch_prof`` at the partition pins
     - S + 4
     - ``TRIG_TO_SCH_PROF``
   * - Estimate on the partition's output register
     - L + 14
     - ``ESTIMATE_LATENCY``
   * - Corrected delay at the partition pins
     - L + 17
     - ``EST_TO_DLY``
   * - Corrected delay in every resampler's pending register
     - L + 18
     - ``DELAY_CAPTURE_LATENCY``
   * - Active delay loaded for the profile
     - S + 251
     -
   * - Record buffer reads, 515 in all
     - S + 253 to S + 767
     - ``PROFILE_FIRST_READ``, ``PROFILE_LAST_READ``
   * - Bin k read from the averager, from the second repetition of a run on
     - S + 261 + k
     -
   * - Bin k written into the averager
     - S + 264 + k
     - ``BIN_UPDATE_LATENCY``
   * - REP_COUNT counts the repetition
     - S + 772
     -
   * - Earliest next accepted trigger
     - T + 515
     -

Read j (0 to 514) of a profile takes sample ``T + WS + D - 1 + j`` in cycle
S + 253 + j, so the first three reads fill the cubic window and bin k reads
its newest sample ``x(m+2)`` in cycle S + 256 + k, whatever the delay. This
fixed offset of 256 cycles from window position S + k to the read is what the
instrument's profile calibration assumes.

When the last repetition of a run was triggered at T, the first readout beat
is offered in cycle S + 783 (``TRIG_TO_FIRST_BEAT``), whichever receivers the
readout mask selects. That is 8 cycles after bin 511 is written, so the fixed
latency around the 512-cycle profile is WS + 271 cycles. You can use this to
turn a measured time from trigger to first beat into the averagers' update
rate.

Read offset
~~~~~~~~~~~

The offset of 256 samples is the sum of three parts:

* 224 samples for the longest window, because the delay is known only after
  the window's last sample
* 24 cycles for the delay loop, from the window's last sample to the delay in
  every resampler
* 8 cycles for loading the active delay, reading the record buffer and
  filling the cubic window

The delay range of -223 to 223 samples fits the 512-word record buffer. At
D = -223, read 0 of a profile takes a sample that reached the pins 477 cycles
before, and at D = 223 read 514 takes one from 31 cycles before, so every read
finds a word of the 512 written last.

Delay loop
~~~~~~~~~~

The delay loop runs from the sample that ends the edge window at the receiver
pins, through the top, to the pending-delay register in all four resamplers.
It must not exceed 24 register stages. The loop crosses the block's width
twice at ``clk``, so the top may not add repeater stages beyond those listed.

.. list-table:: Delay loop
   :header-rows: 1

   * - Stage
     - Register stages
   * - Receiver input register
     - 1
   * - Envelope
     - 2
   * - Correlator
     - 3
   * - Peak and fraction (peak tracking 1, differences 1, divider 5)
     - 7
   * - Estimate output register (``est_*``)
     - 1
   * - Top: capture beside each partition, subtract, drive beside each
       partition
     - 3
   * - Delay capture in the pending-delay register
     - 1
   * - Total
     - 18
   * - Margin
     - 6
   * - Bound
     - 24

The peak and fraction were budgeted at 9 stages, and the divider's two
quotient bits per cycle bring them to 7, which leaves a margin of 6.

Trigger rules
~~~~~~~~~~~~~

A trigger event is a cycle T with ``trig`` high after a cycle with ``trig``
low. With TRIG_POL set to 1 it is a cycle T with ``trig`` low after a cycle
with ``trig`` high. Let r be the first cycle with ``rst_n`` high at the pin.
The ``clk`` domain leaves reset in cycle r + 2, and ``trig`` counts as high in
every cycle before that. TRIG_POL is 0 after reset, so a level held through
reset makes no event. An event is accepted only when all of these hold:

* the run is ARMED and fewer than N of its triggers have been accepted, or
  the run is in CAPTURE and still waiting for its capture trigger
* T is at least 515 cycles after the previous accepted trigger
* T is at least r + 512, and at least f + 512 where f is the first cycle with
  ``mbist_en`` low after it last fell, so no profile reads a word written
  before
* ``mbist_en`` is low in cycle T

Every other event outside reset is ignored and counted in TRIG_IGN. That
includes events in IDLE, during readout, too early, and while memory test is
enabled. An event during reset is neither taken nor counted.

WS is limited to 255, so the latest profile start is T + 508. Each
repetition's profile has therefore started before another trigger can be
accepted, and the resampler needs only one pending and one active delay.

Trigger polarity
~~~~~~~~~~~~~~~~

A write of TRIG_POL applies from a ``clk`` cycle W, which lies before the
write's ``cfg_ack`` rises. The event test for cycle T compares ``trig`` in
cycles T - 1 and T, and both are judged by the polarity that holds for T. That
is the old polarity for T < W and the new one for T >= W. An edge in cycle W is
therefore an event only if it has the new polarity. A level held across W
gives no event in either polarity, so a write makes no event by itself in any
run state. The same events start repetitions and captures and are counted in
TRIG_IGN.

Throughput
~~~~~~~~~~

Inside a profile, every cycle updates one bin in every receiver, which is
4 x 133.33 = 533.3 Msample/s at 7.5 ns. Back-to-back repetitions sustain
512/515 of that, 530.2 Msample/s. No design with one read port on the record
buffer can do better once the integer delay grows between repetitions,
because the new window then needs 515 samples that no earlier read has
fetched. Sign-off requires at least 533 Msample/s inside a profile from the
bench's measured cycles. At 125 MHz, in releases 2.0 to 3.0, the same
cycles give 500 and 497.1 Msample/s.

Averager banks
~~~~~~~~~~~~~~

Bin k of I and of Q lies in bank k mod 2, at word k div 2. Within a profile
the bins follow one another in consecutive cycles, and bin k is read in cycle
S + 261 + k and written back three cycles later, in S + 264 + k. In every
cycle the read of bin k therefore meets the write of bin k - 3, which lies in
the other bank. Each access enables only its own bank. The first repetition of
a run writes without reading, and a readout reads the bins in order while no
profile runs, so neither ever asks one bank for two accesses.

The latency from read to write is fixed at 3, because the next profile's reads
follow the writes closely. At the minimum spacing of 515 cycles the last write
of a profile (bin 511, S + 775) comes one cycle before the first read of the
next (S + 776). With a latency L, the write of bin k of one profile meets the
read of bin j of the next where k - j = 515 - L. An even L puts the read and
the write of each cycle inside a profile in one bank. An odd L of 5 or more
makes 515 - L even and at most 510, so a write and a read of the same parity
meet. With L = 5, cycle S + 774 would read bin 0 of the next profile and write
bin 510, both in the even bank (Callirrhoe-PRD design review, row D4). Three
cycles are also the shortest read, register and add, and a longer trigger
spacing only moves the next profile's reads later.

Every bank's enable stays low in the cycle before and the cycle after a change
of ``mbist_en``, as the IHP macros require (see Memories and wrappers).

Runs
----

A run of N repetitions is armed by a register write. The run state is one of
four:

.. list-table:: Run states
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - IDLE
     - 0
     - No run. Registers, template writes and commands are accepted.
   * - CAPTURE
     - 1
     - A template capture waits for its trigger, captures, quantizes and
       loads the taps. It returns to IDLE when the last tap is loaded, and
       the state reads IDLE from cycle T + CAP_OFF + 3 TAPS + 15 (51 cycles
       after T + CAP_OFF at 12 taps, 87 at 24).
   * - ARMED
     - 2
     - Accepted triggers start repetitions. The state reads READOUT from
       cycle S + 772 of the N-th repetition, so a rise of ``mbist_en`` in
       S + 770 or later meets the readout. The readout's first bin read
       reaches the averagers after bin 511 is written. With a readout mask
       of 0 the state returns to IDLE in cycle S + 772 instead.
   * - READOUT
     - 3
     - The 512 bins of each receiver that the readout mask selects stream
       out, lowest receiver first. The state returns to IDLE when the last
       beat is taken.

Arming copies REPS, WS, WL (clamped to 32 to 224), THRESH and the readout
mask RO_MASK into working registers, so a write during a run or its readout
takes effect at the next run. ARM and CAPTURE are ignored outside IDLE and while
``mbist_en`` is high. ARM wins when both are written at once.

A command acts in the ``clk`` cycle W in which the block performs its write,
the same cycle from which a write of TRIG_POL applies (see Trigger polarity).
An ARM or CAPTURE is ignored when ``mbist_en`` is high at the pin in cycle W or
in cycle W - 1. A trigger event in cycle W of an ARM or a CAPTURE is ignored
and counted, in the new run's TRIG_IGN for an ARM, and a capture can take an
event from cycle W + 1 on. Raising ``mbist_en`` stops a run or a capture, returns the
state to IDLE and loses the averages. During readout it closes the stream
instead, and the state returns to IDLE when the closing beat, or a last beat
with ``tlast`` where no closing beat follows, is taken. The rise acts two
cycles after it reaches the pin, as the interface document gives.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the register port's
``reg_clk`` side. Each asserts asynchronously and is released through a
two-flop synchronizer in the top, which ``test_mode`` bypasses.

The partitions reset synchronously. A register pipeline in the top, of equal
depth to all four, drives their ``rst_n``, and each partition registers it once
more at its boundary (``RESET_LATENCY`` = 1). All four leave reset in the same
cycle, r + 5, so their sample counters agree.

A reset of one domain alone behaves as follows:

* ``rst_n`` clears everything on ``clk`` (registers, run state, counters,
  template, delay state, log pointer, memory test pipelines) and stops the
  stream. It also holds the register port in reset, because the port cannot
  complete a transfer without its ``clk`` side.
* ``reg_rst_n`` clears only the register port. The register file, the run and
  the datapath go on. The port's ``clk`` side sees the reset through a
  synchronizer and abandons the transfer in flight.

The averages and the log entries are held in SRAM and are not cleared. What a
reset does to a register transfer is given in the interface document.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles (120 ns)
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (320 ns)

``rst_n`` clears the top's synchronizer and reset pipeline at once, and the
partitions are in reset from the second ``clk`` edge, so every ``clk`` register
with a reset is cleared within two cycles. The stages that carry each
partition's memory test enable to its macros' BIST enables, and the stage
before the log's BIST enable, have no reset and shift the cleared enable,
so the BIST enables fall two cycles after the last memory test access, as
after a fall of ``mbist_en`` (see the interface document, Memory test port).
They hold zero from the third cycle of a reset. The same pulse holds the register
port's ``reg_clk`` side in reset. 120 ns spans three ``reg_clk`` periods,
which flushes that side's two-stage acknowledge synchronizer (it has no
reset) to zero, so both sides of the handshake start from idle.

``reg_rst_n`` clears the register port's ``reg_clk`` side at once. The ``clk``
side samples it through a two-flop synchronizer, sees it within three ``clk``
cycles and drops its acknowledge, and its request synchronizer, which has no
reset, reads zero two cycles later. The ``reg_clk`` side's acknowledge
synchronizer then needs two ``reg_clk`` edges. Eight ``reg_clk`` cycles cover
all of this with margin, so the port leaves reset with both handshake levels
low.

Clocks, modes and test
----------------------

.. list-table:: Clocks and modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
   * - ``func``
     - 7.5 ns (133 MHz)
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 0
   * - ``shift``
     - 50 ns
     - 50 ns
     - 1

``clk`` runs at 133 MHz in release 3.1, with every latency in cycles as in
release 3.0. Releases 2.0 to 3.0 ran it at 125 MHz (8.0 ns) and releases 1.0
to 1.2 at 117.5 MHz (8.51 ns), and the block still meets every target set for
those clocks. ``clk`` is the only clock inside the partitions, and
``reg_clk`` clocks only the register port's own side in the top. Setup is
checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% derates for on-chip variation. The clock uncertainty is
0.26 ns for setup and 50 ps for hold.

Every mode of both levels limits transitions to 0.8 ns on data paths and to
0.3 ns on clock paths (``set_max_transition -clock_path``). The clock tree is
built to meet 0.3 ns at the slow corner, and ``make clock-slew-check`` reads
the slew at every pin of every clock network in both modes and at every
corner.

In the ``func`` mode both levels hold ``scan_en`` and ``test_mode`` at 0 by
case analysis, the partition as well as the top, so that the mode times no
path from ``test_mode`` through a reset bypass. The ``shift`` mode holds both
at 1. Because case analysis also hides the transitions on the trees of these
two ports, the flow lifts it while it repairs design rules, and both levels
buffer the two ports.

The design is full scan with mux-D flops. Every chain stays within one clock
domain, and chains are stitched by location after the first placement. Clock
gates take ``scan_en`` on their test enable. In ``test_mode`` every
synchronizer and reset pipeline is bypassed, so the scan ports control every
reset directly.

Clock gates
~~~~~~~~~~~

Registers that hold their value for long stretches take their clock through
a gate (``prd_icg``), whose enable covers every cycle in which one of them
loads. Each register keeps its own load condition behind the gate, so an
enable that is open more often changes only power. Every gate takes
``scan_en`` on its test enable, and a gate over registers with a reset also
opens in reset. Release 2.1 added the gates of the Farrow resampler, the
averager, the record buffer's read side, the memory test copies and the
return buses, and those of the top's readout, memory test port, partition
ports, delay correction, template capture, timer settings, log inputs and
register transfers. Release 3.0 keeps every gate and its share, and release
3.1 synthesizes to release 3.0's netlists, so its gates and their flops are
the same. The flop counts in the table are taken from the routed netlists of
release 3.0's layout. Eight of them moved against release 2.1:

* ``u_avg.u_test_gate.u_cell`` went from 117 to 42, because test reads of
  the averager banks now use the shared read data register, and the banks
  have no port B and one address bit fewer.
* ``u_rbuf.u_test_gate.u_cell`` went from 85 to 69, because a test word of
  the record buffer is written from the low 16 bits of the test data.
* ``u_test_gate.u_cell`` of the partition and the four
  ``u_port*.u_test_gate.u_cell`` of the top went from 57 to 58, and
  ``u_mbist.u_test_gate.u_cell`` from 192 to 193, because the memory test
  select is one bit wider at each.

A gate's share on the workload is the number of workload cycles whose clock
edge it passes, over all the workload's cycles. The table gives the share
that the workload asks for at 8.0 ns, where it takes 21,572 cycles. Its 17
profiles read 515 words each (40.6%), its two readouts take 4,096 beats
(19.0%), each receiver returns 1,024 bins of them (4.7%), and its 17 edge
windows take 10.2%. Reset adds about 0.16%. At 7.5 ns the same workload
takes 21,611 cycles, so a share of a fixed number of cycles falls by less
than 0.1 point, and the workload run of release 3.1 measured every gate
within 0.13 point of its share. You measure the share from the activity of sign-off's
workload run as the toggle rate at the gate's ``GCLK`` pin over that at its
``CLK`` pin. The power
check (``make power-units``) fails where a gate's share exceeds the table's
by more than 2 points, where its flop count differs from the table's, where a
gate of the layout has no row, and where a row names a gate that the layout
lacks. A gate whose enable is stuck at 1 reads about 100%. The flops of a gate
are those whose clock comes through it, and spare flops with a tied clock are
not counted.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Level
     - Flops
     - Enable
     - Enabled on the workload (%)
   * - ``u_farrow.u_stage_gate.u_cell``
     - ``prd_rx``
     - 567
     - A record buffer word for a profile, or a bin in the stages
     - 40.6
   * - ``u_avg.u_pipe_gate.u_cell``
     - ``prd_rx``
     - 109
     - A bin ahead, in flight or due for writing, or a readout read
     - 45.3
   * - ``u_avg.u_read_gate.u_cell``
     - ``prd_rx``
     - 64
     - The cycle after an averager read or a memory test access
     - 40.4
   * - ``u_avg.u_test_gate.u_cell``
     - ``prd_rx``
     - 42
     - Memory test port enabled with a bank of the averager selected
     - 0.0
   * - ``u_rbuf.u_read_gate.u_cell``
     - ``prd_rx``
     - 71
     - Profile reads of the record buffer, and the two cycles after
     - 40.6
   * - ``u_rbuf.u_test_gate.u_cell``
     - ``prd_rx``
     - 69
     - Memory test access of the record buffer, and the cycle after
     - 0.0
   * - ``u_test_gate.u_cell``
     - ``prd_rx``
     - 58
     - Memory test port enabled at the partition's pins
     - 0.0
   * - ``u_return_gate.u_cell``
     - ``prd_rx``
     - 65
     - A word for the return bus, the cycle that clears it, or reset
     - 4.9
   * - ``u_tmpl_gate.u_cell``
     - ``prd_rx``
     - 92
     - Template tap load, or reset
     - 0.3
   * - ``u_peak.u_peak_gate.u_cell``
     - ``prd_rx``
     - 139
     - Edge window, and the cycle before it
     - 10.2
   * - ``u_peak.u_div_gate.u_cell``
     - ``prd_rx``
     - 175
     - Fraction and divider stages in flight
     - 0.5
   * - ``u_axis.g_entry[0].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 0
     - 1.9
   * - ``u_axis.g_entry[1].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 1
     - 1.9
   * - ``u_axis.g_entry[2].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 2
     - 1.9
   * - ``u_axis.g_entry[3].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 3
     - 1.9
   * - ``u_axis.g_entry[4].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 4
     - 1.9
   * - ``u_axis.g_entry[5].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 5
     - 1.9
   * - ``u_axis.g_entry[6].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 6
     - 1.9
   * - ``u_axis.g_entry[7].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 7
     - 1.9
   * - ``u_axis.g_entry[8].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 8
     - 1.9
   * - ``u_axis.g_entry[9].u_entry_gate.u_cell``
     - ``prd_top``
     - 64
     - A returned bin written into readout buffer entry 9
     - 1.9
   * - ``u_axis.u_skid_gate.u_cell``
     - ``prd_top``
     - 67
     - A beat taken from the readout buffer
     - 19.0
   * - ``u_axis.u_stream_gate.u_cell``
     - ``prd_top``
     - 128
     - A readout, or its start, or reset
     - 19.3
   * - ``u_mbist.u_return_gate.u_cell``
     - ``prd_top``
     - 65
     - A word on either half of the return bus, the cycle after it, or reset
     - 19.2
   * - ``u_mbist.u_test_gate.u_cell``
     - ``prd_top``
     - 193
     - Memory test port enabled, its log requests in flight, or reset
     - 0.2
   * - ``u_port0.u_data_gate.u_cell``
     - ``prd_top``
     - 53
     - A template word, delay, bin read or estimate for the partition, or reset
     - 5.2
   * - ``u_port1.u_data_gate.u_cell``
     - ``prd_top``
     - 53
     - A template word, delay, bin read or estimate for the partition, or reset
     - 5.2
   * - ``u_port2.u_data_gate.u_cell``
     - ``prd_top``
     - 53
     - A template word, delay, bin read or estimate for the partition, or reset
     - 5.2
   * - ``u_port3.u_data_gate.u_cell``
     - ``prd_top``
     - 53
     - A template word, delay, bin read or estimate for the partition, or reset
     - 5.2
   * - ``u_port0.u_test_gate.u_cell``
     - ``prd_top``
     - 58
     - Memory test port enabled, or reset
     - 0.2
   * - ``u_port1.u_test_gate.u_cell``
     - ``prd_top``
     - 58
     - Memory test port enabled, or reset
     - 0.2
   * - ``u_port2.u_test_gate.u_cell``
     - ``prd_top``
     - 58
     - Memory test port enabled, or reset
     - 0.2
   * - ``u_port3.u_test_gate.u_cell``
     - ``prd_top``
     - 58
     - Memory test port enabled, or reset
     - 0.2
   * - ``u_dcorr.u_estimate_gate.u_cell``
     - ``prd_top``
     - 136
     - Receiver 0's estimate, or reset
     - 0.2
   * - ``u_timer.u_settings_gate.u_cell``
     - ``prd_top``
     - 52
     - ARM, or reset
     - 0.2
   * - ``u_tmpl.u_work_icg.u_cell``
     - ``prd_top``
     - 231
     - Template capture and broadcast, a template write, or reset
     - 0.4
   * - ``u_tmpl.u_bank_icg.u_cell``
     - ``prd_top``
     - 204
     - Template capture and its two rotations
     - 0.0
   * - ``u_tmpl.u_code_icg.u_cell``
     - ``prd_top``
     - 60
     - Template tap write, or reset
     - 0.3
   * - ``u_log.u_input_icg.u_cell``
     - ``prd_top``
     - 112
     - A log write, a log read or memory test of the log
     - 0.1
   * - ``u_log.u_dout_icg.u_cell``
     - ``prd_top``
     - 64
     - Log macro read, by function or memory test
     - 0.0
   * - ``u_log.u_entry_icg.u_cell``
     - ``prd_top``
     - 64
     - Functional log read, or reset
     - 0.2
   * - ``u_regs.u_access_icg.u_cell``
     - ``prd_top``
     - 72
     - Address, data and read data of a register transfer
     - 0.5
   * - ``u_regs.u_file_icg.u_cell``
     - ``prd_top``
     - 93
     - Register write, or reset
     - 0.3

Memories and wrappers
---------------------

From release 3.0 on, each receiver holds six IHP macros and the top holds
one, 25 in all as placed. The record buffer is split into an I half and a Q
half at the same addresses, and each averager memory into an even and an odd
bank. The sky130 reference keeps the memories of release 2.1.

.. list-table:: Memories of release 3.0
   :header-rows: 1

   * - Use
     - Wrapper
     - IHP SG13G2
     - IHP count
     - IHP size (um)
     - sky130 reference
   * - Record buffer, I and Q halves (port A writes, port B reads)
     - ``prd_ram_2p``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 2 per receiver
     - 402.61 x 219.77
     - one sky130_sram_2kbyte_1rw1r_32x512_8 per receiver
   * - Averager I, even and odd bins
     - ``prd_ram_banked``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2 per receiver
     - 416.64 x 118.78
     - one sky130_sram_2kbyte_1rw1r_32x512_8 per receiver, with the bank as
       address bit 0
   * - Averager Q, even and odd bins
     - ``prd_ram_banked``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2 per receiver
     - 416.64 x 118.78
     - as averager I
   * - Delay log
     - ``prd_ram_1p``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1 in the top
     - 784.48 x 118.78
     - two sky130_sram_1kbyte_1rw1r_32x256_8
   * - Block
     -
     -
     - 25
     -
     - 14 macros for 13 memories, as in release 2.1

The sizes are those of the kit's LEF views. A receiver's six macros take
374,917 um\ :sup:`2`, where release 2.1's three 2P 512x32 (685.49 x
219.77 um) took 451,950 um\ :sup:`2`, and none is wider than 416.64 um.

Memories, clock gates and synchronizers sit behind the wrappers
``prd_ram_2p``, ``prd_ram_banked``, ``prd_ram_1p``, ``prd_icg`` and
``prd_sync``, which are selected at build from ``rtl/ihp/`` or
``rtl/sky130/``. The RTL above them is the same for both kits. It writes whole
words and uses read data only in the cycle after the read, and every macro
output is registered once beside the macro. The sky130 wrappers absorb their
macros' half-cycle read and reach the memory test port through the functional
ports. On IHP the ``*_DLY`` pins are tied high and the bit masks to all ones.

``prd_ram_2p`` is a two-port RAM of 512 words of 32 bits, kept as two 16-bit
halves. On IHP each half is one 2P 512x16, and both halves take the same
addresses and enables, so the record buffer behaves as one 2P 512x32. On
sky130 one 1rw1r 512x32 holds both halves, and a memory test write of one half
masks the bytes of the other.

``prd_ram_banked`` has one write port and one read port over 512 words. Word
k lies in bank k mod 2 at word k div 2 of that bank. On IHP each bank is one
1P 256x32, and an access enables only its own bank, so a bank that no access
needs in a cycle stays idle. On sky130 one 1rw1r 512x32 holds both banks with
the bank as address bit 0, writes take the read-write port and reads the read
port, so the reference keeps one macro for each averager memory. Because the
IHP banks have one port each, the write and the read of one cycle must use
different banks. The wrapper asserts this on both kits in every simulation,
outside memory test, and the averager's schedule keeps it (see Averager
banks).

Macro clocks are not gated. The memory enables save their power instead. The
IHP macros allow no access in the cycle before and the cycle after their BIST
enable changes, so every functional memory enable, each bank's included, is
held low for one cycle on each side of a change of ``mbist_en``. The IHP
wrappers assert this in every simulation, through every reset too, from the
edge after the eighth successive ``clk`` edge at which the wrapper's ``rst_n``
is low, since a start from random state can change BIST_EN before the reset
has cleared it. The banked wrappers' bank check starts at the same edge. A
wrapper whose checks never started reports an error at the end of the run. A
first reset shorter than eight edges followed by a long one leaves the cycles
between them unchecked, and no error marks it, because a random start state
can show a wrapper such a pulse before the power-up reset arrives.

``make wrapper-checks`` drives each wrapper at its pins, and it also breaks a
rule at the eighth low edge of an eight-cycle reset, which must pass. ``make
wrapper-checks-bad`` must fail each check once inside the first microsecond.
It must also fail, with each wrapper's own error, a rule broken at the first
edge after an eight-cycle reset and a run in which ``rst_n`` is never low at
eight successive edges, and fail the bench's memory test once on the
partition's BIST enable stages with their reset put back (row R1 of the
review). The memory test port reaches every macro through
its wrapper, with the select that the interface document gives for each of
the 25 IHP macros. The sky130 wrappers map each select onto their own macros,
by byte mask for a record buffer half and by address bit 0 for a bank, so both
kits return the same data.

Record buffer ports
~~~~~~~~~~~~~~~~~~~

The record buffer stays two-port, because it cannot be banked. At the minimum
trigger spacing of 515 cycles it is written in every cycle and read in every
cycle, so two single-port banks by sample parity would both be busy in every
cycle. A change of the delay's parity between back-to-back repetitions then
asks one bank for one access more than it has. With D = 3 and then D = 4,
read 514 of the first profile takes sample S + 516 in cycle S + 767, and read
0 of the next takes sample S + 518 in cycle S + 768. Both lie in the even
bank, which must also take one write in those two cycles. With D alternating
between odd and even, each bank falls one access behind at every second
repetition, so no write buffer of finite depth catches up (Callirrhoe-PRD
design review, row D1). The record buffer therefore keeps release 2.1's
schedule on two 2P 512x16.

Where release 3.0 departs
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 departs from the block's requirements in exactly two points,
because changing the memories and the outline is its purpose:

* The IHP memories are those of the table above, 25 macros as placed. The
  requirements name one 2P 512x32 record buffer and two 2P 512x32 averager
  memories in each receiver, 13 macros in all with the log.
* The outline is set again at release 3.0's RTL freeze, by the rules that set
  release 1.0's: 52% utilization in the partitions and 54% in the top, a die
  of about 2.5:1 with the partitions in a row along the south edge, plain
  channels of at most 40 um and the keep-out at the northeast corner. The die
  may take at most 5.9 mm\ :sup:`2`.

Every other requirement holds as written, among them the sky130 reference's
memories and the clocks, modes, edges, port budgets and targets. Every latency
seen at a port stays as in release 2.1. The block's ports change only in
``mbist_sel``, which grows to 5 bits, and the registers only in ID, which
reads 0x5052_4403 (revision 3), so that firmware and the chip's test program
can tell release 3.0 from earlier releases by one read.

Floorplan
---------

Utilization is standard-cell area plus macro area over the placeable area. In
a partition the placeable area is its core. In the top it is the die less
the partitions' outlines, the channels, the margins around the partitions and
the keep-out, none of which hold top cells. The outline is sized from a starting
utilization of 52% in the partitions and 54% in the top.

RTL freeze
~~~~~~~~~~

The RTL of release 3.0 is frozen at commit ``d554138`` (TAPS = 12), the RTL
that the outline below is derived from. Its netlists equal those of commit
``642deeb``, since the two RTL commits between them change only a comment and
a check that runs in simulation alone. The outline is fixed from here on, and
an RTL change needs a reason from a report, a review or a failing test.
Releases 1.0 to 2.1 kept the outline frozen at commit ``c347f0c`` (see the
Callirrhoe-PRD releases).

.. list-table:: RTL changes after the freeze of release 3.0
   :header-rows: 1

   * - Commits
     - Change
     - Reason
   * - ``d1bf425``, ``55ad5b8``, ``38387a3``
     - the BIST enables follow the cleared memory test enables through
       stages without a reset, the log takes a test access only while its
       enable is steady, and the partition takes ``mbist_en`` without its
       own reset
     - rows R1, R2 and R4 of the review of the release 3.0 RTL
   * - ``59c329f``, ``18662a7``
     - the wrappers' check of BIST_EN changes runs through reset and skips
       the first microsecond, and so does the check of a cycle's two banks
     - row R1, and the gate-level runs from random starts of the first
       whole sign-off run (``runs/signoff_3.0_first.rst``)
   * - ``248a5ce``, ``eebce5c``
     - both wrapper checks start once the wrapper's ``rst_n`` has been low at
       eight successive ``clk`` edges and stay on through every later reset,
       and synthesis and the equivalence reference read the RTL with its
       assertions ignored
     - the fixed microsecond depended on the bench's timescale and left the
       cycles from the power-up reset's release to 1 us unchecked
   * - ``01d9808``, ``1cb4a0b``, ``9b463ba`` (release 3.1)
     - the wrappers count the reset edges in code that synthesis skips
       (inside ``ifndef SYNTHESIS``), each wrapper reports an error at the
       end of a run in which its checks never started, with a wrapper bench
       case that must fail so, and synthesis and the equivalence reference
       read the RTL with its assertions
     - a run that never started the checks passed without a word, and the
       start counter wrote variables in an assertion's action
   * - ``212899f``, ``0365bc0``, ``9580eff`` (release 3.1)
     - the checks read their start condition inside the property, so every
       simulator starts them at the edge after the eighth low edge, and the
       wrapper bench fails each wrapper's own error for the start edge and
       for a run that never starts the checks
     - Verilator started the checks one edge late, and the case of unstarted
       checks matched only the 2P wrapper's error (review of release 3.1,
       rows W1 and W3)

The last ten commits change only checks that run in simulation, their
bench and the way synthesis reads them, and the netlists stay byte-identical.
The partition's netlist after the first three fills the frozen outline to
51.9%.

.. list-table:: Synthesized size at the RTL freeze of release 3.0 (IHP, slow corner)
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Standard-cell area (um\ :sup:`2`)
     - Macro area (um\ :sup:`2`)
   * - ``prd_rx``
     - 17,499
     - 2,152
     - 251,028
     - 374,917 (two 2P 512x16, four 1P 256x32)
   * - ``prd_top``, own logic
     - 7,905
     - 2,962
     - 234,571
     - 93,181 (one 1P 256x64)

The areas are those that the floorplan sums from the cells' LEF sizes. The
partition's standard-cell area counts the flops as synthesized, as every
release since 1.0 has done, and synthesis's own report, from the Liberty
areas, gives 250,959 um\ :sup:`2`. The top's area counts every flop at the
size of its scan twin, as the top has done since release 1.0. The scan swap
follows the floorplan, and with the twins the partition's cells take
282,264 um\ :sup:`2`.

Planned size
~~~~~~~~~~~~

The first estimate was about 83,000 cells as placed, 18,000 a receiver and
11,000 in the top. Release 2.1 held 21,344 cells a receiver and 14,077 in the
top, routed. Release 3.0's synthesis at the RTL freeze gives 17,499 cells in
the partition and 7,905 in the top. On the outline below the partition placed
19,493 cells and routed them to 21,078, and the top placed 11,868 and routed
13,581. The planned size of release 3.0 is therefore about 21,000 cells a
receiver and 13,600 in the top, about 98,000 in all (97,893 as routed).

.. list-table:: Cells of the routed partition by class, release 3.0 outline
   :header-rows: 1

   * - Class
     - ``prd_rx``
   * - Logic, port and repair buffers
     - 18,778
   * - Scan (scan enable and test mode trees)
     - 454
   * - Clock tree
     - 401
   * - Hold delay cells
     - 977
   * - Tie cells
     - 407
   * - Antenna diodes
     - 25
   * - Spare cells and their ties
     - 36
   * - Total
     - 21,078
.. list-table:: Cells as placed at 12 taps, routed databases of release 2.1, with release 2.0's block
   :header-rows: 1

   * - Class
     - ``prd_rx``
     - ``prd_top``
     - Block
     - Block, release 2.0
   * - Logic, port and repair buffers
     - 18,812
     - 10,739
     - 85,987
     - 87,514
   * - Scan (lockup latches, scan enable and test mode trees)
     - 488
     - 568
     - 2,520
     - 2,505
   * - Clock tree
     - 442
     - 653
     - 2,421
     - 2,539
   * - Hold delay cells
     - 1,121
     - 1,316
     - 5,800
     - 4,772
   * - Tie cells
     - 440
     - 308
     - 2,068
     - 2,036
   * - Antenna diodes
     - 5
     - 374
     - 394
     - 406
   * - Spare cells and their ties
     - 36
     - 119
     - 263
     - 263
   * - Total
     - 21,344
     - 14,077
     - 99,453
     - 100,035

The block columns count the partition four times. Sign-off's size check,
which leaves buffers and ties aside, planned 36,000 cells a partition. Each
tie cell drives up to eight tied pins within 60 um along a macro's pin edge.
The hold cells sit mainly on the SRAM inputs, whose hold is up to 1.38 ns at
the slow corner. The top's diodes stand beside the gates that the partitions
drive, whose drivers join the top's wires only through the partition's upper
layers, and beside the partition inputs that another partition drives.

Placement grid
~~~~~~~~~~~~~~

Partition origins, widths and channels are multiples of 19.68 um in x and
3.78 um in y. 19.68 um is the least common multiple of the 0.48 um vertical
track pitch and the 3.28 um TopMetal1 pitch, and 3.78 um is the row height.
Every copy of the partition then sees the same tracks and rows.

Partition outline
~~~~~~~~~~~~~~~~~

#. Cells and macros take 251,028 + 374,917 = 625,945 um\ :sup:`2`, which at
   52% need a core of 1,203,740 um\ :sup:`2`.
#. The die is four partitions wide and one partition plus the strip tall.
   With W and H the partition's width and height, a 2.5:1 die needs
   4 W + 157.44 = 2.5 (H + 192.78), with W x H fixed by the core, which gives
   W of about 913 um. On the grid this is 46 steps, 905.28 um, and the core is
   901.44 um wide. 45 steps would give a die of 2.36:1 and 47 steps 2.56:1.
#. The core height is 1,203,740 / 901.44 = 1,335.35 um, which rounds up to 354
   rows, 1,338.12 um, at 51.9%.
#. The scan swap after the floorplan replaces every flop by its scan twin,
   which takes 31,236 um\ :sup:`2` more, so the partition starts placement at
   657,181 um\ :sup:`2`, 54.5% of the core. Release 2.1's partition was sized
   the same way and also started above 52% after the swap.
#. The logic column west of the 416.64 um macro column is 484.80 um wide, and
   474.80 um without the macros' halo of 10 um.

The partition is 905.28 x 1,345.68 um, close to the first estimate of about
905 x 1,357 um. Its core sits four sites (1.92 um) inside the east and west
edges and one row inside the south and north edges, so no rail reaches the
outline.

The six SRAMs stand in one column against the east edge, each against the
core's east edge. From south to north:

.. list-table:: Partition bands
   :header-rows: 1

   * - Band or macro
     - Contents
     - Height (um)
   * - Input
     - input stage, envelope, correlator, peak and fraction, in the logic
       column
     - 22.68 beside the macros
   * - Record buffer I (2P 512x16)
     - mirrored, pins facing north
     - 219.77
   * - Record buffer channel
     - the pin nets of the record buffer's I half
     - 63.73
   * - Record buffer Q (2P 512x16)
     - mirrored, pins facing north
     - 219.77
   * - Resampler
     - record buffer read, Farrow resampler
     - 75.07
   * - Averager I even (1P 256x32)
     - mirrored, pins facing north
     - 118.78
   * - Averager I
     - read-modify-write of I, between the pins of both I banks
     - 104.24
   * - Averager I odd (1P 256x32)
     - unmirrored, pins facing south
     - 118.78
   * - None
     - the two bank pairs stand back to back
     - 9.74
   * - Averager Q even (1P 256x32)
     - mirrored, pins facing north
     - 118.78
   * - Averager Q
     - read-modify-write of Q, between the pins of both Q banks
     - 104.24
   * - Averager Q odd (1P 256x32)
     - unmirrored, pins facing south
     - 118.78
   * - Control and ports
     - template registers, schedule decode, readout and memory test
       pipelines, port registers
     - 43.76

The bands between the macros are shares of the 423.46 um that the macros leave
(0.05, 0.15, 0.18, 0.25, 0.02 and 0.25 below the six macros, the rest above),
rounded to rows, as in the first layout of release 3.0. They route on the
shorter core as well, so they are kept. Each averager band carries the pins of
both its banks, 372 pins in all. The logic column runs the full height on the
west, because Metal1 to Metal4 are blocked over the macros and every
north-south signal takes that column. A routing obstruction covers the 1.92 um
between the macros and the east edge, which the router otherwise used as a
shortcut between bands. The south pins lie under the input band. The north
pins lie within the west 300 um of the edge, above the logic column, at
60.00 um to 295.20 um from the partition's west edge.

Die and top strip
~~~~~~~~~~~~~~~~~

#. The partitions stand in a row along the south edge, 11.34 um (3 rows) from
   it, with a margin of 19.68 um at the west and east ends.
#. Channels are 39.36 um (2 grid steps), within the 40 um limit. The
   partition pitch is 944.64 um, and the partitions start at x = 19.68,
   964.32, 1,908.96 and 2,853.60 um.
#. The die width is 4 x 905.28 + 3 x 39.36 + 2 x 19.68 = 3,778.56 um.
#. The top's cells and the log need 234,571 + 93,181 = 327,752
   um\ :sup:`2`, which at 54% is 606,948 um\ :sup:`2` of placeable area.
#. A strip along the whole north edge, less the 100 x 100 um keep-out, needs
   (606,948 + 10,000) / 3,778.56 = 163.3 um, which rounds up to 44 rows.
#. The log (118.78 um tall) stands on a band of 16 rows (60.48 um) for its
   pins and receiver 3's nets, which needs 48 rows, 181.44 um. The strip is
   set by the log, at 48.5% utilization.
#. The die height is 11.34 + 1,345.68 + 181.44 = 1,538.46 um.

The die is 3,778.56 x 1,538.46 um, 2.46:1 and 5.81 mm\ :sup:`2`, within the
5.9 mm\ :sup:`2` that Where release 3.0 departs allows.

The strip holds, from west to east: the register port and timer, the template
capture above receiver 0, the delay correction in the middle, the AXI4-Stream,
memory test and clock pins in 600 um at the middle of the north edge, with
``clk`` at the centre (x = 1,889.28 um), and the log macro at the east end. The
100 um square keep-out at the northeast corner (x = 3,678.56 um, y = 1,438.46 um
and above) is reserved for the chip's process monitor. It holds no cells and no
routing below TopMetal1, and no top net passes it.

The log macro stands at x = 2,890.08 um, 4 um west of the keep-out, with its
pins facing south into the band. It covers all of receiver 3's north pin group
(2,912.64 um to 3,148.80 um) and reaches 22.56 um west of it, so receiver 3's
nets and the log's own turn west under its south-west corner. At global route
the gcells along the log's south edge near that corner ran out of horizontal
tracks: 20 gcell edges overflowed with a band of 13 rows, 16 with 14 rows and
4 with 15 rows. 16 rows routed with none, so the band takes 16 rows and the
strip 48.

Long buses run east and west on Metal3 and Metal5. Readout and memory test
share one 64-bit return bus in each half of the die, merged beside each
partition, because only one macro or partition answers at a time.

Frozen outline and pins
~~~~~~~~~~~~~~~~~~~~~~~

The outline above stays as it was set at the RTL freeze of release 3.0. A
later netlist keeps its 46 steps and 354 rows, and the utilization check
judges the floorplan, before the scan swap, against the 625,945 um\ :sup:`2`
that sized it. It fails where a later netlist fills the outline more than one
point above the 52% target, and where the judged stage already holds scan
flops.

Every port keeps its edge and its order along that edge from release 2.1,
whose pins are those of release 1.2. The flow reads them from a cut of
release 1.2's routed DEF of each level (``signoff/prd_top_1.2_cut.def`` and
``signoff/prd_rx_1.2_cut.def``, written by ``scripts/cut_def.py``) and moves
each edge with the outline. The partition's north pins keep their distance
to its west edge, and its south pins stay where they were. The top's west
pins keep their distance to its north edge, so they stay beside the strip,
and its north pins keep their distance to the centre of the north edge. The
sample ports stand under their partition pins, and ``clk`` at the centre.
The new bits of ``mbist_sel`` (``mbist_sel[2]`` of the partition and
``mbist_sel[4]`` of the top) stand beside the highest old bit, and the pins
beyond them on that edge step aside by one pitch each, up to the next gap.
The pin shapes and layers are release 1.2's. Because the outline and the pins
move, release 3.0 is not a drop-in for release 2.1, and sign-off holds no
level to release 1.2's outline.

Release 3.1 keeps release 3.0's outline, ports, pin positions and shapes,
supply stripes and macros, so it is a drop-in for release 3.0. Sign-off's
frozen table at each level holds the ports, pins, pin order, outline and
placement to a committed cut of release 3.0's routed DEF, written by
``scripts/cut_def.py``. The top's cut (``signoff/prd_top_3.0_cut.def``) holds
the four partitions and the log macro, and the partition's
(``signoff/prd_rx_3.0_cut.def``) its six macros. ``make frozen-start-3.0``
cuts the DEFs that ``make release-3.0`` builds and fails where either differs
from its committed cut.

Spare cells
~~~~~~~~~~~

Both levels hold groups of spare cells for metal-only fixes. A group stands
among the flops that a later register fix would touch, beside their clock
leaves and reset buffers, and holds two inverters, two NAND2, two NOR2, a mux,
a buffer and a scan flop, with every input tied low. The top has nine groups
(one for each of the register file, timer, template capture, delay
correction, memory test and log, and three along the readout), and the
register file's group holds two sets. The partition has three: its port and
control registers with the peak estimator's state, the record buffer's delay
and read control, and the averager's bin counter and enables with the return
bus pipeline. The spare flops are never on a scan chain, and their clocks and
resets are tied. The integration notes give the places of the groups.

Layers
~~~~~~

The partitions route signals on Metal1 to Metal5, and their power grid uses
Metal5 and TopMetal1. The top routes on Metal1 to TopMetal1. No level draws
TopMetal2, which belongs to the chip.

Power grid
~~~~~~~~~~

* Metal1 rails follow every row and connect straight to the TopMetal1
  stripes.
* Metal5 straps, 3 um wide every 20 um, run east and west over each macro.
  They cross the SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
  ``VSS!``), which are the macro's only supply connection, and join the
  TopMetal1 stripes above. Every supply pin shape of the six partition
  macros and of the log is crossed by a strap of its net.
* TopMetal1 stripes, 3.28 um wide, run north and south across the whole die,
  with ``VDD`` and ``VSS`` alternating every 52.48 um (16 TopMetal1 tracks)
  on a pitch of 104.96 um. Nine pitches make the partition pitch of
  944.64 um, so the partition's stripes, which are its supply pins, line up
  with the top's in every copy, and each channel falls between two stripes
  (Callirrhoe-PRD design review, row D3). The die holds 36 stripes of each
  net. The pitch of release 2.1 (111.52 um) does not divide the new partition
  pitch.
* The chip feeds the block from TopMetal2 straps. Sign-off takes its supply
  sources at their crossings with the TopMetal1 stripes, at the strap pitch
  stated in the integration notes, 288 points on each net.

Static IR drop may not exceed 3% of the supply on each rail. Because the drops
of the two levels add, the limit is split as 1.5% in the partition and 1.5%
in the top.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the north edge and runs as a balanced trunk
along the strip to the four partition clock pins and to the strip's own sinks.
Measured flat, from the ``clk`` port to any register or macro clock pin, the
insertion delay is at most 5.1 ns and the skew at most 0.6 ns.

The SRAMs' read takes most of the cycle (see Timing risks), and their data
inputs need a long hold at the slow corner. Macro clock pins are therefore
clocked up to 0.3 ns ahead of the flops, which helps both, and delay cells on
the macro inputs cover the rest of the hold. A later macro clock would make
hold worse. The skew budget is then split as follows: every flop clock pin at
both levels lies in a window of 0.3 ns, and the partitions' macro clock pins
arrive up to 0.3 ns before that window opens. The log's clock pins lie inside
the window, where the top's tree leaves them (1.97 ns against flops from 1.95
to 2.11 ns at the slow corner in release 1.0's flat timing).

Release 3.0 keeps this plan. The kit's slow Liberty gives the new macros the
same hold tables as the 2P 512x32 (up to 1.38 ns at the largest slews), so
their inputs need about the hold that release 2.1's layout met, up to 1.03 ns
at its pins. The flat skew limit therefore stays 0.6 ns. A limit of 0.5 ns
would not hold with the lead, because release 2.1's release run measured
0.571 ns with this structure, with the macros about 0.24 ns ahead
(Callirrhoe-PRD design review, row D5). The clock tree check and its record
give the skew over the flops and the macros' lead over them separately,
beside the flat skew over both.

Release 3.1 keeps the plan as well. In release 3.0 the flops' clock pins
spanned 0.323 ns, and some partition macros arrived up to 0.044 ns after the
earliest flop. In release 3.1 the partition's tree gives every macro clock pin
whose edge is slower than 0.2 ns at placement a ``sg13g2_buf_8`` of its own,
beside the leaf that drove it. The averager banks' clock pins had reached a
slew of 0.298 ns against the 0.3 ns limit, and the new buffers also bring
every macro ahead of every flop. The measured arrivals of the release run are
given in the integration notes.

Timing risks
------------

These paths set the margin of the block at 133 MHz. The figures are the worst
setup slacks by class over the flat design at the slow corner, which ``make
path-classes-7.5`` times on release 3.0's signed-off layout with ``clk`` at
7.5 ns. Release 3.1's own figures come from its release run.

.. list-table:: Worst setup slack by class at 7.5 ns on release 3.0's layout
   :header-rows: 1

   * - Class
     - Slack (ns)
   * - SRAM output
     - +0.296
   * - SRAM input
     - +3.253
   * - Clock gates
     - +1.228
   * - Partition ports
     - +0.843
   * - Correlator
     - +0.460
   * - Farrow
     - +0.262
   * - Peak and fraction
     - +0.263
   * - Averager
     - +0.514
   * - Register port
     - +1.027
   * - Other partition
     - +0.641
   * - Other top
     - +1.038

.. list-table:: SRAM reads at 7.5 ns, slow corner, with the share of the cycle
   :header-rows: 1

   * - Macro
     - Worst slack (ns)
     - Clock to output (ns)
     - With the 5% late derate (ns)
   * - Record buffer half (2P 512x16)
     - +0.296
     - 6.487 (86.5%)
     - 6.811 (90.8%)
   * - Averager bank (1P 256x32)
     - +1.193
     - 5.218 (69.6%)
     - 5.479 (73.1%)
   * - Delay log (1P 256x64)
     - +0.825
     - 5.180 (69.1%)
     - 5.439 (72.5%)

* SRAM read. The record buffer's read is the tightest path of the block, so
  each SRAM output goes straight into a register beside the pin.
* Farrow multipliers and the peak's fraction. Each multiply-add of the
  resampler is its own pipeline stage, because the multipliers must take one
  complex sample per cycle, and the divider delivers two quotient bits a
  cycle. These two classes keep about as much margin as the record buffer
  read.
* Resets and clock crossings. ``rst_n``, ``reg_rst_n`` and the crossings
  between ``clk`` and ``reg_clk`` are bounded to one ``clk`` cycle, 7.5 ns,
  in both modes (``set_max_delay -ignore_clock_latency``), so a reset reaches
  every register within the cycle in which it arrives and no crossing bit
  lags the handshake. The bound leaves no margin beyond the cycle. An early
  layout of release 2.0 missed a bound of 7.5 ns by 3 ps through the
  ``shift`` mode's reset bypass. The partition's setup repair has since run
  with ``test_mode`` free, so that it repairs the bypass inside each
  partition against the bound too.
* SRAM input hold, up to 1.03 ns at the slow corner, is covered by the early
  macro clock and by delay cells on the macro inputs (see Clock tree).

At 7.0 ns on the same layout four classes fail: the record buffer read
(-0.204 ns), the Farrow (-0.238 ns), peak and fraction (-0.237 ns) and the
correlator (-0.041 ns). With the derate the record buffer's read then takes
97.3% of the cycle, so a grade much faster than 133 MHz needs a faster record
buffer read than this macro gives at the slow corner. The figures of the
125 MHz grade are recorded in the Callirrhoe-PRD releases.
