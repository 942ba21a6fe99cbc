.. ====================================================================
.. 018_top_signoff.rst: top on the fixed engine and present limits
.. ====================================================================

############################################
Run 018: top on the fixed engine and limits
############################################

1 Cause
=======

Run 016 failed the top's drop (1.966% VDD, 2.080% VSS against 1.9%)
and three DRC rules, all traced in run 017 to the engine's grid and to
the router's M1 jogs. The limits then changed: the SRAMs count their
views' own power at the workload, without the 4 mW and 2.5 mW that had
been added to it, so each engine draws 22.3 mW in place of 35.3 mW.

2 Changes
=========

The top was rebuilt from its floorplan on the engine of run 017. Its
grid moved to ``flow/top/grid.tcl`` unchanged: the floorplan DEF that
the moved script gives is byte for byte the one of run 016. Two stage
changes came from this run's own layout.

* The repair stage on the routed database had stopped at 1,002 M1
  markers that the router's closing check found after its own rounds
  had reached none. The stage now calls the router again while markers
  remain (up to three calls). A second call cleared them.
* With detailed routes from M2 the routed top read -19.2 ps of setup.
  The repair's incremental global routes read the changed nets about
  11 ps better than their extracted detailed routes
  (``u_merger_a.head_q[52]``: +1.8 ps repaired, -9.8 ps routed), so the
  repair now aims at 15 ps. The stage then ended at +4.5 ps setup and
  +9.3 ps hold.

3 Results
=========

Table 1 compares the two whole sign-off runs of the top.

=========================  ===============  ===============
Figure                     Run 016          Run 018
=========================  ===============  ===============
setup, SS                  +7.9 ps          +24.6 ps
hold                       +7.3 ps          +5.9 ps
drop, VDD (1.9%)           1.966%           1.275%
drop, VSS (1.9%)           2.080%           1.321%
power                      292.8 mW         189.0 mW
DRC M4.W.3                 2,882            0
DRC M4.S.2                 54               0
DRC V0.M1.AUX.3            1                0
placed cells               22,040           23,113
=========================  ===============  ===============

The whole run took 37.6 minutes on eight cores, from a checkout of
commit 1a7f4a4, whose testbench did not yet hold the checks of findings
L2 and L3 of the design review::

    FAIL  ir           2 of 4 items passed, 665 s
            fail pending/drop/VDD: nothing fails under the pending row svx_top:ir:drop/VDD: remove the row
    FAIL  drc          3 of 6 items passed, 2243 s
            fail pending/rule/M4.W.3: nothing fails under the pending row svx_top:drc:rule/M4.W.3: remove the row
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL svx_top (not signed off): 27 passed; failed: ir, drc; not applicable: lock, frozen, antenna, faults, record

The drop now reads 1.275% on VDD at a hold buffer on the north edge
(116.289, 358.83) and 1.321% on VSS at engine 3. The two failed checks
failed only on the pending rows of run 016, which were then removed.
The lock check had nothing to judge in that checkout, and the faults
were not yet in its configuration.

The engine's sample was drawn twice more on the GDS of run 017 with
``--seed 2`` and ``--seed 3``, 36 of 72 windows each, and both passed.
The top's windows cross every engine, and its draw found no marker of
the three rules. The DRC of both levels still rests on samples.
