Bound of the next grade after release 3.1
=========================================

Release 3.1's layout (commit ``f8f40c8``) was timed once with ``clk`` at 7.0 ns and nothing else changed.
``make path-classes-7.0`` times the flat design on sign-off's parasitics of both levels, with a copy of the
top's functional SDC in which only the ``create_clock`` period of ``clk`` differs. The layout was not changed
for this run.

Setup by class
--------------

Slacks in ns at the slow corner, and hold at the fast corner, which the period does not move.

=====================  ==============  ==============  ==============
Class                  3.1, 7.5 ns     3.1, 7.0 ns     hold
=====================  ==============  ==============  ==============
SRAM output            +0.287          -0.213          +1.670
  2P 512x16            +0.287          -0.213          +2.036
  1P 256x32            +1.135          +0.634          +1.705
  1P 256x64            +0.768          +0.268          +1.670
SRAM input             +3.262          +2.762          +0.228
clock gates            +1.048          +0.547          +0.428
partition ports        +0.698          +0.198          +0.306
correlator             +0.600          +0.100          +0.165
Farrow                 +0.267          -0.233          +0.152
peak and fraction      +0.353          -0.146          +0.157
averager               +0.446          -0.054          +0.165
register port          +0.962          +0.462          +0.136
other partition        +0.410          -0.090          +0.160
other top              +0.539          +0.039          +0.142
=====================  ==============  ==============  ==============

Five classes miss at 7.0 ns, each on the same path as at 7.5 ns and in all four copies:

.. code-block:: text

   SRAM output        -0.213  u_rx1/u_rbuf.b_data[26]$_DFF_P_/D          from u_rx1/u_rbuf.u_ram.g_half[1].u_macro/B_DOUT[10]
   Farrow             -0.233  u_rx2/u_farrow.g_part[0].result[17]$_DFF_P_/D  from u_rx2/u_farrow.g_part[0].v0[4]$_DFF_P_/Q
   peak and fraction  -0.146  u_rx3/u_peak.divisor3[32]$_DFFE_PP_/D     from u_rx3/u_peak.rise[0]$_DFFE_PP_/Q
   other partition    -0.090  u_rx1/u_env.env[16]$_DFF_P_/D             from u_rx1/u_env.magnitude_q[2]$_SDFF_PP0_/Q
   averager           -0.054  u_rx1/u_avg.write_i[31]$_DFF_P_/D         from u_rx1/u_farrow.bin_first$_DFF_P_/Q

SRAM clock to output
--------------------

The worst path from each macro kind, with the clock to output of its macro at the slow corner:

==========================  =========  =========  ================  ================
Macro kind                  Slack at   Clock to   Share of 7.5 ns   Share of 7.0 ns
                            7.0 ns     output
==========================  =========  =========  ================  ================
2P 512x16, record buffer    -0.213     6.420 ns   85.6% (89.9%)     91.7% (96.3%)
1P 256x32, averager banks   +0.634     5.211 ns   69.5% (72.9%)     74.4% (78.2%)
1P 256x64, delay log        +0.268     5.259 ns   70.1% (73.6%)     75.1% (78.9%)
==========================  =========  =========  ================  ================

The shares in parentheses include the 5% late derate (6.741, 5.471 and 5.522 ns).

What bounds the next grade
--------------------------

The record buffer's read is the bound. Its output register sits at the macro pin, and the macros' clock
already runs ahead of the flops, so the path has little left but the macro's own 6.42 ns. With the
uncertainty, the derate and the register's setup, it reaches zero slack at about 7.21 ns (139 MHz). The Farrow
multiply-add, the peak estimator's divider step, the envelope's sum and the averager's sum are logic, which
placement or a retimed term can move, and a pipeline stage only where every latency seen at the ports stays. The averager banks and the log read in about three quarters of a 7.0 ns cycle and do not
bound it.

Not checked
-----------

The copy of the SDC changes only the clock period, so the resets' and crossings' 7.5 ns bound stays at 7.5 ns
in this run. The ``shift`` mode, the typical corner and sign-off of either level were not run at 7.0 ns.
