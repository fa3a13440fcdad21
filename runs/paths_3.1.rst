Release 3.1 worst paths by class
================================

``make path-classes`` times the flat design (four partitions in the top) on sign-off's parasitics of both
levels, setup at the slow corner and hold at the fast corner in the ``func`` mode. The first column is release
3.0's signed-off layout (commit ``4c84abf``) timed at 7.5 ns with ``make path-classes-7.5``, which changes only
the period of ``clk``. This was the starting point of release 3.1. The second column is release 3.1's layout
(commit ``f8f40c8``) with its own SDC at 7.5 ns, whose resets' and crossings' bound is 7.5 ns as well.
Slacks are in ns.

=====================  ==============  ==============  ==============  ==============
Class                  3.0 setup       3.1 setup       3.0 hold        3.1 hold
=====================  ==============  ==============  ==============  ==============
SRAM output            +0.296          +0.287          +1.734          +1.670
  2P 512x16            +0.296          +0.287          +2.078          +2.036
  1P 256x32            +1.193          +1.135          +1.738          +1.705
  1P 256x64            +0.825          +0.768          +1.734          +1.670
SRAM input             +3.253          +3.262          +0.205          +0.228
clock gates            +1.228          +1.048          +0.430          +0.428
partition ports        +0.843          +0.698          +0.243          +0.306
correlator             +0.460          +0.600          +0.163          +0.165
Farrow                 +0.262          +0.267          +0.151          +0.152
peak and fraction      +0.263          +0.353          +0.160          +0.157
averager               +0.514          +0.446          +0.162          +0.165
register port          +1.027          +0.962          +0.144          +0.136
other partition        +0.641          +0.410          +0.159          +0.160
other top              +1.038          +0.539          +0.137          +0.142
=====================  ==============  ==============  ==============  ==============

Both layouts meet 7.5 ns in every class. The worst setup path of release 3.1 is the Farrow multiply-add
``u_rx2/u_farrow.g_part[0].v0[4]`` to ``result[17]`` (+0.267 ns), then the record buffer's read
(``u_rx1/u_rbuf.u_ram.g_half[1].u_macro/B_DOUT[10]`` to ``u_rbuf.b_data[26]``, +0.287 ns). No RTL change was
needed for timing. The classes of the top moved most, because the top and its tree were laid out again. The
worst ``other top`` path now runs from the input ``m_axis_tready`` to ``u_axis.m_axis_tdata[42]`` (+0.539 ns)
where release 3.0's ran from the reset synchronizer to ``u_mbist.a_wen_q`` (+1.038 ns).

SRAM clock to output
--------------------

The worst path from each macro kind, with its clock to output at the slow corner:

=============================  ==================================  ==================================
Macro kind                     3.0 layout, 7.5 ns                  3.1 layout, 7.5 ns
=============================  ==================================  ==================================
2P 512x16, record buffer       6.487 ns (6.811), 86.5% (90.8%)     6.420 ns (6.741), 85.6% (89.9%)
1P 256x32, averager banks      5.218 ns (5.479), 69.6% (73.1%)     5.211 ns (5.471), 69.5% (72.9%)
1P 256x64, delay log           5.180 ns (5.439), 69.1% (72.5%)     5.259 ns (5.522), 70.1% (73.6%)
=============================  ==================================  ==================================

Figures in parentheses include the 5% late derate.

The arc depends on the clock edge's slew at the macro pin and on the load, so the new partition tree, which
gives the slow macro clock pins their own buf_8, took 0.067 ns from the record buffer's read.

Not checked
-----------

The class report times the ``func`` mode only. The ``shift`` mode, the typical corner and the per-level
timing are sign-off's.
