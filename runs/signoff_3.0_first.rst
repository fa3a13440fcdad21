Release 3.0: first whole sign-off run
=====================================

``make signoff`` ran twice on the head of release 3.0, each time in a clean clone with an empty HOME and with
``PDK_ROOT`` and ``FLOW_HOME`` unset, on 15 CPUs at the project's 8 threads. Neither run is a sign-off of
the release, whose clock trees and closure are still to come, but each showed what the layouts of
``outline_3.0.rst`` lack.

First run, commit 83c1449
-------------------------

The run stopped its layout step at the top's GDS, so the bench vectors were not written and both levels
failed sign-off's ``rebuilt`` check on the missing ``build/cases``. Three faults showed:

.. code-block:: text

   gds: cells read twice: RSC_IHPSG13_CBUFX4$1 RSC_IHPSG13_FILL1$1 RSC_IHPSG13_WLDRVX4$1
   fail synth/test=workload: fails from seed1: %Error: prd_ram_1p.sv:55: Assertion failed in prd_tb.dut.u_log.u_ram: memory access next to a BIST_EN change
   fail reset/rst_n: rst_n to u_regs.u_port_rst_sync.g_stage[0].u_flop: stage 1 of 2 (u_regs.u_port_rst_sync.g_stage[0].u_flop) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[5], u_regs.u_port_rst_sync.g_stage[1].u_flop

* The SRAM views share leaf cell names, and the 1P 256x32 banks and the 1P 256x64 log draw some of them
  differently (25 of their 77 shared names, by KLayout's layout comparison). The top's merge kept the first
  layout of each name, so it would have drawn the partitions' banks with the log's leaf cells. The merge now
  reads each SRAM view after the partition and renames its clashing leaf cells, so every macro keeps its own
  layout, and the check of cells read twice leaves the SRAMs' renamed leaf cells aside.
* The wrappers' check of accesses next to a BIST_EN change, which now runs through every reset, fired in the
  gate-level runs from random and all-ones starts, before the power-up reset had cleared BIST_EN and the
  enables, and so did the banked wrapper's check of a cycle's two banks (from seed 3, at 4 ns). Both checks
  now skip the first microsecond. A first attempt that delayed the check by 16 cycles with a ``##16``
  sequence failed in the simulator at every change of ``mbist_en`` in the test ``regs``, although the
  enables around the change were low, as a trace of the record buffer's pins showed, so it was dropped.
* The top's ``reg_clk`` chain ended on the register port's reset synchronizer. The stitch script guards
  against that, but its pattern ``*g_stage?0?*u_flop`` did not match the database's escaped name
  ``g_stage\[0\]``, so the guard never acted. It now matches the name without its escapes.

Second run, commit 26fcdd1
--------------------------

The run took 3,025 s. ``prd_rx`` passed 30 of its checks and failed one, ``prd_top`` passed 29 and failed
three:

.. code-block:: text

   SIGNOFF FAIL prd_rx (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
   fail nets: 2 nets break an antenna rule: net2607 on Metal4 at u_rx3/scan_in[0] (ratio 274.27, at most 200.00), net2615 on Metal4 at u_rx2/scan_in[0] (ratio 216.46, at most 200.00)
   SIGNOFF FAIL prd_top (not signed off): 29 passed; failed: antenna, levels, record; not applicable: frozen, faults

* ``record`` compares each run with ``runs/signoff.csv``, which still holds release 2.1's figures. The new
  outline moves the areas by 9% to 11% and the partition's wire length by 15%, and the slack by more than
  2% of the period, so the file must be written again from the first passing run of release 3.0.
* ``antenna`` finds two long Metal4 wires from the top's scan inputs to the ``scan_in[0]`` pins of
  partitions 2 and 3. The top puts no diode at a partition input that a top cell drives, because such a
  driver joined every net on Metal1 in release 2.1, and the flow's own check saw no net over the limit.
* ``levels`` fails because the partition's run failed.

The project's own checks passed but for two. The IR check rejected the partition's report because sign-off
prints the drop of each net to five digits (0.10508%) and gives the figure to more (0.1050833%), against a
tolerance of 1e-6. It now compares to the printed precision, and still fails on its bad case and on a
figure of 0.1052% against the same nets. The clock slew check found two pins over the limit:

.. code-block:: text

   clock slew: prd_top func slow: clkbuf_1_0__f_reg_clk/A (sg13g2_inv_16) at 0.302 ns, over 0.300 ns
   clock slew: prd_top func slow: clkbuf_1_1__f_reg_clk/A (sg13g2_inv_16) at 0.302 ns, over 0.300 ns

.. list-table:: Figures of the second run, against release 2.1's release run
   :header-rows: 1

   * - Figure
     - Release 3.0, this run
     - Release 2.1
   * - Setup slack, slow corner (``prd_rx``, ``prd_top``)
     - +0.762 ns, +0.995 ns
     - +0.440 ns, +0.906 ns
   * - Hold slack (``prd_rx``, ``prd_top``)
     - +0.151 ns, +0.139 ns
     - +0.157 ns, +0.141 ns
   * - Flat timing, setup and hold
     - +0.761 ns, +0.139 ns
     - +0.440 ns, +0.141 ns
   * - ``clk`` insertion and skew, flat, slow corner
     - 2.274 ns, 0.405 ns
     - 2.432 ns, 0.571 ns
   * - Power on the workload, typical corner (``prd_rx``, block, top's own cells)
     - 21.49 mW, 90.18 mW, 4.23 mW
     - 21.76 mW, 91.58 mW, 4.53 mW
   * - Static IR drop, worst net (``prd_rx``, ``prd_top``)
     - 0.105%, 0.060%
     - 0.072%, 0.064%
   * - DC electromigration, worst
     - 0.169 of the limit
     - 0.16 of the limit
   * - Die area
     - 5.81 mm\ :sup:`2`
     - 6.42 mm\ :sup:`2`

The stricter antenna deck, the partition budgets against the routed top, power by unit with every clock
gate's share, the scan shift, the reset and delay loop checks, both kits, the bench at each period, flat
timing, the clock tree, utilization and DC electromigration passed, each also failing on its bad case. The
hand-off views and their check passed. The macros lead the flops by design, so the skew above counts both:
the 33 macro clock pins arrive from 1.868 ns and the 11,489 flop clock pins from 1.930 to 2.274 ns.

Not done
--------

The antenna nets, the ``reg_clk`` tree's two pins and the record are left for the closure of release 3.0.
The IR check's new comparison ran only on this run's reports and its bad cases, and the fixes of the first
run were seen to pass in the second run only.
