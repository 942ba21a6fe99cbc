.. ====================================================================
.. 023_drc_m4_spacing.rst: M4 spacing at the banks' pin edge
.. ====================================================================

###############################################
Run 023: DRC M4.S.2 at the merge banks' pins
###############################################

1 Cause
=======

The top's DRC of run 016 reported 54 markers of M4.S.2 (40 nm of
horizontal M4 spacing), all at x = 76.27 to 76.30 um in the west engines
and at the mirrored place in the east ones::

    fail rule/M4.S.2: 54 of 'Min. horizontal spacing between M4 : 40nm' at (76.30, 187.45) in svx_top, (76.27, 187.45) in svx_top, (76.30, 188.17) in svx_top and 51 more

In engine coordinates the markers lie between x = 73.356 and 73.380 um,
at the merge banks' west edge (73.332 um). The banks' signal pins lie on
M4 from 0 to 0.024 um of the macro, in line with its supply bars, which
start at 0.048 um. In the engine's GDS a routed M4 wire into a pin ended
at 73.356 um, and the M4 enclosure of the grid's via on the bar beside it
started at 73.380 um, 24 nm away. The via was that of the first macro
strap at 73.5 um, which the engine's grid put across the banks' pin
edge.

2 Fix
=====

The engine's grid script keeps each macro's vias at least 64 nm from
its pin edge (the 24 nm pin and 40 nm of spacing). A macro's first strap
is the first VDD position past its west edge, as before, unless its via
would come closer; it then starts at the next position, a VSS strap.
Both banks lose the VDD strap at 73.5 um and its 44 vias a bank, and the
other macros keep their straps. The script also drops any bar via that
still comes within that distance, and reports the count: none.

3 Results
=========

Table 1 gives the markers before and after.

=====================  ==========  ================================
Run                    M4.S.2      Windows drawn
=====================  ==========  ================================
016, top               54          173 of 864
017, engine            0           36 of 72, in three draws
018, top               0           173 of 864
019, top (release)     0           173 of 864
=====================  ==========  ================================

The engine's drop did not change with the lost strap: 0.220% on VDD in
run 017, where the banks draw their current at the middle of their bars
and the VDD column stands at 76.7 um.
