Callirrhoe-PRD interface
========================

``prd_top`` takes four streams of complex samples on its south edge and a
trigger and a register port on its west edge. It returns averaged profiles on
an AXI4-Stream and offers its 25 SRAM macros to the chip's memory test
controller on its north edge. Inside, four copies of the receiver partition
``prd_rx`` do the signal processing, and their ports are given at the end. The
arithmetic, the repetition schedule and the cycle numbering that the ports
follow are given in the Callirrhoe-PRD specification.

Top ports
---------

Every budget is counted from the mean arrival of the port's clock at the
block's registers, with a minimum delay of 0. In timing, every input is driven
by ``sg13g2_buf_4`` and every port is loaded with 20 fF.

.. list-table:: South edge
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Budget
     - Function
   * - ``rxN_i[15:0]``, ``rxN_q[15:0]``, N = 0 to 3
     - in
     - ``clk``
     - input 3.0 ns
     - sample of receiver N, I and Q, two's complement
   * - ``rxN_valid``
     - in
     - ``clk``
     - input 3.0 ns
     - the sample is valid

Each receiver's group lies under its own partition.

.. list-table:: West edge
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Budget
     - Function
   * - ``trig``
     - in
     - ``clk``
     - input 3.4 ns
     - repetition trigger, on the edge that TRIG_POL selects
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - ``reg_clk``
     - input 18 ns
     - register request, write enable, word address, write data
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``reg_clk``
     - output 18 ns
     - acknowledge and read data
   * - ``reg_clk``
     - in
     -
     -
     - register port clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``reg_rst_n``
     - in
     -
     - asynchronous
     - active-low resets of the ``clk`` and ``reg_clk`` domains
   * - ``test_mode``
     - in
     -
     - static
     - bypasses synchronizers and reset pipelines for test
   * - ``scan_en``, ``scan_in[5:0]``
     - in
     -
     - shift mode
     - scan enable and chain inputs
   * - ``scan_out[5:0]``
     - out
     -
     - shift mode
     - chain outputs

.. list-table:: North edge
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     -
     -
     - 133 MHz (7.5 ns), at the middle of the edge
   * - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser[1:0]``
     - out
     - ``clk``
     - output 4.2 ns
     - profile stream
   * - ``m_axis_tready``
     - in
     - ``clk``
     - input 4.2 ns
     - stream back-pressure
   * - ``mbist_en``, ``mbist_sel[4:0]``, ``mbist_a_men``, ``mbist_a_wen``,
       ``mbist_a_ren``, ``mbist_a_addr[8:0]``, ``mbist_b_men``,
       ``mbist_b_ren``, ``mbist_b_addr[8:0]``, ``mbist_din[31:0]``
     - in
     - ``clk``
     - input 4.2 ns
     - memory test port
   * - ``mbist_dout[63:0]``
     - out
     - ``clk``
     - output 4.2 ns
     - memory test read data

No port accepts a transfer while the logic behind it is in reset. Triggers,
samples, stream beats and memory test accesses belong to the ``clk`` domain,
and register transfers need both domains out of reset.

Samples and trigger
-------------------

A sample is taken from ``rxN_*`` in every ``clk`` cycle, and a sample with
``rxN_valid`` low counts as zero. ``trig`` is sampled in every cycle, and a
trigger event is its rising edge, or its falling edge when TRIG_POL is 1. The
trigger rules, the schedule that follows an accepted trigger and the cycle of
every bin are given in the specification.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. Every transfer is one 32-bit word at a word address.

#. You drive ``cfg_we``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and
   raise ``cfg_req`` in the same cycle or later.
#. The block performs the access in the ``clk`` domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` is valid for as long as
   ``cfg_ack`` is high.
#. You lower ``cfg_req`` after you see ``cfg_ack`` high, and may then change
   the address and data.
#. The block lowers ``cfg_ack``. You may raise ``cfg_req`` for the next
   transfer once you see ``cfg_ack`` low.

