.. ====================================================================
.. 012_engine_bist_select.rst: engine with the BIST select timed
.. ====================================================================

######################################################
Run 012: engine with the BIST select timed, signed off
######################################################

1 Cause
=======

Flat timing across both levels (run 010) read -588.8 ps of setup at SS
at the merge banks' write data in engines 3 and 7. The path starts at
``u_bist_sequencer.busy`` in the top and enters each engine at
``bist_select``::

    u_bist_sequencer.busy$_DFFE_PP_/CLK          509.1
    ... six top buffers, 520 ps ...
    g_engine[3].u_engine/input2310/Y            1108.4
    ... three hold buffers and the port multiplexers ...
    g_engine[3].u_engine/u_bank1.u_macro/wdata_in[1]  1902.3   slack -588.8

The engine's functional constraints held ``bist_select`` at 0 by case
analysis. Its views therefore had no arc on that pin, the top repaired
nothing on the path, and the engine let its own part grow with hold
buffers. The BIST sequencer raises and lowers the select with the clock
running, so the path is real in functional operation.

2 Fix
=====

The engine's functional mode leaves ``bist_select`` free (commit
2a4368b), and the specification's mode table says so. The bist mode
still holds it at 1. Synthesis, which reads the functional
constraints, gave 17,200 cells instead of 17,345. The engine's outline
followed the synthesized area and shrank to 86.940 um, so the floorplan
now keeps the outline frozen at 1,596 sites (87.264 x 78.030 um) and
stops if a netlist needs more (this one needs 1,590 at 53%).

3 Results
=========

The engine was built again from its floorplan, and its whole sign-off
ran with six cores in 25.6 minutes and recorded its figures in
``runs/signoff.csv``. Table 1 compares it with run 011.

========================  ===============  ===============
Figure                    Run 011          Run 012
========================  ===============  ===============
verdict                   SIGNOFF PASS     SIGNOFF PASS
setup, SS                 +29.2 ps         +22.3 ps
hold                      +7.9 ps          +8.2 ps
drop, VDD                 0.41%            0.408%
drop, VSS                 0.44%            0.437%
power                     35.3 mW          35.3 mW
cells at synthesis        17,345           17,200
cell area                 2,738.3 um2      2,726.6 um2
exceptions                8                7
timed endpoints           17,294           17,304
========================  ===============  ===============

In run 012 the engine's mutants were caught 30 of 30 and 18 of 20, and
its coverage was 99.8% of lines and 99.4% of branches, both through the
top's bench.

The report's last line::

    SIGNOFF PASS svx_engine: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

Flat timing on the routed top of run 014 no longer sees the path
(``doc/checks.rst``, section 8.3).
