.. ====================================================================
.. 026_release_1_1.rst: release 1.1 build and sign-off from a fresh clone
.. ====================================================================

#############################################
Run 026: release 1.1 from a fresh clone
#############################################

1 Runs
======

``make signoff`` ran in a fresh clone of commit 41614e6 with an empty
``build/``. It synthesized both levels, built release 1.0's engine and
top to GDS with their views and feed points, copied and patched the RTL
and bench, synthesized the patched copy, applied the ECO to the routed
top and streamed its GDS. It then ran the whole sign-off of the engine,
the 1.0 top and the patched top, the project checks of both tops and
both hand-offs. The sign-off's release bars (``signoff run --release``)
ran on the three configurations in the working checkout, whose
databases equal the clone's (section 3), each into a folder of its own.

2 Results
=========

The table gives the verdicts and the times, on 15 cores shared with
the release bars and a run of continuous integration.

=========================================  ================================  ==========
Run                                        Verdict                           Time
=========================================  ================================  ==========
``make signoff``, svx_engine               SIGNOFF PASS, 30 checks
``make signoff``, svx_top (1.0)            SIGNOFF PASS, 32 checks
``make signoff``, svx_top_eco (1.1)        SIGNOFF PASS, 33 checks
``make signoff``, project checks and       every check passed, both
hand-offs                                  hand-offs written
``make signoff``, whole target             exit 0                            130.9 min
``signoff run --release``, svx_engine      SIGNOFF PASS, 30 checks           32.8 min
``signoff run --release``, svx_top         SIGNOFF PASS, 32 checks           55.7 min
``signoff run --release``, svx_top_eco     SIGNOFF PASS, 33 checks           52.8 min
=========================================  ================================  ==========

Every figure that the sign-off records equals those of runs 017, 018
and 025, to the last digit that it prints, and the record check of the
patched top now compares them::

    figures: ... synth_cells=17200 die_area_um2=6809.2 cell_area_um2=2727 power_mw=22.292 setup_slack_ns=0.025635 hold_slack_ns=0.007711 ...
    SIGNOFF PASS svx_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... synth_cells=9497 die_area_um2=83863 cell_area_um2=2844.8 power_mw=188.98 setup_slack_ns=0.024644 hold_slack_ns=0.00586 ...
    SIGNOFF PASS svx_top: 32 passed; not applicable: frozen, antenna
    figures: ... synth_cells=9548 die_area_um2=83863 cell_area_um2=2845.2 power_mw=188.98 setup_slack_ns=0.024639 hold_slack_ns=0.006147 ...
    SIGNOFF PASS svx_top_eco: 33 passed; not applicable: antenna

The patched top's frozen check gave 4 cells added, 0 removed, 0
resized, 0 moved and 7 nets rerouted. Its bench simulated 34.8 s
against the limit of 40 s (37.0 s in run 025), and its mutants read 28
of 30 and 19 of 20. The project checks gave the figures of the README
for both tops: 36 chains, BIST of all 32 SRAMs clean and stuck, SLVT
9.2%, every port register within 41.0 ps (SS) and 31.8 ps (FF) of the
mean, flat timing at SS +25.0 / +23.7 ps and FF +298.2 / +8.3 ps on the
patched top (+25.6 ps of setup at SS on 1.0), and IR maps of 1.84% and
1.92%.

The release bars of both tops planted the VDD-VSS short in a copy and
caught it by LVS (faults, 2 of 2 items). In the patched top's release
bars one mutant more survived than in its whole runs: mutant 20
(``svx_engine_config.sv:69``, bit 5 of ``table_index`` in engine 6),
which the whole runs of runs 025 and 026 and the release bars of the 1.0
top proved to change no output. Its proof is held to about a minute,
and on the shared cores it did not end, so it counted as a survivor.
The draw still met its bars.

3 Rebuilt layouts
=================

The clone's databases equal those of the working checkout byte for
byte: release 1.0's routed top DEF, the patched top's DEF and the
synthesized patched netlist. The ECO stage printed the same objects,
cells and places as in run 025, with ``patch: new terms match the
patched RTL's table_busy``.

4 Findings
==========

The run was compared with the README, and two differences were found
and fixed.

The two GDS files of release 1.0's hand-off differed from the checksum
list of the release commit, because a GDS file written anew carries the
time in its library and structure dates (1,960 differing bytes of the
engine's, all in date fields). The comparison now leaves those dates
and the checkout's path out (commit bcbd814), and all 25 files are
equal in the clone and in the working checkout (project checks,
section 12.3). The 25 files of release 1.1's hand-off from this run are
kept in ``runs/026_handoff_1.1.digest``, which the working checkout's
hand-off equals.

The skew check of the patched top wrote its logs under
``build/checks/skew``, over release 1.0's (commit 7e38f46 moves them to
``build/checks_eco``, after the clone was made). Both checks passed and
only the log files were affected.

5 Not run
=========

The DRC of each level rests on the sign-off's sample of windows, as in
run 019. The release bars ran on the working checkout and not in the
clone.
