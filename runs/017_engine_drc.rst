.. ====================================================================
.. 017_engine_drc.rst: engine via and routing rules for DRC
.. ====================================================================

#######################################
Run 017: engine vias and routing layers
#######################################

1 Cause
=======

The top's DRC of run 016, over the merged GDS, failed three rules that
the engine's own run had not found. The engine's run draws 36 of its 72
windows of 10 um, and the top's 173 of 864. Each class was traced to
its shape in the engine's GDS of run 016 and to the script that drew it.

=============  =======  ==========================================  =======================
Rule           Markers  Shape                                       Drawn by
=============  =======  ==========================================  =======================
M4.W.3         2,882    M4 enclosure, 0.096 um high, of every M4    engine grid, macro
                        to M5 via array on an SRAM supply bar       grids (grid generator)
M4.S.2         54       the same enclosure at the west end of a     engine grid, first
                        bank's bar, 24 nm from the end of the       macro strap of each
                        bank's signal pin in line with the bar      bank at 73.5 um
V0.M1.AUX.3    1        an M1 jog of the router across the          engine and top
                        horizontal arm of a pin, right over the     detailed route
                        cell's V0                                   (bottom layer M1)
=============  =======  ==========================================  =======================

The SRAMs' M4 supply bars are 0.096 um high, and the grid generator
gives a via on a bar an M4 enclosure as high as the bar. The deck
forbids an M4 shape whose vertical width is an even multiple of the
minimum 24 nm, so every such enclosure is a marker. The macro models'
GDS draws no bars, so the enclosures stand alone in the GDS.

The banks' signal pins lie on M4 at their west edge, from 0 to 0.024 um
of the macro, and in line with the supply bars, which start at
0.048 um. The macro strap at 73.5 um in engine coordinates crosses the
bank's west edge at 73.332 um, so its via's enclosure started at the
bar's end, 24 nm from the router's wire into the pin (40 nm needed).
All 54 markers lie at x = 73.356 to 73.380 um in an engine.

The V0.M1.AUX.3 marker of run 016 lies on ``_13876_`` (AO21x1) in the
spine. The engine's run of this record, before the routing change,
found one more on ``_29953_`` (AOI21x1, pin A2) at (60.13, 29.57) um.
There the router ran a vertical M1 wire of 36 nm between two V1 vias
over the pin's horizontal arm, with M1 patches beside it, so the M1
around the cell's V0 grew taller than the V0.

Runs 023 and 024 give M4.S.2 and V0.M1.AUX.3 each on its own, and this
record the M4.W.3 class and the engine's run.

2 Fix
=====

The engine's grid moved to a script of its own (``flow/engine/grid.tcl``)
with two changes.

* After the grid is drawn, each via on a macro bar is replaced by a copy
  whose M4 enclosure is 0.072 um high (three times the minimum),
  centred on the cuts and inside the bar. The cuts keep 24 nm of M4
  above and below, against the 11 nm that the rules ask for. 2,028 vias
  in three definitions were replaced.
* A macro's first strap is the first VDD position past its west edge,
  as before, unless its via would come within 64 nm of the pin edge
  (the 24 nm pin and 40 nm of spacing). It then starts at the next
  position, a VSS strap. Both banks lose the VDD strap at 73.5 um and
  its 44 vias, and the other macros keep their straps.

Both levels' detailed routes now start at M2, as the platform's own
flow does, so the router draws no M1 wire. The engine's route of the
same placement then reads 0 um of M1, against 863 um.

3 Results
=========

Table 1 compares the engine of run 014 with the engine of this record,
from their whole sign-off runs. The limits changed between them: run
017 counts no macro power beside the SRAM views' own.

=======================  ==============  ==============
Figure                   Run 014         Run 017
=======================  ==============  ==============
DRC, own sample          0 (36 of 72)    0 (36 of 72)
M1 wire                  863 um          0 um
setup, SS                +22.3 ps        +25.6 ps
hold, FF                 +8.2 ps         +7.7 ps
drop, VDD (0.5%)         0.240%          0.220%
drop, VSS (0.5%)         0.211%          0.212%
power                    35.3 mW         22.3 mW
=======================  ==============  ==============

The whole run took 23.9 minutes on eight cores::

    PASS  drc          3 of 3 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1333 s
    SIGNOFF PASS svx_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

An earlier run of the same grid with the router still starting at M1
found only the V0.M1.AUX.3 marker at (60.13, 29.57) in its sample, with
no M4.W.3 and no M4.S.2 left, and was stopped before its mutants.

The engine's sample is not the whole die. Two more draws of the deck
on the same GDS (``--seed 2`` and ``--seed 3``) and the top's run over
the merged GDS, whose windows cross every engine, are given in run 018.
