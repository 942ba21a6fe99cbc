.. ====================================================================
.. 015_top_signoff.rst: whole sign-off of the top
.. ====================================================================

##################################
Run 015: whole sign-off of the top
##################################

1 Run
=====

The whole sign-off command ran on the top of run 014 (commit 42781d1
with the crossing entry of commit 5304ce8), with ten cores, in 31.8
minutes, and recorded its figures in ``runs/signoff.csv``. The engine's
run beside it was the passing run of run 014, with 162 feed points a
rail. A first try stopped after five minutes, because the crossing
check took the scan inputs, which had lost their clocked budget in the
functional mode, as asynchronous inputs with no entry.

2 Result
========

The top passed every check but DRC and the levels check::

    FAIL  drc          3 of 7 items passed, 1901 s
            fail rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm' at (156.71, 170.22) in svx_top, ...
            fail rule/M4.W.3: 2830 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (83.82, 188.59) in svx_top, ...
            fail rule/M9.W.5: 36 of 'Max. width of M9 : 2000nm' at (96.90, 179.54) in svx_top, ...
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (104.08, 144.86) in svx_top
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row svx_top:levels: remove the row
    SIGNOFF FAIL svx_top (not signed off): 28 passed; failed: drc, levels

The levels check failed only on its stale pending row, which was
removed. Table 1 gives the main figures.

==========================  ============================================
Figure                      Value
==========================  ============================================
setup, worst mode and       +11.7 ps (SS, ``trk0_data[33]`` to
corner                      ``u_distributor.ready_q[1]``)
hold                        +7.6 ps
port registers from the     26.8 ps at SS (``u_distributor.stream_q[6]``)
mean                        against 47.1 ps
drop at peak power          VDD 1.756%, VSS 1.889% against 1.9%
power                       293.7 mW (engines at 35.3 mW each)
mutants                     28 of 30 and 18 of 20 caught
coverage                    99.4% of lines, 99.1% of branches
cells (synthesis, buffers   9,490 against 28,000 planned
and ties aside)
LVS, equivalence, RTL,      pass
crossings, clocks,
electrical, constraints
==========================  ============================================

3 Causes of the DRC misses
==========================

The M9 markers lie on the 4.8 um straps of run 014. The technology LEF
sets no largest width on M9, so the grid generator accepted them, but
the deck allows 2 um. The old bump landings, 7.3 um wide, broke the same
rule, and no earlier top run had finished DRC.

The M4.W.3 markers lie inside the engines. Each is the M4 enclosure of
a via between the engine's M5 straps and an SRAM supply pin, 0.408 by
0.096 um, and 0.096 um is four times the smallest width of a vertical
M4 shape, which the rule forbids. The SRAM pins are 0.096 um high. The
engine's own run drew 36 of its 72 windows and found none, so the
engine's SIGNOFF PASS rests on a sample that missed them.

The M4 spacing markers and the one V0 marker were not traced to their
shapes in this session. All four rules stand in ``signoff/pending``.

4 Project checks
================

On this layout the scan shift, SLVT share, skew and IR maps checks pass
(``doc/checks.rst``). Flat timing, read from the netlists and the SS
parasitics that the two sign-off runs wrote, meets setup by 22.3 ps
and hold by 13.2 ps at SS.
