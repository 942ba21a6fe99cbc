.. ====================================================================
.. 011_vdd_column.rst: top VDD column over the merge banks
.. ====================================================================

###########################################
Run 011: VDD column over the banks' centre
###########################################

1 Cause
=======

After the engine's grid of run 008 the engine still read 0.536% of drop
on VDD against its 0.5% share, at ``u_bank0.u_macro``. The drop
analysis draws each bank's current at the middle of its M4 supply bars,
at x = 77.5 um in engine coordinates. The top's VSS column over the
banks stood on that line, but the VDD column stood at 73.5 um, 4 um
west of it.

2 Fix
=====

The top's floorplan places the VDD column over the banks at 76.7 um,
over a VDD M5 strap of the engine and 0.256 um from the VSS column.
The top was rebuilt from the floorplan on, and the engine's feed points
were generated again from it. The signal route of the top stayed clean.

3 Results
=========

Table 1 gives the figures before and after. The engine's drop comes
from its whole sign-off run; the top's slack is the flow's own report
after routing, not yet judged by sign-off.

=======================  ===============  ===============
Figure                   Before           After
=======================  ===============  ===============
engine drop, VDD         0.536%           0.41%
engine drop, VSS         0.437%           0.44%
top setup (flow, SS)     -18.9 ps         -30.8 ps
top TNS (flow, SS)       -46.7 ps         -145.6 ps
top hold (flow)          +4.9 ps          -3.8 ps
top router markers       0                0
=======================  ===============  ===============

The engine's whole sign-off run on this layout gave SIGNOFF PASS with
28 checks passed and none failed, and recorded its figures in
``runs/signoff.csv``.

The rebuilt top came out with worse setup and hold in the flow's
report. Why was not looked into. The top's whole sign-off was not run
on this layout.
