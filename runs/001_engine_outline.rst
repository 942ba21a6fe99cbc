.. ====================================================================
.. 001_engine_outline.rst: engine outline from the netlist, timing repair
.. ====================================================================

####################################
Run 001: engine outline and repair
####################################

1 Cause
=======

The earlier engine placement filled 43.5% of its rows, against the
specification's 53% (section 11.1), so the floorplan check failed. The
outline was a fixed 1,852 sites wide, sized for a cell area of
3,200 um2 that the synthesis no longer gives. Placement ran without
timing repair and ended at -55.5 ps.

2 Fix
=====

The floorplan now sums the standard-cell area of the netlist, counting
every DFFHQN at the area of its SDFH twin, and derives the core width
from 53% of the rows that the macros and their halos leave. The height
stays at 285 rows, so both merge banks still stack on the port edge with
the macro arrangement unchanged. The floorplan log gives the derivation:

.. code-block:: text

   outline: cells 2545.6 um2 with scan flops, rows 4803.1 um2 at 53%, macros take 1826.3 um2
   outline: core 1596 sites by 285 rows (86.184 x 76.950 um), die 87.264 x 78.030 um
   outline: 4792.3 um2 of rows, starting utilization 53.1%

Placement now runs repair_design and repair_timing at the slow corner
with the functional constraints before detailed placement. Setup repair
started from 14 failing endpoints:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -10.067 |      -38.3 |     14 | u_drain.address_module\[0\]$_SDFF_PP0_/D
       final |     445 |    5503 |      381 |      0 |    77 |    +0.2% |   39.812 |        0.0 |      0 | u_window.product_low\[15\]$_SDFF_PP0_/D

The worst path after detailed placement runs from
``u_issue.issue_abs_d0[1]`` through 24 levels of the window multiplier
to ``u_window.product_low[15]`` with 38.5 ps to spare. It is logic
bound, with no net above 12.5 fF.

3 Results
=========

The table compares the earlier placement with this run. The earlier
placement used a netlist that synthesis has since rebuilt from the
committed RTL, so the cell areas differ slightly.

==========================  ===================  ===================
Item                        Earlier placement    Run 001
==========================  ===================  ===================
die                         101.088 x 78.030 um  87.264 x 78.030 um
utilization, placed         43.5%                55.0%
WNS, slow corner            -55.5 ps             +38.5 ps
TNS                         -1,700.2 ps          0
worst hold, ideal clock     not recorded         +0.9 ps
overflowing gcell edges     2                    3
movable cell area           2,546 um2            2,634 um2
==========================  ===================  ===================

The floorplan check passes on the placed DEF:

.. code-block:: text

   PASS  utilization 55.0% of 4792 um2 of rows (2634 um2 of cells), target 50 to 56%
   PASSED: 0 failures

.. image:: ../doc/images/svx_engine_place.png

4 Open points
=============

Repair rebuilt 182 cones of logic and took the reset gate of
``u_config.table_active`` into rebuilt logic, which makes the
equivalence check of the placed netlist longer. That check was not run.
Timing is by ideal clocks and placement parasitics. The early sign-off
check was not run, because the engine's sign-off configuration does not
exist yet.
