Top: the log's Liberty
======================

The flow read the log's Liberty from the flow platform, which has its own copy of
RM_IHPSG13_1P_256x64_c2_bm_bist at all three corners. That copy differs from the kit's in one line, the
max capacitance of A_DOUT, which it gives as ``"6.4e-14"`` in a library whose unit is 1 pF. The kit's
copy gives 0.064 pF. The placed top then broke the limit on all 64 outputs, and the repair buffered each
of them:

.. code-block:: text

   max capacitance
   Pin                                    Limit     Cap   Slack
   u_log.u_ram.u_macro/A_DOUT[48]          0.00    0.02   -0.02 (VIOLATED)
   u_log.u_ram.u_macro/A_DOUT[47]          0.00    0.02   -0.02 (VIOLATED)

Synthesis, the layout and the sign-off each took the platform's copy. The Makefile picked the platform's
file where it had one, and sign-off looks for a kit macro's views in the flow platform first. Sign-off
takes views that its configuration names, so this was the project's configuration to mend and not a
fault of the sign-off. The Makefile now takes every SRAM view from the kit's SRAM library, and the top's
sign-off configuration names the kit's LEF, GDS and Liberty of the log. The partition's SRAM has no
copy in the platform, so nothing changed there. The LEFs of the two copies are identical, and their
GDS files hold the same shapes.

=============================  ===========================  ===========================
Figure                         Platform's Liberty           Kit's Liberty
=============================  ===========================  ===========================
A_DOUT max capacitance         6.4e-14 pF                   0.064 pF
Capacitance faults at A_DOUT   64 at placement              0 at placement
Sign-off's electrical check    not run                      A_DOUT[13] at 64.31 fF
=============================  ===========================  ===========================

With the true limit the sign-off found one log output 0.3 fF over at the typical corner, where its
extraction is heavier than the flow's estimate. The repairs now keep 15% of every capacitance limit in
hand (see the record of the first route).
