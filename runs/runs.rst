.. ====================================================================
.. runs.rst: layout runs of both levels
.. ====================================================================

###########
Layout runs
###########

Every run that decided something about the layout has a record in this
folder. The table lists them. Slacks are with scan flops, 5% derates
and 28 ps of setup uncertainty. Placement rows give setup and hold at
the slow corner with ideal clocks. Rows after the clock tree give setup
at the slow corner and hold at the fast corner, over every mode, with
propagated clocks and, for the detailed route, extracted wires.
Overflow counts the gcell edges over capacity after global routing, and
DRC the markers that the router leaves.

===  ======  ==========  ========  =======  =======  ===============  ===  ============================
Run  Level   Stage       WNS (ps)  TNS      Hold     Overflow         DRC  Area (die, movable cells)
===  ======  ==========  ========  =======  =======  ===============  ===  ============================
001  engine  placement   +38.5     0        +0.9     3 edges          n/a  6,809 um2, 2,634 um2
002  top     placement   +0.7      0        -3.0     635 edges        n/a  82,192 um2, 2,669 um2
003  top     placement   +47.6     0        -6.8     789 edges short  n/a  82,192 um2, 2,722 um2
004  top     placement   +24.6     0        -6.4     2 edges          n/a  82,192 um2, 2,690 um2
005  engine  clock tree  +23.2     0        +6.7     n/a              n/a  6,809 um2, 2,717 um2
005  engine  global      +14.5     0        +8.4     0                n/a  6,809 um2, 2,737 um2
005  engine  routed      +19.8     0        +8.3     0                0    6,809 um2, 2,737 um2
007  top     placement   -7.9      -7.9     -5.9     1 edge           n/a  82,192 um2, 2,599 um2
007  top     clock tree  -92.5     -1,989   +5.7     n/a              n/a  82,192 um2, 2,749 um2
007  top     global      -92.9     -3,752   +2.9     0                n/a  82,192 um2, 3,132 um2
007  top     routed      -61.8     -2,566   +6.7     0                0    82,192 um2, 3,132 um2
008  engine  routed      +22.5     0        +8.1     0                0    6,809 um2, 2,738 um2
009  top     placement   +4.8      0        -7.0     2 edges          n/a  83,864 um2, 2,683 um2
009  top     clock tree  -81.6     -2,117   +8.5     n/a              n/a  83,864 um2, 2,814 um2
009  top     global      -34.7     -185     +7.4     0                n/a  83,864 um2, 3,000 um2
009  top     routed      -18.9     -46.7    +4.9     0                0    83,864 um2, 3,000 um2
011  top     routed      -30.8     -145.6   -3.8     0                0    83,864 um2
012  engine  routed      +17.6     0        +8.5     0                0    6,809 um2, 2,727 um2
013  top     routed      +30.4     0        -4.5     0                0    83,864 um2
014  top     placement   +54.1     0        -6.5     2 edges          n/a  83,864 um2, 2,410 um2
014  top     clock tree  +5.7      0        +5.2     n/a              n/a  83,864 um2, 2,548 um2
014  top     global      -13.6     -20.2    +5.3     0                n/a  83,864 um2, 3,187 um2
014  top     routed      +17.1     0        -2.3     0                0    83,864 um2, 3,187 um2
014  top     repaired    +7.6      0        +9.8     0                0    83,864 um2, 3,190 um2
016  top     placement   +54.1     0        -6.5     2 edges          n/a  83,864 um2, 2,410 um2
016  top     clock tree  +15.6     0        +5.2     n/a              n/a  83,864 um2, 2,546 um2
016  top     global      +20.1     0        +5.1     0                n/a  83,864 um2, 2,712 um2
016  top     routed      +34.3     0        -5.6     0                0    83,864 um2, 2,712 um2
016  top     repaired    +8.8      0        +10.0    0                0    83,864 um2
017  engine  routed      +20.5     0        +6.6     0                0    6,809 um2, 2,727 um2
018  top     placement   +39.6     0        -5.9     7 edges          n/a  83,863 um2, 2,548 um2
018  top     clock tree  +16.7     0        +4.8     n/a              n/a  83,863 um2, 2,710 um2
018  top     global      +9.5      0        +5.4     0                n/a  83,863 um2, 2,953 um2
018  top     routed      -19.2     -19.2    +1.7     0                0    83,863 um2, 2,953 um2
018  top     repaired    +4.5      0        +9.3     0                0    83,863 um2, 2,978 um2
025  top     ECO 1.1     +4.6      0        +9.3     n/a              0    83,863 um2, 2,978 um2
027  top     metal 1.2   +4.6      0        +9.3     n/a              0    83,863 um2, 2,978 um2
028  top6    placement   +33.6     0        -5.3     3 edges          n/a  62,976 um2, 2,367 um2
028  top6    clock tree  +15.4     0        +5.6     n/a              n/a  62,976 um2, 2,448 um2
028  top6    routed      +37.7     0        +1.8     0                0    62,976 um2, 2,475 um2
028  top6    repaired    +31.7     0        +10.1    0                0    62,976 um2, 2,488 um2
030  engine  placement   +21.4     0        +28.1    0                n/a  6,809 um2, 2,720 um2
030  engine  routed      +11.1     0        +7.2     0                0    6,809 um2
030  top     placement   +30.3     0        -6.3     2 edges          n/a  83,863 um2
030  top     routed      +10.0     0        -24.6    0                0    83,863 um2
030  top     repaired    -8.2      -8.2     +9.2     0                0    83,863 um2
031  top     trimmed     -2.0      -2.0     +9.2     0                0    83,863 um2
032  engine  placement   +24.4     0        +27.0    7 edges          n/a  6,809 um2, 2,706 um2
032  engine  routed      +14.4     0        +5.5     0                0    6,809 um2
032  top     placement   +19.1     0        -6.3     4 edges          n/a  83,863 um2, 2,433 um2
032  top     routed      -0.1      -0.1     -5.3     0                0    83,863 um2
032  top     repaired    -0.8      -0.8     +9.8     0                0    83,863 um2
032  top     trimmed     +5.4      0        +9.8     0                0    83,863 um2
033  top6    placement   +38.0     0        -5.5     36 edges         n/a  62,976 um2, 2,290 um2
033  top6    clock tree  +13.0     0        +5.6     n/a              n/a  62,976 um2, 2,366 um2
033  top6    global      n/a       n/a      n/a      1 edge           n/a  62,976 um2, 2,366 um2
033  top6    routed      +30.8     0        +1.2     0                0    62,976 um2, 2,476 um2
033  top6    repaired    +30.7     0        +9.5     0                0    62,976 um2, 2,503 um2
033  top6    trimmed     +30.6     0        +9.5     0                0    62,976 um2, 2,503 um2
===  ======  ==========  ========  =======  =======  ===============  ===  ============================

