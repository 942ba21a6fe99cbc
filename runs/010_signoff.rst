.. ====================================================================
.. 010_signoff.rst: whole sign-off runs of both levels
.. ====================================================================

############################################
Run 010: sign-off of both levels, frozen RTL
############################################

1 Runs
======

The whole sign-off command ran on both levels from the layouts of runs
008 (engine, new grid) and 009 (top), built from the frozen RTL of
commit 67c7dc0, with six cores each. The engine's run recorded its
figures in ``runs/signoff.csv``.

.. code-block:: text

   svx_engine: SIGNOFF FAIL (not signed off): 27 passed; failed: ir
           fail drop/VDD: 0.536 % (at most 0.5), 3.75 mV at u_bank0.u_macro (77.512, 60.816)
   svx_top:
   FAIL  slack        61 of 63 items passed
           fail setup/func/SS: -0.025741 ns (at least 0), scan_in[31] to g_engine[7].u_engine/scan_in[3]; 5 of 7720 endpoints miss
   FAIL  crossings    8 of 9 items passed
           fail reset/u_reset_control.u_axi_reset_sync.second_stage: matches no crossing that an earlier entry has not taken
   PASS  ir           2 of 2 items passed
           VDD 1.12 %, VSS 1.17 % (at most 1.9)

At the engine every other check passed: slack in every mode at SS, TT
and FF (setup +29.2 ps, hold +7.9 ps), clocks, electrical, routing,
DRC, LVS, equivalence with the synthesized netlist and with the RTL,
gate-level simulation, crossings, bench, coverage, mutants and power
(35.3 mW). At the top, placement, grid, equivalence, RTL comparison,
bench, gate-level simulation, coverage, power, drop, clocks, electrical,
routing, LVS, macros and the constraint checks passed.

2 Causes and fixes
==================

Table 1 gives each miss, its cause and what followed.

=======================  ============================================  ===========================================
Miss                     Cause                                         Fix or state
=======================  ============================================  ===========================================
engine drop on VDD,      the top's VDD column over the merge banks     open: moving the column to engine x 76.7
0.536% against 0.5%      stands 4 um west of their centre line         is estimated at 1.7 mV at the banks, by a
                                                                       model of the feeds, not by a sign-off run
top setup, -25.7 ps on   the scan inputs carry a 470 ps functional     open: the scan pins of each engine row on
5 endpoints at SS        budget over 300 um to the north engines;      their nearest edge, or a smaller budget
                         the track-ready path keeps 40 ps of derated   for static scan inputs; the ready path
                         clock spread after useful skew                needs fewer gates after the port
top crossing entry       with axi_clk related to clk the synchronized  the entry was removed after this run
                         AXI reset needs no entry of its own
=======================  ============================================  ===========================================

3 Project checks
================

The project's own checks ran on the same layouts (``make -k
project-checks``). Scan shift passed through all 36 chains, the reset
and BIST simulations passed, and the SLVT share was 14.8% in the engine
and 9.2% in the top. The engine's clock skew was 45.5 ps at SS and
20.0 ps at FF, within 47.1 ps.

Two checks failed. The top's skew read 258.1 ps at SS, because the check
takes the engines' clock pins as sinks, while the tree deliberately
reaches them early by the engines' own insertion delay. Flat timing
across the levels read -588.8 ps of setup at SS, at the write data pins
of the merge banks inside engines 3 and 7, and -43.0 ps of hold at the
top's input registers. The top's own sign-off, which times each engine
by its Liberty view, does not see either. The cause has not been found,
and both stand in ``signoff/pending``.

4 Not checked
=============

DRC of the top was still running when this record was written, and the
top's mutants with it. The DRC deck ran on a sample of the die's
windows, as sign-off draws them.
