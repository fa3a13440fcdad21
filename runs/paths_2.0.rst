Release 2.0 worst paths
=======================

The worst paths by class come from ``make path-classes``, which times the top with its four partition copies
flat, on sign-off's parasitics of both levels, in the functional mode. Setup is timed at the slow corner and
hold at the fast corner. Each endpoint falls in the first class that fits it: SRAM outputs and inputs, clock
gates, partition ports, the correlator, Farrow, peak and averager units, the register port, and the rest of
each level.

Before is release 1.2's routed layout timed with ``clk`` at 8.0 ns by the functional constraints. After is the
2.0 layout of run19 in ``closure_2.0.rst``, with the partition's scan ports budgeted as the top drives them,
timed on the parasitics of its timing sign-off (rx_t10 and top_t10).

By class
--------

Slacks in ns:

=================  ============  ============  ===========  ===========
Class              Setup, 1.2    Setup, 2.0    Hold, 1.2    Hold, 2.0
=================  ============  ============  ===========  ===========
SRAM output        +0.209        +0.528        +1.750       +1.728
SRAM input         +4.952        +4.697        +0.170       +0.231
clock gates        +1.961        +1.485        +0.376       +0.322
partition ports    +0.662        +1.009        +0.098       +0.193
correlator         +0.642        +1.073        +0.153       +0.170
Farrow             +0.038        +0.450        +0.144       +0.154
peak and fraction  +0.289        +0.634        +0.144       +0.160
averager           +0.633        +0.885        +0.133       +0.161
register port      +0.371        +0.991        +0.069       +0.140
other partition    +0.722        +0.991        +0.135       +0.152
other top          +0.412        +1.137        +0.023       +0.141
=================  ============  ============  ===========  ===========

All classes but two gained in setup, and all but two in hold. Setup lost 0.26 ns on the log's SRAM inputs and
0.48 ns at the clock gates, both with over 1.4 ns left, and hold lost 0.02 ns on the SRAM outputs and 0.05 ns
at the clock gates. The worst setup path is still in the Farrow resampler, at +0.450 ns where release 1.2 had
+0.038 ns. The worst hold is +0.140 ns, where release 1.2 had +0.023 ns, which is below the 0.05 ns goal of
2.0.

The setup session of the same check on run17's layout, before the top's clock trees and the partition's scan
port budgets changed, put the worst setup at the top instead: the register port at +0.284 ns and the partition
ports (receiver 3 to ``scan_out[3]``) at +0.290 ns. That run stopped before its hold session
(``closure_2.0.rst``).

Worst classes
-------------

The worst setup path is the Farrow resampler's multiply-add in receiver 0, from ``v0[2]`` to the result
register. Its 6.85 ns of data path runs through about 40 gates:

.. code-block:: text

   Startpoint: u_rx0/u_farrow.g_part[1].v0[2]$_DFF_P_
   Endpoint: u_rx0/u_farrow.g_part[1].result[17]$_DFF_P_
                      0.125    0.001    2.223 ^ u_rx0/u_farrow.g_part[1].v0[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2    0.032    0.144    0.488    2.711 ^ u_rx0/u_farrow.g_part[1].v0[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   ...
        1    0.003    0.112    0.171    9.072 ^ u_rx0/_19406_/Y (sg13g2_xnor2_1)
                      0.112    0.000    9.072 ^ u_rx0/u_farrow.g_part[1].result[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   ...
                      0.124    0.001    9.989 ^ u_rx0/u_farrow.g_part[1].result[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.260    9.729   clock uncertainty
                               0.123    9.852   clock reconvergence pessimism
                              -0.330    9.522   library setup time
   ...
                                        0.450   slack (MET)

The SRAM output class is the I averager's read port in receiver 3, whose register sits at the macro pin with
no wire and 0.056 ns of transition. In release 1.2 the worst SRAM output (``u_rx0/u_rbuf.a_data[23]``) reached
its register through 0.174 ns of wire with 0.341 ns of transition, which cost a setup time of 0.413 ns:

.. code-block:: text

                      0.206    0.001    2.075 ^ u_rx3/u_avg.u_ram_i.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
        1    0.007    0.074    6.961    9.036 ^ u_rx3/u_avg.u_ram_i.u_macro/B_DOUT[16] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                      0.056    0.000    9.037 ^ u_rx3/u_avg.b_data_i[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   ...
                              -0.311    9.564   library setup time
   ...
                                        0.528   slack (MET)

The SRAM's clock to output on that path is 6.630 ns before the late derate and 6.961 ns after it, 82.9% and
87.0% of the 8.0 ns cycle. Release 1.2's worst SRAM path had 6.620 and 6.951 ns.

The worst hold is a scan path of the register file, from the timer's ``done_left[8]`` into the scan input of
``u_regs.ro_mask[1]``, which stands behind the register file's clock gate:

.. code-block:: text

   Startpoint: u_timer.done_left[8]$_DFFE_PP0P_
   Endpoint: u_regs.ro_mask[1]$_DFFE_PP1P_
                      0.052    0.001    0.839 ^ u_timer.done_left[8]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                      0.045    0.001    0.996 v u_regs.ro_mask[1]$_DFFE_PP1P_/SCD (sg13g2_sdfrbpq_1)
   ...
        1    0.019    0.058    0.103    0.736 ^ u_regs.u_file_icg.u_cell/GCLK (sg13g2_slgcp_1)
                      0.018    0.001    0.965 ^ u_regs.ro_mask[1]$_DFFE_PP1P_/CLK (sg13g2_sdfrbpq_1)
                               0.050    1.015   clock uncertainty
   ...
                              -0.098    0.856   library hold time
   ...
                                        0.140   slack (MET)

Release 1.2's worst hold was also a scan path at the top, from ``u_port2.sch_clr`` into ``u_log.entry[20]``
(SCD), at +0.023 ns.

Not checked
-----------

The classes are timed in the functional mode only. Setup at the typical and fast corners and hold at the slow
corner were not part of this report. The full sign-off of run19's levels (rx_full4, top_full3) passed every
check but the record check, and at the top the levels check.
