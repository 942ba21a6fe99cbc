.. ====================================================================
.. 008_engine_grid.rst: engine supply grid for the static drop share
.. ====================================================================

#################################
Run 008: engine supply grid
#################################

1 Cause
=======

The sign-off of run 006 found the engine's static drop over its 0.5%
share on both rails (3.5 mV at 0.7 V):

.. code-block:: text

   fail drop/VDD: 0.97329 % (at most 0.5), 6.81 mV at u_bank0.u_macro (77.512, 60.816)
   fail drop/VSS: 0.61543 % (at most 0.5), 4.31 mV at u_geometry.u_macro (38.33, 10.992)

The analysis attaches a macro's current to the middle of each of its M4
supply bars, so all of it must reach the macro's centre line. In the
analysis a merge bank draws 9.84 mW (5.84 mW of Liberty power at the
workload plus the 4 mW macro power of the limits), which is 14.1 mA in
281 um2, and a 1RW macro draws 5.49 mW. The engine is fed only where the
top's M7 columns land on its M6 straps, and the distance from each
macro's centre line to the nearest column of each net sets most of the
drop. The table gives those distances.

==============  ============  ===========================  ===========================
Macro           Centre x      Nearest VDD column           Nearest VSS column
==============  ============  ===========================  ===========================
bank 0 and 1    77.5 um       73.5 (4.0 um, one side)      77.5 (on the centre line)
geometry        38.3 um       41.5 (3.2 um)                29.5 and 45.5 (8.8, 7.2 um)
scattering      46.8 um       41.5 (5.3 um)                45.5 (1.3 um)
==============  ============  ===========================  ===========================

The current files of the analysis showed how the current reached the
banks. Each of the eight VDD M6 straps over a bank carried 1.76 mA east
from the column at 73.5 um, and over half of it went down into the first
three M5 straps. Those were 0.12 um wide at a 1.08 um pitch, the nearest
0.67 um from the column, and each M5 to M6 crossing had two V5 cuts
(5.9 ohm). The cells east of the banks draw only 0.12 mW, but hang on
the same M6 straps and read up to 3.86 mV.

2 Fix
=====

The grid section of the engine floorplan was changed once, in two
parts:

* The M6 straps are 0.544 um wide in place of 0.288, with the pair
  spacing of 0.096 kept. Each new pair is placed so that it still covers
  the 0.288 um landings of the old straps (VSS 1.140 to 1.684 um, VDD
  1.780 to 2.324 um, repeating every 4.32 um), so the top's via stacks
  and the feed points stay valid until the top reads the new view.
* Each macro has a grid of its own with 0.408 um M5 straps on a 1.6 um
  pitch in engine coordinates, VDD at 9.5 um plus multiples of 1.6 and
  VSS 0.8 um east of each. The columns stand at 9.5 and 13.5 um plus
  multiples of 16 um, so a strap of the right net runs under every
  column that crosses a macro.

The via arrays follow from the wider straps. The table compares them.

==================================  ===========  ===========
V5 and V4 cuts (VDD)                Before       After
==================================  ===========  ===========
V5 at a macro strap crossing        2            56
V5 at a core strap crossing         2            16
V5 cuts in all                      1,100        15,864
V4 on each macro supply bar         2            7
==================================  ===========  ===========

The change was chosen from a small nodal model of each macro and its
feed (M6 straps fed at the columns, M5 straps, V5 and V4 cuts, the bars
drawn at their middles). The model reads 13% to 55% above sign-off on
the old grid, and the best grid it found still left the banks close to
3.5 mV with the present columns. Doubling the M6 straps at a
2.16 um pitch was rejected, because the added straps get no feed points
until the top lands on them, and the model gave them under 10% of
improvement.

3 Results
=========

The route stage closed with no overflow and no marker, and its extracted
report reads:

.. code-block:: text

   global route overflow: 0 edges
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 22.5
   worst slack min 8.1

The router also notes two shorts on M5 that it does not count. They are
the VDD straps under the column at 73.5 um, which overlap the M5
routing blockage over the first 120 nm of each bank. The sign-off
routing check passed on this layout.

The sign-off checks placement, grid, macros, routing, power and ir ran
on the new layout with the committed feed points:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 214 s
   PASS  power        3 of 3 items passed, 618 s
   FAIL  ir           1 of 2 items passed, 666 s
           fail drop/VDD: 0.536 % (at most 0.5), 3.75 mV at u_bank0.u_macro (77.512, 60.816)

The table gives the figures before and after the change.

=============================  ===================  ===================
Figure                         Before (run 006)     After
=============================  ===================  ===================
VDD drop                       0.973% (6.81 mV)     0.536% (3.75 mV)
VSS drop                       0.615% (4.31 mV)     0.437% (3.06 mV)
VDD at bank 0 and 1            6.81 mV              3.75 mV
VSS at geometry                4.31 mV              3.06 mV
VDD at scattering              4.11 mV              2.86 mV
worst cell, VDD / VSS          3.86 / 2.37 mV       2.20 / 1.73 mV
power                          35.263 mW            35.271 mW
setup at SS (flow, extracted)  +19.8 ps             +22.5 ps
hold at FF (flow, extracted)   +8.3 ps              +8.1 ps
router markers                 0                    0
signal wire                    111,254 um           111,630 um
=============================  ===================  ===================

The engine's outline did not change, so the feed points written by the
generator from the top's floorplan are the same, byte for byte, as the
committed ones.

4 Remaining drop and the top's columns
======================================

VSS now meets its share, and VDD misses it by 0.25 mV at the banks. The
rest is set by the feed points, because the VDD column at 73.5 um lies
on the west edge of each bank, 4.0 um from the line where the bank's
14.1 mA is drawn, while the VSS column at 77.5 um lies on that line
(0.92 mV there). The model gives the effect of moving columns in the
top:

=============================================  ============  ============
Columns over the engine                        Bank VDD      Geometry VSS
=============================================  ============  ============
as now                                         3.75 mV       3.06 mV
VDD column 73.5 moved to 76.7                  about 1.7 mV  3.06 mV
and VSS column 29.5 moved to 37.5              about 1.7 mV  about 1.3 mV
=============================================  ============  ============

The proposed VDD column at 76.7 um lies over the VDD M5 strap at that
place and leaves 0.256 um to the VSS column at 77.5 um. The second move
is only margin for the geometry table, which now passes.

5 Not checked
=============

The sign-off checks slack, clocks, electrical, drc, lvs, equiv and
gatesim were not run on the new layout, and the routed netlist was not
proved equal to its RTL again. Timing rests on the route stage's own
extracted report. The wider straps take about 31% of the M6 tracks in
place of 19%. The top has not been built from the new engine view, and
when it is, its via stacks will land at the centres of the new straps
and the feed points must be written again.
