.. ====================================================================
.. 000_synthesis_size.rst: first synthesis and the engine count
.. ====================================================================

########################################
Run 000: first synthesis and NUM_ENGINES
########################################

1 Run
=====

Both levels were synthesized at full size from the RTL of commit 1d3fc45
at the slow corner, with LVT, RVT and SLVT cells, registers kept by
name and the engine taken as a black box at the top. The top's own
logic was also synthesized with ``NUM_ENGINES`` at 6 and 7 from a copy
of the RTL with the package changed. Table 1 gives the standard cells of
each netlist. The SRAMs and the engine instances are not counted.

=======================  =======  =========  =======  ======
Netlist                  Cells    Registers  Buffers  SLVT
=======================  =======  =========  =======  ======
svx_engine               17,345   2,660      4        14.5%
top's own logic, N = 8   10,382   2,832      5        4.4%
top's own logic, N = 7   10,144   2,736      9        3.2%
top's own logic, N = 6   9,310    2,640      13       3.1%
=======================  =======  =========  =======  ======

2 Choice of NUM_ENGINES
=======================

The total is ``NUM_ENGINES`` engines plus the top's own logic. Table 2
compares it with the 206,000 cells of the architecture's estimate.

===========  =======  ===================
NUM_ENGINES  Total    Against 206,000
===========  =======  ===================
6            113,380  -45%
7            131,559  -36%
8            149,142  -28%
===========  =======  ===================

``NUM_ENGINES`` stays at 8, the value nearest that estimate and the largest
the architecture allows. The engine comes in at about 17,300 cells
against the 24,000 of the estimate, mostly because its flip-flops number
2,660 against the 4,500 estimated. No logic was added to reach a size,
and none was cut. Layout adds buffers for the clock tree, hold and
repair (the routed engine holds about 18,500 cells), so the placed total
lies above the synthesized one.

3 Not checked
=============

The counts at 6 and 7 engines come from the top's logic alone. No
engine was synthesized with another sector width, since the engine does
not depend on ``NUM_ENGINES``.
