.. ====================================================================
.. 024_drc_v0_m1.rst: router M1 jogs over a cell's V0
.. ====================================================================

############################################
Run 024: DRC V0.M1.AUX.3 at routed cell pins
############################################

1 Cause
=======

The top's DRC of run 016 reported one marker of V0.M1.AUX.3 (a V0 must
be exactly as wide as the M1 across it)::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (104.08, 144.86) in svx_top

It lies on ``_13876_`` (AO21x1) in the spine. An engine run on the grid
of run 017, still routed from M1, found one more::

    fail rule/V0.M1.AUX.3: 1 of '...' at (60.13, 29.57) in svx_engine

There, on pin A2 of ``_29953_`` (AOI21x1, net ``_02202_``), the router
had placed two V1 vias 36 nm apart over the pin's horizontal arm and
joined them with a vertical M1 wire, with M1 patches beside it. The pin
arm is 18 nm high and the cell's V0 sits under it at that spot, so the
M1 around the V0 grew taller than the V0. Both levels routed their
signals from M1 (``-bottom_routing_layer M1``), while the platform's own
flow routes from M2.

2 Fix
=====

The detailed routes of the engine, the top and the top's repair stage
start at M2. The router then draws no M1 wire, and cells are entered by
V1 from M2 only.

3 Results
=========

Table 1 gives the markers and the M1 wire before and after.

========================  ============  ==========  ==============
Run                       V0.M1.AUX.3   M1 wire     Router markers
========================  ============  ==========  ==============
016, top                  1             8,950 um    0
017, first draw, engine   1             863 um      0
017, engine               0             0 um        0
018, top                  0             0 um        0
019, top (release)        0             0 um        0
========================  ============  ==========  ==============

Routing from M2 cost the engine no setup in the flow (+20.5 ps against
+19.7 ps) and 2.5 ps of hold (+6.6 ps against +9.1 ps). At the top, the
repair stage's router left 1,002 M1 markers from its closing check
after its own rounds had reached none, and a second call cleared them
(run 018).