Hold ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable while ``cfg_req`` is
high. The port takes them at the ``reg_clk`` edge at which it first samples
``cfg_req`` high, and then needs 5 or 6 ``reg_clk`` cycles to raise
``cfg_ack``. ``cfg_ack`` falls at the first edge at which the port samples
``cfg_req`` low. The block performs one transfer at a time, so two register
accesses never meet in one cycle. A write has taken effect before its
``cfg_ack`` rises.

Registers
~~~~~~~~~

Addresses are word addresses on ``cfg_addr[7:0]``. A read of an unlisted
address, or of a write-only register, returns 0. A write to an unlisted
address or to a read-only register is acknowledged and ignored. Bits outside
the listed fields read 0. Every register is on the ``clk`` side and takes its
reset value under ``rst_n``. The table counts the cycles in which a
repetition's results show from L = S + WL - 1, the cycle of the window's last
sample, and those of a gap flag from the cycle s of the gap sample.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 14 6 14 58

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5052_4403
     - [31:8] block identifier 0x505244, [7:0] revision
   * - 0x01
     - CTRL
     - WO
     - 0
     - [0] ARM, [1] CAPTURE. Writing a 1 gives the command, which is
       ignored outside IDLE and while ``mbist_en`` is high (in the write's
       cycle or the one before, see Runs in the specification). ARM wins
       when both are set.
   * - 0x02
     - STATUS
     - RO
     - 0
     - [1:0] run state (0 IDLE, 1 CAPTURE, 2 ARMED, 3 READOUT),
       [2] RO_ABORT, [3] a gap sample fell inside the last capture window
       (from cycle s + 6), [7:4] sticky gap flags of receivers 0 to 3 (from
       cycle s + 3), [11:8] estimate flags of receivers 0 to 3 in the last
       repetition (from cycle L + 16), [12] ``mbist_en``
   * - 0x03
     - REPS
     - RW
     - 0
     - [13:0] number of repetitions in a run, less one (N = 1 to 16,384)
   * - 0x04
     - WIN_START
     - RW
     - 0
     - [7:0] window start WS, in samples after the trigger
   * - 0x05
     - WIN_LEN
     - RW
     - 224
     - [7:0] window length WL. A run uses it clamped to 32 to 224.
   * - 0x06
     - THRESH
     - RW
     - 0
     - [31:0] peak threshold, signed
   * - 0x07
     - CAP_OFF
     - RW
     - 0
     - [7:0] capture offset, in samples after the capture trigger
   * - 0x08
     - REP_COUNT
     - RO
     - 0
     - [14:0] repetitions completed in the current or the last run. A
       repetition triggered in cycle T is counted in cycle T + WS + 772,
       when its profile has been averaged, so during back-to-back
       repetitions the count lags the accepted triggers by one or two.
   * - 0x09
     - TRIG_IGN
     - RO
     - 0
     - [15:0] trigger events ignored since the last ARM, saturating at
       65,535
   * - 0x0A
     - TMPL_WR
     - WO
     - 0
     - [12:8] tap index, [4:0] tap code. Loads the tap into all four
       partitions. Ignored outside IDLE or for an index of TAPS or above.
   * - 0x0B
     - LOG_PTR
     - RO
     - 0
     - [7:0] index of the next log entry, [16] the log has wrapped. A
       repetition's entry is written, and LOG_PTR advances, in cycle L + 17.
   * - 0x0C
     - LOG_ADDR
     - RW
     - 0
     - [7:0] log entry to read
   * - 0x0D
     - LOG_LO
     - RO
     - 0
     - [31:0] lower half {est1, est0} of entry LOG_ADDR, which the read
       captures whole
   * - 0x0E
     - LOG_HI
     - RO
     - 0
     - [31:0] upper half {est3, est2} of the captured entry
   * - 0x10 to 0x13
     - EST0 to EST3
     - RO
     - 0
     - [15:0] last estimate of receiver n (Q8.8), [16] its flag,
       [17] an estimate has arrived since the last ARM. All three show a
       repetition's estimate from cycle L + 16.
   * - 0x14 to 0x17
     - DLY0 to DLY3
     - RO
     - 0
     - [31:0] last corrected delay of receiver n (Q9.8), sign-extended,
       from cycle L + 16 of its repetition
   * - 0x20 to 0x37
     - TMPL_RD
     - RO
     - 0
     - [4:0] tap code of tap k = address - 0x20, or 0 for k of TAPS and above
   * - 0x40
     - RO_MASK
     - RW
     - 0xF
     - [3:0] readout mask, bit n for receiver n. A run streams the
       profiles of the receivers whose bit was set at its ARM.
   * - 0x41
     - TRIG_POL
     - RW
     - 0
     - [0] trigger polarity. With 0 the trigger event is the rising edge of
       ``trig``, with 1 its falling edge. A write applies at once, in every
       run state.