Run 034 added the LATENCY register bench and changed no layout; it
built every layout again from an empty ``build/`` with the figures of
runs 032 and 033, and has no rows of its own.
Run 033 is release 2.1 of the six-engine derivative on the grade's
engine: its global row is the first route, with M3 at 0.05, which
stopped one track over, and its routed row the route with M3 at 0.00.
Run 031 is the grade's top with one input stage clock buffer of the
repaired database swapped for its LVT flavour (row trimmed, the flow's
extraction; the sign-off reads +5.1 ps), built again from an empty
``build/`` with run 030's figures in every other row, and the release
of 3.0. Run 030 is the 1.125 GHz grade: its rows are the flow's own figures of
the committed scripts, the engine's with the SRAM clock buffer for each
pin (its sign-off reads +12.3 ps). Run 028 is the six-engine derivative (``top6``), built from its own
floorplan and placement with the eight-engine top's later stages; its
placement row is the second placement, which the committed scripts make.
Run 029, the release run of 2.0, built every release again from a fresh
clone with the same databases and figures, and has no rows of its own.
Run 025 is the ECO of release 1.1 on the routed top of run 018: four
cells added, seven nets routed again and no cell moved, read in the
router's session like the repaired row above it. Run 026, the release
run of 1.1, built release 1.0 and the ECO again from a fresh clone with
the same databases and figures, and has no rows of its own. Run 027 is
the metal-only change of release 1.2 on the top of run 025: one V1 via
out and one in, no cell changed, read in the same session as the row
above it (the router's rule check around the via in place of its DRC
count), and the release run of 1.2 from a fresh clone. Runs 017 and
018 are
the layouts of release 1.0 that the make targets give today:
the engine with its grid's vias and its routes from M2 (run 017), and
the top built on it with the repair stage aimed at 15 ps (run 018).
Run 019 built the same layouts again from a fresh clone, with the same
figures, and has no rows of its own. Run 022 simulated their netlists.
Runs 020 and 021 read the layout of run 016, and runs 023 and 024 give
two of run 017's DRC classes on their own; they have no rows. Run 013's
row is its layout with hold repair on the missed ends only.
Run 016's rows are that run's layout, with the repair stage on the
routed database (row repaired), on the engine of run 012. Run 014
is the same flow with the M9 straps of that run. Run 003
gives its best variant. Run 007 replaces the placement of run 004 with
one built from the routed engine, and its routed row leaves out three
bump landings that reach past the die edge.
