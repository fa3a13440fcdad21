Release 2.1 layout closure
==========================

Release 2.1 recovers the power of the 125 MHz grade with clock gates and trimmed memory enables, with no change
of function, on release 2.0's outline, ports and pins. Both levels are laid out again from ``rtl/`` with ``clk``
at 8.0 ns. Power is sign-off's, on the workload at the typical corner (run test=workload, mode func, corner
typ_1p20V_25C, 172,580 ns). The runs are named t0 to t4. t0 to t3 laid out both levels, and t4 only the top
from t3's partition. Every run laid out both levels in under two minutes on 12 threads. Slacks are sign-off's,
setup at the slow corner and hold at the fast corner, unless marked as the flow's.

Gated trees at the top
----------------------

Release 2.0's top asked the tree builder for a ``buf_4`` at the root of each gated tree and got a ``buf_16``.
The trees behind the gates are built first, and at that point each root is a ``buf_4``. The leaves' call that
follows resized them as part of its own balance, which a count of the cells after each call showed:

.. code-block:: text

   gated cells after_gated: sg13g2_buf_4 5 sg13g2_inv_16 18 sg13g2_inv_8 25 sg13g2_buf_8 10 sg13g2_buf_16 4 sg13g2_inv_4 27
   gated cells after_leaves: sg13g2_buf_16 12 sg13g2_inv_16 58 sg13g2_inv_8 12 sg13g2_buf_8 7

Asking with ``-buf_list``, ``-tree_buf``, ``-sink_clustering_buffer`` or ``-no_inverters`` changed nothing,
because the second call sized the cells again. The gated trees are now held ``dont_touch`` during the leaves'
call, so every gate drives a ``buf_4``. On release 2.0's RTL (t0) the top's tree stage then reported 2.199 ns of
insertion and 0.385 ns of skew by the views, against 2.229 ns and 0.410 ns. A ``-buf_list`` of ``buf_1`` to
``buf_8`` for the gated trees was also tried, and took the flops' mean from 2.147 to 2.292 ns and the skew to
0.557 ns, so it was dropped. Both levels' tree stages now report each gated branch:

.. code-block:: text

   clock: gate u_farrow.u_stage_gate.u_cell, 567 sinks behind 87 cells, arrival 1.427 to 1.489 ns, skew 0.062 ns, worst slew 0.158 ns
   clock: gate u_axis.u_stream_gate.u_cell, 128 sinks behind 23 cells, arrival 2.379 to 2.395 ns, skew 0.016 ns, worst slew 0.242 ns

The partition builds its tree in one call, as in release 2.0. Building its gated trees first, as the top does,
was tried on release 2.0's partition and made its flops 0.12 ns later, with ``inv_16`` cells in the gated trees,
so it was not kept.

First gated layout (t1)
-----------------------

The first layout with the new gates met timing at both levels in the flow and brought the partition to
21.96 mW and the top's own cells to 4.66 mW. Two checks failed.

The partition's gate-level runs failed from all three random starts, in runs test=regs and test=profile:

.. code-block:: text

   fail synth/test=regs: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR cycle 258 (script 258):
     register 02 read 00000800, want 00000000 under mask ffffffff (script word 15)

The delay and estimate registers (0x10 to 0x17) also read their start state after reset. Their registers have
an asynchronous reset and sat behind gates that stayed closed in reset. A reset held low from power-up gives
them no edge in simulation, so they kept the start state. The gates of the readout counters, the memory test
return, the delay correction, the template capture and the timer's settings now also open in reset, as the
gates over reset registers already did. The top's electrical check failed on one clock net:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_leaf_2_buffer/X 9 (at most 8)

The tree builder had given that leaf net nine branches of its own beside the partition's clock pin.

Fanout of the leaves (t2 to t4)
-------------------------------

From t2 on, the flow kept the first delay buffer on a partition's clock pin wherever the leaf's fanout was over
8. In t3 that buffer moved ``u_rx1``'s registers 0.28 ns late and the skew to 0.702 ns by the views, over the 0.6 ns limit:

.. code-block:: text

   clock: u_rx1 pin behind 1 delay buffers at 1.188 ns, its registers from 2.075 to 2.447 ns by its view
   clock: insertion 2.451 ns at most, skew 0.702 ns, across both levels by the views

t4 builds the leaves with ``set_max_fanout 7`` instead, and no leaf net has more than four loads:

.. code-block:: text

   clock: u_rx1 pin behind 0 delay buffers at 0.918 ns, its registers from 1.770 to 2.142 ns by its view
   clock: insertion 2.230 ns at most, skew 0.482 ns, across both levels by the views

Return bus (t3)
---------------

The review of the gates (row 48 of the design review) found a readout read that the memory test sequence holds
off returning the averager's last word on ``ret_data`` and ``mbist_dout``. The partition now returns no word for
such a read. t3 laid out the partition with that change, and its sign-off passed every check but the record.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Sign-off
   * - t0
     - ``prd_top`` (release 2.0's RTL)
     - +1.195 (flow)
     - +0.143 (flow)
     - 123.93, block
     - power only
   * - t1
     - ``prd_rx``
     - +0.275
     - +0.154
     - 21.96
     - FAIL gatesim, record
   * - t1
     - ``prd_top``
     - +1.057 (flow)
     - +0.152 (flow)
     - 4.66, own cells
     - FAIL electrical, stopped in DRC
   * - t3
     - ``prd_rx``
     - +0.440
     - +0.157
     - 21.76
     - FAIL record only
   * - t4
     - ``prd_top``
     - +0.906
     - +0.141
     - 91.58, block (own cells 4.53)
     - FAIL levels and record only

The record check failed because ``runs/signoff.csv`` held release 2.0's figures, and the top's levels check
because the partition's run said FAIL on that record. The table "Power by unit and class" in
``power_units_2.1.rst`` splits t3 and t4 by unit and class against release 2.0's release run. The partition's
flops fall from 11.10 to 7.52 mW and its clock network from 3.21 to 2.04 mW, and the top's own flops from 11.98 to
2.14 mW and its clock network from 4.34 to 2.01 mW. The averager macros draw 0.36 mW less, since a run's first
repetition no longer reads them. The correlator and the envelope stage still take every sample, because an edge
window can open four cycles after a trigger and needs the 12 samples before it.