An ARM copies REPS, WS, WL, THRESH and RO_MASK into the run's working
registers and clears TRIG_IGN, REP_COUNT, RO_ABORT, the gap flags, the
estimates' valid bits and the log's write pointer and wrapped bit. The averages of the previous run
are lost. A CAPTURE clears STATUS bit 3. LOG_HI reads 0 until the first LOG_LO
read after reset, and a log entry that has not been written since power-up
reads as an unknown value.

RO_MASK was added in release 1.1 and TRIG_POL in release 1.2, above the
addresses of release 1.0, so every other access behaves as in 1.0. The revision
in ID is 0x02 in releases 1.2 to 2.1 and 0x03 from release 3.0 on, so firmware
and the chip's test program tell the releases apart by one read of ID. Releases 1.0 and 1.1 both read 0x5052_4401 there.
After reset, release 1.1 reads 0xF at 0x40 and release 1.0 reads 0, so a read
of RO_MASK tells those two apart. Both read 0 at 0x41.

Each accepted repetition writes one log entry
``{est3, est2, est1, est0}`` of raw 16-bit estimates at LOG_PTR, which then
advances modulo 256.

Profile stream
--------------

When the run's last repetition has updated its last bin, the block streams
512 beats for each receiver that the run's readout mask selects, and then
returns to IDLE. With the reset mask of 0xF that is 2,048 beats, receivers 0
to 3.

.. list-table:: Stream beats
   :header-rows: 1

   * - Signal
     - Value
   * - Order
     - the selected receivers in increasing number, and within each receiver
       bins 0 to 511
   * - ``m_axis_tdata``
     - {Q[31:0], I[31:0]} of the bin's averages
   * - ``m_axis_tuser``
     - receiver number
   * - ``m_axis_tlast``
     - high on bin 511 of each receiver

The first beat is offered in the same cycle whatever the mask (see Repetition
schedule in the Callirrhoe-PRD specification). On a free stream, with
``m_axis_tready`` high, a beat is offered in every cycle from the first beat
to the last. A masked receiver costs no cycle, so the selected receivers
follow one another without a gap.

A run armed with a mask of 0 streams nothing. Its last repetition is averaged
as usual, and the state returns from ARMED to IDLE in the cycle in which it
would have entered READOUT. Such a run measures delays only, and its
estimates, corrected delays and log entries are kept as in any run.

The stream follows AXI4-Stream rules. Once ``m_axis_tvalid`` is high, the beat
stays unchanged until ``m_axis_tready`` takes it, and you may hold
``m_axis_tready`` low for any number of cycles without losing data. The
stream has no ``tkeep`` or ``tstrb``.

Abort on memory test
~~~~~~~~~~~~~~~~~~~~

``mbist_en`` is registered at the pin before it acts. When it rises in cycle
c, a run that is still ARMED in cycle c + 2 stops and returns to IDLE, as any
run does. If the state is READOUT in cycle c + 2, the readout offers no new bin
from cycle c + 3 on, so up to two bins can still be offered after the rise. A
beat already on offer stays on offer until it is taken. Then the packet in
progress is closed:

* If the last beat offered had ``tlast``, nothing more is sent.
* If it did not, one closing beat follows, with ``tdata`` 0, the same
  ``tuser`` and ``tlast`` high.
