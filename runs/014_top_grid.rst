.. ====================================================================
.. 014_top_grid.rst: top grid at the engines' power
.. ====================================================================

#######################################
Run 014: top grid at the engines' power
#######################################

1 Cause
=======

The top's drop of run 010 (1.12% on VDD and 1.17% on VSS) was taken
while the engine's own run had failed. Without a passing engine run in
``build/signoff`` the sign-off counts each engine with only what its
Liberty view states, which is nothing. A power and drop run made here
while the engine's folder was being rewritten gave that note and a drop
of 1.09% and 1.16%, so run 010's figure most likely left the engines
out as well. With the engine's passing run in place each of the eight
copies counts with the 35.3 mW of its own run, the top draws 292.9 mW
in all, and the drop check failed at the engines::

    PASS  power        5 of 5 items passed, 164 s
            note: each svx_engine counts with the 35.3 mW of its own run
    FAIL  ir           0 of 2 items passed, 429 s
            fail drop/VDD: 3.6086 % (at most 1.9), 25.3 mV at g_engine[3].u_engine (46.386, 314.1)
            fail drop/VSS: 3.9481 % (at most 1.9), 27.6 mV at g_engine[3].u_engine (46.386, 313.46)

All eight engines read 22 to 25 mV and the top's own cells up to 18 mV
on VDD, so the drop lay in the grid that spreads the bumps' current
over the die, not at one engine. The largest currents flowed in the M9
and M8 straps (up to 8.2 mA in a 1.6 um M9 strap beside a bump).

2 Fix
=====

M8 and M9 carry nothing but the supply. The M9 straps under each bump
column went from 1.6 um to 4.8 um, VDD west and VSS east of the bump
centres, 0.7 um from them, at the same 12.5 um pitch, so the strap
itself is each bump's landing. M8 went from 1.6 um at a pair pitch of
10 um to 2 um, its largest width, at a pair pitch of 6 um. The drop
then read 1.93% on VDD and 2.03% on VSS, still at the engines, about
4 mV above the top's own cells. Each engine therefore has ten pairs of
M7 columns instead of six, 8 um apart west of the merge banks, which
also gives the engine 162 feed points a rail instead of 90.

3 Results
=========

Table 1 gives the drop of each step, from sign-off's power and drop
checks with the engines at 35.3 mW each.

=============================  ===========  ===========  ================
Grid                           VDD          VSS          Worst place
=============================  ===========  ===========  ================
M9 1.6 um, M8 1.6 um, six M7   3.61%        3.95%        g_engine[3]
pairs an engine
M9 4.8 um, M8 2 um, six pairs  1.93%        2.03%        g_engine[3]
M9 4.8 um, M8 2 um, ten pairs  1.756%       1.889%       g_engine[3]
=============================  ===========  ===========  ================

The last grid passes the top's 1.9% on both rails, on VSS by 0.011%,
which is 0.08 mV. The check's lines::

    PASS  ir           2 of 2 items passed, 680 s
    ['1.756 % (at most 1.9), 12.3 mV at g_engine[3].u_engine (46.548, 314.1)',
     '1.8889 % (at most 1.9), 13.2 mV at g_engine[3].u_engine (46.548, 313.46)']

With the ten column pairs the engine is fed at 162 points a rail, and
its own whole run (SIGNOFF PASS, figures recorded) read 0.240% on VDD
and 0.211% on VSS, down from 0.408% and 0.437% with 90 points. The
levels' worst drops add to 2.00% on VDD and 2.10% on VSS at peak power,
or 2.49% and 2.63% at 1.25 times peak power, against 3%. The power of
each engine includes what the SRAMs' Liberty views state beside the
2.5 mW and 4 mW of the requirements (30.7 mW of macro power an engine
in all), so these drops are estimates on the high side.

The denser M7 columns cost the spine's corner routing described in the
commit of this grid, and the top's layout was rebuilt from the
floorplan on (run 014 rows of ``runs.rst``).
