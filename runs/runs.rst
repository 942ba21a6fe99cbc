.. ====================================================================
.. runs.rst: layout runs of both levels
.. ====================================================================

###########
Layout runs
###########

Every run that decided something about the layout has a record in this
folder. The table lists them. Slacks are at the slow corner with scan
flops, 5% derates, 28 ps of setup uncertainty and ideal clocks, and
overflow counts the gcell edges over capacity after global routing of
the placement. No run has been routed in detail, so there is no DRC
count yet.

===  ======  ==========  ========  =======  =======  ===============  ===  ============================
Run  Level   Stage       WNS (ps)  TNS      Hold     Overflow         DRC  Area (die, movable cells)
===  ======  ==========  ========  =======  =======  ===============  ===  ============================
001  engine  placement   +38.5     0        +0.9     3 edges          n/a  6,809 um2, 2,634 um2
002  top     placement   +0.7      0        -3.0     635 edges        n/a  82,192 um2, 2,669 um2
003  top     placement   +47.6     0        -6.8     789 edges short  n/a  82,192 um2, 2,722 um2
004  top     placement   +24.6     0        -6.4     2 edges          n/a  82,192 um2, 2,690 um2
===  ======  ==========  ========  =======  =======  ===============  ===  ============================

Run 003 gives its best variant. The layout of both levels is built with
the layout targets described in the tools folder, and runs 001 and 004
are what those targets give today.
