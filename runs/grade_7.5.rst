Bound of the next grade
=======================

The 2.0 layout of run19 (``closure_2.0.rst``) was timed once with ``clk`` at 7.5 ns and nothing else changed.
``make path-classes-7.5`` times the flat design on sign-off's parasitics of both levels (rx_t10 and top_t10),
with a copy of the top's functional SDC in which only the period of ``clk`` differs. The layout was not
changed for this run.

Setup by class
--------------

Slacks in ns at the slow corner. Release 1.2's layout at 7.5 ns is given for comparison.

=================  ============  ============  ============
Class              2.0, 8.0 ns   2.0, 7.5 ns   1.2, 7.5 ns
=================  ============  ============  ============
SRAM output        +0.528        +0.028        -0.291
SRAM input         +4.697        +4.197        +4.452
clock gates        +1.485        +0.985        +1.461
partition ports    +1.009        +0.509        +0.162
correlator         +1.073        +0.573        +0.142
Farrow             +0.450        -0.050        -0.462
peak and fraction  +0.634        +0.134        -0.211
averager           +0.885        +0.385        +0.133
register port      +0.991        +0.491        -0.129
other partition    +0.991        +0.491        +0.222
other top          +1.137        +0.636        -0.088
=================  ============  ============  ============

Every class moves by 0.5 ns, since all of them are paths of one ``clk`` cycle. Only the Farrow resampler
misses at 7.5 ns, by 0.050 ns on the same multiply-add as at 8.0 ns (``u_rx0/u_farrow.g_part[1].v0[2]`` to
``result[17]``), and in all four copies. The run's hold at the fast corner is the same as at 8.0 ns, class by
class, +0.140 ns at worst (``paths_2.0.rst``).

SRAM clock to output
--------------------

The worst SRAM output path is the I averager's read port B in receiver 3 (``B_CLK`` to ``B_DOUT[16]`` of
``u_rx3/u_avg.u_ram_i.u_macro``). Its clock to output at the slow corner is the same in both runs:

======================  =============  ============  ============
Clock to output         ns             of 8.0 ns     of 7.5 ns
======================  =============  ============  ============
before the late derate  6.630          82.9%         88.4%
with the 5% derate      6.961          87.0%         92.8%
======================  =============  ============  ============

At 7.5 ns the path keeps 28 ps:

.. code-block:: text

                      0.206    0.001    2.075 ^ u_rx3/u_avg.u_ram_i.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
        1    0.007    0.074    6.961    9.036 ^ u_rx3/u_avg.u_ram_i.u_macro/B_DOUT[16] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                      0.056    0.000    9.037 ^ u_rx3/u_avg.b_data_i[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   ...
                      0.121    0.001    9.508 ^ u_rx3/u_avg.b_data_i[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.260    9.248   clock uncertainty
                               0.127    9.375   clock reconvergence pessimism
                              -0.311    9.064   library setup time
   ...
                                        0.028   slack (MET)

What bounds the next grade
--------------------------

The SRAM read is the bound. The Farrow stage that misses at 7.5 ns is logic, which placement, repair or a
pipeline stage can move. The SRAM path has nothing left to remove: its register sits at the macro pin with no
wire and 0.056 ns of transition, and the macros' clock already runs 0.181 to 0.218 ns ahead of the flops' mean
(run19), against the 0.30 ns that the partition's settings allow. With the macro, derates and uncertainty as
they are, the path reaches zero slack at about 7.47 ns (134 MHz), and at most about 0.1 ns more can come from
clocking the macros earlier within that setting. A grade at 7.5 ns (133 MHz) therefore stands on 28 ps of the
SRAM read and needs the Farrow stage to gain 0.05 ns. Any grade much faster needs a faster read than this
macro gives at the slow corner.

The same check on run17's layout, whose setup session completed before the check stopped, had three classes
below zero at 7.5 ns: the register port (-0.216 ns), the partition ports (-0.210 ns) and Farrow (-0.027 ns),
with the SRAM read at +0.061 ns. The register port and partition ports gained 0.7 ns in run19, where the top
was laid out again and the partition's scan ports took the top's budgets.

Not checked
-----------

The copy of the SDC changes only the clock period, so the resets' and crossings' 8.0 ns bound, which a 7.5 ns
grade would bring to one cycle, was not timed at 7.5 ns. In run8 that bound at 7.5 ns failed in the shift mode
by 3 ps. The shift mode, the typical and fast corners for setup, and sign-off of either level were not run at
7.5 ns.
