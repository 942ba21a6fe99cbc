.. ====================================================================
.. 006_engine_signoff.rst: first full sign-off run of the engine
.. ====================================================================

####################################
Run 006: first engine sign-off run
####################################

1 Run
=====

The whole sign-off command ran on the routed engine of run 005 (commit
18821ea), with six cores, in 22.5 minutes. It gave SIGNOFF FAIL with 24
checks passed, 5 failed and 5 not applicable.

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 142 s
   FAIL  rtl          4 of 6 items passed, 1034 s
   FAIL  ir           0 of 2 items passed, 1159 s
           fail drop/VDD: 0.97329 % (at most 0.5), 6.81 mV at u_bank0.u_macro (77.512, 60.816)
           fail drop/VSS: 0.61543 % (at most 0.5), 4.31 mV at u_geometry.u_macro (38.33, 10.992)
   FAIL  gatesim      0 of 22 items passed, 1206 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL svx_engine (not signed off): 24 passed; failed: gatesim, equiv, rtl, ir, record

The checks that passed include slack in every mode at SS, TT and FF
(setup +26.9 ps, hold +8.3 ps), clocks, electrical, routing, DRC, LVS,
placement, grid, power (35.3 mW), crossings, bench, coverage and
mutants.

2 Causes and fixes
==================

Table 1 gives each failure, its cause and what followed.

=======  ==========================================  ===========================================
Check    Cause                                       Fix
=======  ==========================================  ===========================================
equiv,   the scan chains and the scan_out drivers    scan declared under ``[[inserted]]`` at the
rtl      are in the layout and not in the RTL or     layout stage, with scan_en held at 0
         the synthesized netlist
gatesim  the testbench judged request words from     the testbench judges words only once the
         the first edge, while a gate-level run      first core reset has acted (commit 10ff011)
         starts from random states
ir       the merge banks draw 4 mW each at the       the engine's grid, in a run of its own
         east edge and the VDD feed points there
         are sparse
record   no row in ``runs/signoff.csv`` yet          recorded once the engine passes
=======  ==========================================  ===========================================

3 Not checked
=============

levels, goals and faults had nothing to judge at this level, and the
kit has no antenna rules. The DRC deck ran on 36 of the die's 72
windows, as sign-off draws them.