* If no beat had been offered yet, one closing beat with ``tdata`` 0,
  ``tlast`` high and ``tuser`` set to the lowest receiver of the run's mask
  is sent alone. With the reset mask that receiver is 0.

The ``tuser`` of a closing beat is therefore always a receiver that the run's
mask selects. The closing beat is offered in cycle c + 3, or in the cycle after
the last beat offered is taken if that is later. The rule holds whatever the
width of the pulse on ``mbist_en``.

STATUS.RO_ABORT is set and stays set until the next ARM. The run state stays
READOUT, so ARM is ignored, until the closing beat is taken, or the beat on
offer where that beat has ``tlast`` and no closing beat follows. Where the last
beat of the readout is taken in cycle c + 1, the state is still READOUT in
c + 2, so RO_ABORT is set and nothing more is sent. Where it is taken in cycle
c, the state is IDLE in c + 2 and the rise has no effect on the stream.

Memory test port
----------------

The memory test port group gives the chip's memory test controller direct
access to the block's 25 macros. While ``mbist_en`` is high, any run is
stopped and the datapath leaves every memory idle. From release 3.0 on,
``mbist_sel`` is 5 bits wide, and every other signal of the group and its
timing is as in release 2.1.

.. list-table:: Macro select, release 3.0
   :header-rows: 1

   * - ``mbist_sel``
     - Macro
     - Ports and address
     - ``mbist_dout``
   * - 6n, n = 0 to 3
     - record buffer of receiver n, I half (2P 512x16)
     - A and B, ``mbist_a_addr[8:0]`` and ``mbist_b_addr[8:0]``
     - {16'b0, port B data, 16'b0, port A data}
   * - 6n + 1
     - record buffer of receiver n, Q half (2P 512x16)
     - A and B, as the I half
     - {16'b0, port B data, 16'b0, port A data}
   * - 6n + 2, 6n + 3
     - averager I of receiver n, even and odd bank (1P 256x32)
     - A only, ``mbist_a_addr[7:0]``
     - {32'b0, data}
   * - 6n + 4, 6n + 5
     - averager Q of receiver n, even and odd bank (1P 256x32)
     - A only, ``mbist_a_addr[7:0]``
     - {32'b0, data}
   * - 24
     - delay log (1P 256x64)
     - A only, ``mbist_a_addr[7:0]``
     - the 64-bit word
   * - 25 to 31
     - none
     - none
     - 0

Port A of a macro takes ``mbist_a_men``, ``mbist_a_wen``, ``mbist_a_ren``,
``mbist_a_addr`` and ``mbist_din``. Port B of a record buffer half takes
``mbist_b_men``, ``mbist_b_ren`` and ``mbist_b_addr`` and has no write,
because the sky130 reference's second port only reads. A record buffer half
writes ``mbist_din[15:0]``, an averager bank ``mbist_din``, and the log
``{mbist_din, mbist_din}``. The single-port macros ignore the port B signals
and the address bit 8. Do not assert a port's write and read enables in the
same cycle. With a select of 25 to 31 no macro is accessed, and
``mbist_dout`` stays 0.

Word w of an averager bank holds bin 2w (even bank) or 2w + 1 (odd bank) of
its receiver. The I half and the Q half of a record buffer share their
addresses, and word a of the pair holds {Q, I} of one sample.

A read presented at the pins in cycle c returns its data on ``mbist_dout`` in
cycle c + 8, for every macro. Only the half of ``mbist_dout`` whose port was
read in cycle c is defined, and ``mbist_dout`` is 0 in the cycles between
read data. The bits that the table gives as 0 read 0 whenever a read returns.
A readout read already in flight when ``mbist_en`` rises can still place its
bin on ``mbist_dout`` up to the 7th cycle after the rise, so the 8 idle
cycles after a rise cover it, and from the 8th cycle on ``mbist_dout`` holds
only memory test data and zeros.
While ``mbist_en`` is low, ``mbist_dout`` carries no memory test data and you
must ignore it.

Keep the port idle, with every ``men`` low, for 8 cycles before and 8 cycles
after every change of ``mbist_en``. With ``mbist_en`` at its new level from
cycle c, every ``men`` must be low from cycle c - 8 to c + 7, so the first
access after a rise can come in cycle c + 8, and the last access before a fall
in cycle c - 9. The block itself keeps the datapath off the macros around the
change. The idle cycles before a fall let the last read return, and keep the
log's access out of the cycle before its BIST enable changes.

A reset of the ``clk`` domain (``rst_n``) can fall in the middle of a memory
test. The block then drops every memory test access at once and lowers the
macros' BIST enables only after the access in flight, so no macro sees an
access next to a BIST enable change. Keep the port idle while ``rst_n`` is
low and for 10 cycles after it rises, so that with r the first cycle with
``rst_n`` high the first access can come in cycle r + 10. Where ``mbist_en``
stays high through the reset, the BIST enables rise again within those cycles,
as after a rise of ``mbist_en``, and every macro answers from the 11th cycle
after the reset ends.

Scan
----

In the ``shift`` mode both clocks run at 50 ns, ``scan_en`` is 1 and
``test_mode`` is 1. The chains stay within one clock domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Path
   * - 0 to 3
     - ``scan_in[k]``, through ``u_rx0`` to ``u_rx3`` in series (each
       partition's ``scan_in[k]`` to ``scan_out[k]``), to ``scan_out[k]``
   * - 4
     - the top's own ``clk`` registers
   * - 5
     - the top's own ``reg_clk`` registers

The chains are stitched in the netlist after the first placement. In the RTL,
``scan_out`` is tied to 0 at both levels.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer.
Hold each one low for at least its minimum length, which the specification
gives with its reasons. The ports see a reset as follows.

.. list-table:: Ports under reset
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - ``rst_n`` low
     - ``reg_rst_n`` low
   * - ``cfg_ack``
     - low at once, no transfer performed
     - low at once, no transfer performed
   * - ``m_axis_tvalid``
     - low at once, so a packet may end without ``tlast``
     - unaffected
   * - ``mbist_dout``
     - 0 at once, no access performed
     - unaffected
   * - ``trig``
     - neither taken nor counted
     - unaffected
   * - Registers
     - take their reset values, run state IDLE
     - unaffected

After ``rst_n`` rises, the state is IDLE, the template taps are zero, and no
trigger is accepted for 512 cycles (see the specification's trigger rules).
The averages and the log entries are held in SRAM and are not cleared.

Register transfers under reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port is in reset while either ``rst_n`` or ``reg_rst_n`` is low,
because it cannot complete a transfer without both sides. It leaves reset at
the second ``reg_clk`` edge after both are high.

* While the port is in reset, ``cfg_ack`` is low and ``cfg_req`` is ignored.
* A transfer in flight when either reset asserts is abandoned on both sides.
  It is never acknowledged.
* A write is performed in the ``clk`` domain a few ``clk`` cycles after the
  port takes the request, long before the acknowledge. A write abandoned
  after that point has taken effect, unless ``rst_n`` then cleared the
  register. It is never performed twice from one request.
* A ``cfg_req`` that is high when the port leaves reset is a new transfer.
  The port takes it at the next ``reg_clk`` edge, from which the 5 or 6
  cycles to ``cfg_ack`` count, and it is performed and acknowledged once.

A host that keeps ``cfg_req`` high through a reset therefore gets its transfer
performed again. A repeated write of the same value is harmless, and because
ARM and CAPTURE are ignored outside IDLE, a repeated command can never start a
second run. If the host lost an acknowledge and lowered ``cfg_req``, read
STATUS and REP_COUNT before you repeat the command.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, a bench must accept either outcome.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Log write and a LOG_LO read of the same entry in one cycle
     - The write goes first, so the read returns the new entry.
   * - Log write between a LOG_LO read and the LOG_HI read after it
     - LOG_HI returns the upper half of the entry that LOG_LO captured, so
       both halves come from one repetition.
   * - Log write and a LOG_PTR read in one cycle
     - The order is free. The read returns the old or the advanced pointer.
   * - Memory test write on port A and read on port B of the same record
       buffer word in one cycle
     - The write takes effect, and the word that port B returns is
       undefined. The controller must not read a word on port B in the cycle
       in which port A writes it.
   * - LOG_LO read while ``mbist_en`` is high
     - The log is not read. LOG_LO and LOG_HI return the entry captured
       before.
   * - Log write while ``mbist_en`` is high (an estimate already in flight
       when memory test was enabled)
     - The entry is dropped and LOG_PTR does not advance. EST and DLY still
       take the estimate.
   * - Write of REPS, WS, WL, THRESH or RO_MASK during a run or its
       readout
     - The register reads back the new value at once, and the run keeps its
       armed copy, so it performs the N of its ARM. The new value takes
       effect at the next ARM, so a write of RO_MASK during READOUT changes
       neither the order nor the number of the beats still to come.
   * - Register write and an ARM
     - They are separate transfers. ARM uses every write acknowledged before
       it.
   * - ARM or CAPTURE outside IDLE, or with ``mbist_en`` high in the
       command's cycle W or in W - 1
     - Ignored, with no other effect. A rise of ``mbist_en`` in W + 1 or
       later finds the command taken, and then stops the run or capture.
   * - ARM and CAPTURE in one write
     - ARM is performed and CAPTURE ignored.
   * - Write of TRIG_POL in CAPTURE, ARMED or READOUT
     - The polarity applies from the write's cycle W, as given under Trigger
       polarity in the specification, and the write makes no trigger event by
       itself, so nothing is taken or counted for it. In CAPTURE and ARMED the
       next edge of the new polarity is the next event, and in READOUT events
       are ignored and counted as before.
   * - Trigger edge in the cycle in which a TRIG_POL write applies
     - The edge is judged by the new polarity only, so it is an event if it
       has the new polarity and no event otherwise.
   * - Trigger event in the cycle W of an ARM or a CAPTURE
     - Ignored and counted, so TRIG_IGN reads 1 after that ARM. A capture
       can take an event from cycle W + 1 on.
   * - TMPL_WR outside IDLE
     - Ignored.
   * - Write of CAP_OFF while a capture waits for its trigger
     - The capture takes CAP_OFF in cycle T + 2 of its trigger T, so a write
       performed while it waits applies to it.
   * - Trigger during readout, too early, while ``mbist_en`` is high, before
       512 samples, in IDLE, or after the run's last repetition was accepted
     - Ignored and counted in TRIG_IGN.
   * - Trigger during ``rst_n``
     - Neither taken nor counted.
   * - ``mbist_en`` rises during a run or a capture
     - The run or capture stops, the state returns to IDLE and the averages
       are lost. Where it stops a repetition inside its edge window, EST,
       DLY and STATUS[11:8] take an estimate of the part of the window seen,
       whose value has no meaning, and the arrived bit is set. That
       repetition's log entry is dropped where ``mbist_en`` is still high
       when the entry is due. After a shorter pulse the entry may be written
       or dropped, and either outcome is free.
   * - ``mbist_en`` rises during readout
     - The stream closes as given under Abort on memory test, with the
       closing beat's ``tuser`` taken from the run's mask. The averages are
       lost, as for a run.
   * - ARM with RO_MASK 0
     - The run is performed and ends in IDLE without a readout, so
       ``mbist_en`` can meet no readout of that run.
   * - ARM during READOUT
     - Ignored, with no other effect. The readout keeps its mask.
   * - ``rst_n`` during a masked readout
     - ``m_axis_tvalid`` falls at once, as given under Ports under reset.
       RO_MASK and the run's mask return to 0xF.
   * - ``mbist_en`` falls
     - The rule of 512 written samples starts again.
   * - Readout and memory test on the return bus
     - They never run together, because memory test stops any readout.
   * - Register read of a status, estimate, delay or counter register in the
       cycle it changes
     - The order is free. The read returns the old or the new value.
   * - Register access and ``rst_n`` or ``reg_rst_n``
     - As given under Register transfers under reset.

Receiver partition ports
------------------------

Every input of ``prd_rx`` is registered at the partition's boundary, and every
output comes from a register. The partition's ``rst_n`` is a synchronous
active-low reset from the top, registered once at the boundary except in
``test_mode``. The samples enter on the south edge and every other port on the
north edge, within the west 300 um. Cycles below are counted at the
partition's pins, with T the trigger, S = T + WS and L = S + WL - 1.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir.
     - Function
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - clock, synchronous reset, test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan chains 0 to 3
   * - ``rx_i[15:0]``, ``rx_q[15:0]``, ``rx_valid``
     - in
     - samples, south edge
   * - ``sch_win``
     - in
     - high in cycle s + 4 for each window sample s
   * - ``sch_prof``
     - in
     - one-cycle pulse in cycle T + WS + 4, which starts a repetition whose
       window begins at sample T + WS
   * - ``sch_first``
     - in
     - valid with ``sch_prof``, high for the first repetition of a run
   * - ``sch_clr``
     - in
     - pulse when a run is armed, clears the gap flag and the delay state
   * - ``tmpl_we``, ``tmpl_idx[4:0]``, ``tmpl_tap[4:0]``
     - in
     - template load, one word per cycle. Indexes 0 to TAPS - 1 load a tap
       code. Indexes 24 to 29 load the peak threshold five bits at a time
       from bit 0, and index 30 loads bits 31:30 from ``tmpl_tap[1:0]``.
   * - ``dly_delay[16:0]``, ``dly_valid``
     - in
     - corrected delay, at the pins in cycle L + 17 and in the pending-delay
       register in L + 18. The delay loop bound requires it there by L + 24.
   * - ``rd_en``, ``rd_addr[8:0]``
     - in
     - readout of one bin, answered on the return bus 5 cycles later
   * - ``mbist_en``, ``mbist_sel[2:0]``, ``mbist_a_men``, ``mbist_a_wen``,
       ``mbist_a_ren``, ``mbist_a_addr[8:0]``, ``mbist_b_men``,
       ``mbist_b_ren``, ``mbist_b_addr[8:0]``, ``mbist_din[31:0]``
     - in
     - memory test, with ``mbist_sel`` 0 and 1 for the record buffer's I
       and Q halves, 2 and 3 for averager I's even and odd banks, 4 and 5 for
       averager Q's even and odd banks, and 6 and 7 for none. A read is
       answered on the return bus 5 cycles later, laid out as on
       ``mbist_dout``. The partition sequences its macros' BIST enables
       itself.
   * - ``est_delay[15:0]``, ``est_valid``, ``est_flag``
     - out
     - one estimate per repetition, in cycle L + 14
   * - ``env_data[16:0]``, ``env_valid``
     - out
     - envelope e(s) and the registered ``rx_valid`` of sample s, in cycle
       s + 4
   * - ``gap``
     - out
     - sticky gap flag
   * - ``ret_data[63:0]``, ``ret_valid``
     - out
     - return bus, used by readout ({Q, I} of the bin) and by memory test
       read-back (the selected macro's data, laid out as on ``mbist_dout``).
       Each read returns one word with ``ret_valid`` high, and the bus is 0
       between reads, so the top can merge the buses with an OR.

.. list-table:: Partition budgets, in the partition's SDCs, from the mean clock arrival
   :header-rows: 1

   * - Ports
     - ``func``, max (ns)
     - ``func``, min (ns)
     - ``shift``, max (ns)
     - ``shift``, min (ns)
   * - ``rx_*``
     - input 3.5
     - input -0.15
     - input 4.0
     - input -0.15
   * - ``scan_in[3:0]``
     - input 4.7
     - input -0.15
     - input 21.0
     - input -0.15
   * - every other input
     - input 4.0
     - input 0
     - input 4.0
     - input 0
   * - ``scan_out[3:0]``
     - output 6.0
     - output 0
     - output 22.0
     - output 0
   * - every other output
     - output 4.0
     - output 0
     - output 4.0
     - output 0

In the ``shift`` mode ``scan_en`` and ``test_mode`` are held at 1 and have no
budget. The clock is 7.5 ns in the ``func`` mode and 50 ns in the ``shift``
mode, with 0.26 ns of setup uncertainty in both.

Every time below counts from the partition's reference in the top, which is
the mean clock arrival at the copy's registers. It is taken as the midpoint of
the early and late clock arrival at the copy's ``clk`` pin plus the
partition's own mean arrival at its registers, which the check measures on
the partition's routed database. ``make budget-check`` measures every pin of
every copy over the routed top with sign-off's parasitics, the latest arrival
at the slow corner and the earliest at the fast corner, and fails where a pin
is outside its budget. The ``func`` figures at the slow corner are those of
release 3.1's routed top at 7.5 ns, where the budgets of release 3.0 hold
with at least 0.177 ns to spare at every input and 0.317 ns at every output.
The check passes on that top in both modes and at both corners. The
``shift`` and fast-corner figures below are those of release 2.1's top
unless they are marked as release 2.0's.

* The samples pass the top through buffers only, and reach the partition pins
  by 3.273 ns at most (``rx_q[14]`` of ``u_rx3``), so ``rx_*`` keep 3.5 ns.
* The top's registers drive every other partition input by 3.328 ns at most
  (``rst_n`` of ``u_rx3``, with ``dly_delay[3]`` at 2.629 ns), so 4.0 ns leaves
  0.672 ns in hand.
* An output budget B requires the partition's output by 7.5 - 0.26 - B ns
  after the reference, so 4.0 ns leaves 3.24 ns inside the partition. The top
  needs the outputs 3.617 ns after the reference at the earliest
  (``ret_data[46]`` of ``u_rx0``), so an output budget of at least 3.623 ns would
  do, and 4.0 ns delivers them 0.377 ns before the top needs them. The
  outputs come from registers beside the pins.
* The partitions' scan ports are wired to the top's scan ports, which have
  4.2 ns of the ``clk`` cycle in the ``func`` mode. ``scan_in`` reaches the
  partition 4.523 ns after the reference (``scan_in[3]`` of ``u_rx0``), so it
  keeps 4.7 ns. The top needs ``scan_out`` 1.557 ns after the reference
  (``scan_out[2]`` of ``u_rx3``), and the budget of 6.0 ns delivers it by
  1.24 ns. The scan flops still sample ``scan_in`` and drive ``scan_out``
  with ``scan_en`` at 0, so these paths are timed in that mode.
* In the ``shift`` mode the tester drives ``scan_in`` and samples
  ``scan_out`` 20 ns from the top's clock, and the top's buffers and wires
  come on top of that. ``scan_in`` reaches the partition 20.38 ns after the
  reference (``scan_in[0]`` of ``u_rx0``), so it gets 21.0 ns. The top needs
  ``scan_out`` 28.13 ns after the reference (``scan_out[2]`` of ``u_rx3``), so
  its budget must be at least 50.0 - 0.26 - 28.13 = 21.61 ns, and 22.0 ns
  requires it by 27.74 ns. Before release 2.1 every port had 4.0 ns of the
  50 ns cycle in this mode. On release 2.0's top the check found ``scan_in``
  at 20.37 ns, 16.37 ns over that budget, and ``scan_out`` needed at
  28.21 ns, where 4.0 ns let it come as late as 45.74 ns. Every other port
  keeps 4.0 ns.
* The samples and ``scan_in`` pass the top on short wires, so at the fast
  corner they can reach the partition before the reference. The samples come
  up to 0.077 ns early (``rx_i[4]`` of ``u_rx2``), on release 2.0's top and on
  2.1's alike, and ``scan_in`` 0.001 ns early (``scan_in[1]`` of ``u_rx0``).
  Their minimum is therefore -0.15 ns in both modes, which leaves 0.073 ns.
  Every other input arrives at least 0.046 ns after the reference
  (``rd_addr[6]`` of ``u_rx0``), so its minimum stays 0. With every output's
  minimum of 0, the top's hold is met with at least 0.131 ns to spare
  (``est_flag`` of ``u_rx1``).
