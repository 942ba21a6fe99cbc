.. ====================================================================
.. 019_release.rst: release build and sign-off from a fresh clone
.. ====================================================================

#########################################
Run 019: release from a fresh clone
#########################################

1 Runs
======

``make signoff`` ran in a fresh clone of commit 8bade6a with an empty
``build/``. It synthesized both levels, built the engine and the top to
GDS with their views and feed points, ran the whole sign-off of both
levels, the project checks and the hand-off. The sign-off's release
bars (``signoff run --release``) then ran on both levels of the same
clone, each into a folder of its own.

A first attempt, on commit 4b234f7, stopped the engine's rebuilt check
with ``there is no file build/pd/svx_engine/ir_sources.toml``: the
sign-off's feed points had been built by hand and no target of
``make all`` built them. Commit 8bade6a adds them to ``make all``, and
they equal the committed copies. The attempt was stopped and the clone
made again.

2 Results
=========

The table gives the verdicts and the times, on 15 cores shared between
the runs.

=====================================  ================================  =============
Run                                    Verdict                           Time
=====================================  ================================  =============
``make signoff``, svx_engine           SIGNOFF PASS, 30 checks           about 24 min
``make signoff``, svx_top              SIGNOFF PASS, 32 checks           about 30 min
``make signoff``, project checks       every check passed                about 17 min
                                       and hand-off, exit 0              with hand-off
``make signoff``, whole target         exit 0                            74.5 min
``signoff run --release``, svx_engine  SIGNOFF PASS, 30 checks           41.3 min
``signoff run --release``, svx_top     SIGNOFF PASS, 32 checks           48.4 min
=====================================  ================================  =============

Every figure that the sign-off records equals the one of runs 017 and
018, to the last digit that it prints::

    figures: ... synth_cells=17200 die_area_um2=6809.2 cell_area_um2=2727 power_mw=22.292 setup_slack_ns=0.025635 hold_slack_ns=0.007711 ...
    SIGNOFF PASS svx_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  faults       1 of 1 items passed, 82 s
    figures: ... synth_cells=9497 die_area_um2=83863 cell_area_um2=2844.8 power_mw=188.98 setup_slack_ns=0.024644 hold_slack_ns=0.00586 ...
    SIGNOFF PASS svx_top: 32 passed; not applicable: frozen, antenna

The top's bench simulated 33.2 s against its limit of 40 s, and its
mutants read 28 of 30 over all modules and 19 of 20 in control logic.
The engine's own draw read 30 of 30 and 18 of 20. Coverage reached
99.4% of lines and 99.1% of branches at the top.

The project checks gave the figures of the README and the checks
document: 36 chains shifted, BIST of all 32 SRAMs from the TAP clean
and with a stuck bit, SLVT 14.7% and 9.2%, skew within 41.0 ps of the
mean against 47.1, flat timing met at SS and FF, and IR maps of 1.84% on
VDD and 1.92% on VSS at 1.25 times peak power against 3%.

The top's release run adds the fault that plants a VDD-VSS short at an
engine's boundary, beside the triage fault that every whole run makes.
Both were caught::

    engine_strap_short pass caught by lvs:shorts: 1 shorts: VDD to VSS
    engine_strap_short_triage pass the command exited with 1 and printed 'VSS to VDD on M6 at (80.416, 8.388) um'

The hand-off of the first pass held the top's resolved constraints per
mode but only the engine's LEF and Liberty. Commit e8b2762 adds the
engine's resolved constraints of each mode. In the same clone, pulled
to that commit, ``make handoff`` wrote only those three files and the
hand-off again (25 files with their checksums), and rebuilt nothing
else. The release is commit e8b2762.

3 Unchecked
===========

The DRC of each level ran on the sign-off's sample of windows (36 of 72
for the engine, 173 of 864 for the top). The SRAM views are typical only.
The hand-off views were written but not read back by another tool.
