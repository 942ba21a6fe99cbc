.. ====================================================================
.. 016_top_m9.rst: top M9 straps within the deck's width
.. ====================================================================

##############################################
Run 016: top M9 straps within the deck's width
##############################################

1 Cause
=======

Run 015 failed DRC rule M9.W.5 (largest M9 width 2 um) with 36
markers, one on each of the 4.8 um M9 straps of run 014. The technology
LEF sets no largest width on M9, so the grid generator had accepted
them.

2 Fix
=====

Each net now has two M9 straps of 2 um under each bump column instead
of one of 4.8 um, the inner one 0.7 um from the bump centre and the
outer one 1 um beyond it, so the bump lands on the two straps of its
net. The grid generator draws a second stripe of one layer and net in
the same grid only in part (a trial kept one strap a net), so the
floorplan draws the outer straps itself and copies the generator's
M8 to M9 via array onto every crossing with an M8 strap of the same
net. The M8 straps now reach the die edge, so that the outermost M9
straps also cross them. Each bump is fed at 16 points, 4 on each strap
of its net. The top was rebuilt from the floorplan on.

3 Results
=========

Table 1 compares the two layouts, from their whole sign-off runs.

=========================  ===============  ===============
Figure                     Run 015          Run 016
=========================  ===============  ===============
M9 metal a net and pitch   4.8 um           2 x 2 um
DRC M9.W.5                 36 markers       none
drop, VDD (1.9%)           1.756%           1.966%
drop, VSS (1.9%)           1.889%           2.080%
setup                      +11.7 ps         +7.9 ps
hold                       +7.6 ps          +7.3 ps
=========================  ===============  ===============

The whole run took 32.4 minutes on ten cores and recorded its figures::

    FAIL  ir           0 of 2 items passed, 741 s
            fail drop/VDD: 1.9657 % (at most 1.9), 13.8 mV at g_engine[3].u_engine (46.548, 314.1)
            fail drop/VSS: 2.0799 % (at most 1.9), 14.6 mV at g_engine[3].u_engine (46.548, 313.46)
    FAIL  drc          3 of 7 items passed, 1938 s
    SIGNOFF FAIL svx_top (not signed off): 28 passed; failed: ir, drc

M9.W.5 is gone. The other three DRC rules of run 015 remain, M4.W.3
with 2,882 markers in this draw. With a sixth less M9 metal a net the
drop at the engines rose by about 11%, above the top's share of 1.9%.
Both levels together still meet the requirement of 3% at 1.25 times
peak power: the IR maps of this run and the engine's run read 2.76% on
VDD and 2.86% on VSS, because the engine uses 0.24% and 0.21% of its
0.5% share. The split of the shares is in the locked limits.

The layout is kept, because a grid that breaks the deck can't be made,
while the drop rests on an engine power that counts the SRAMs' own
Liberty power beside the 2.5 mW and 4 mW of the requirements. The M9
pitch is full: with 2 um straps and the 1 um spacing that they need, two
straps a net fit under each bump column. The drop stands in
``signoff/pending``.
