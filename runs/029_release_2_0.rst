.. ====================================================================
.. 029_release_2_0.rst: release run of the six-engine derivative (2.0)
.. ====================================================================

################################################
Run 029: release run of the six-engine top (2.0)
################################################

1 What ran
==========

``make signoff`` ran in a fresh clone of commit 78bbbd4 with ``build/``
linked to an empty folder, nothing else running on the machine. Commit
78bbbd4 holds the code of commit 6860fa7, on which run 028 was made,
and adds only records and documents. The target built releases 1.0,
1.1 and 1.2 and the six-engine top from the RTL, timed both tops'
benches alone, ran the whole sign-off of the engine, the six-engine top
and the 1.2 top, the project checks of both tops, and built the
hand-offs of 2.0, 1.2, 1.0 and 1.1, each compared with its digest list.
``make signoff-earlier`` then ran in the same clone (section 4).

The release bars of the six-engine top (``signoff run --release``) are
those of run 028, made with the machine to itself on databases that
this run rebuilt byte for byte (section 3).

2 Results
=========

=========================================  ================================  ==========
Step                                       Result                            Time
=========================================  ================================  ==========
builds: both levels of 1.0, the 1.1 ECO,   exit 0                            21 min
the 1.2 change and the six-engine top,
with both benches timed alone
``make signoff``, svx_engine               SIGNOFF PASS, 30 checks           14 min
``make signoff``, svx_top6                 SIGNOFF PASS, 32 checks, the      23 min
                                           record's 19 figures equal to
                                           run 028's
``make signoff``, project checks of 2.0    every check passed; 25 of 25      16 min
and hand-off 2.0                           files equal
                                           ``runs/028_handoff_2.0.digest``
``make signoff``, svx_top_metal_eco        SIGNOFF PASS, 33 checks, record   25 min
                                           compared
``make signoff``, project checks of 1.2    every check passed; 1.2: 25 of    20 min
and hand-offs 1.2, 1.0, 1.1                25 files equal its list; 1.0 and
                                           1.1: 20 of 20, IR maps left out
``make signoff``, whole target             exit 0                            119.5 min
=========================================  ================================  ==========

The step times are read from the finishing times of the reports and
hand-off lists, and add up to the whole target's time.

The sign-off's figures equal those recorded in ``runs/signoff.csv``
to the printed digit::

    figures: bench_tracks_per_cycle=2 bench_engines=8 bench_latency_cycles=13 synth_cells=17200 die_area_um2=6809.2 ... power_mw=22.292 ... setup_slack_ns=0.025635 hold_slack_ns=0.007711 ...
    SIGNOFF PASS svx_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_tracks_per_cycle=1.5 bench_engines=6 bench_latency_cycles=14 synth_cells=9331 die_area_um2=62976 core_area_um2=62433 cell_area_um2=2388.1 wire_length_um=3.5481e+05 power_mw=143.26 period_ns=0.94118 setup_slack_ns=0.033932 hold_slack_ns=0.004059 timed_endpoints=22151 exceptions=14 excepted_endpoints=692 max_delays_ns=0.94118 tracks_per_engine_cycle=0.25
    SIGNOFF PASS svx_top6: 32 passed; not applicable: frozen, antenna
    figures: bench_tracks_per_cycle=2 bench_engines=8 bench_latency_cycles=13 synth_cells=9491 die_area_um2=83863 ... power_mw=188.98 ... setup_slack_ns=0.024639 hold_slack_ns=0.006147 ...
    SIGNOFF PASS svx_top_metal_eco: 33 passed; not applicable: antenna

The six-engine top's other figures equal run 028's: static drop VDD
1.42% and VSS 1.47% at peak power, the worst hold slack in shift mode
at FF, mutants 30 of 30 over all modules and 19 of 20 in control logic
with the same survivor (``svx_engine.sv:449``, the geometry macro's
``ce`` of engine 5 stuck at 1), lines 99.4% and branches 99.1%. The
planted short is planted only at the release bars (run 028).

The project checks of the six-engine top gave the figures of run 028:
28 chains of 635 to 665 flops, 318 reset samples with no unknown
control output, BIST clean (done 0x3F) and the stuck bits of engines 0
and 5 reported as fail 0x01 and 0x20, SLVT 7.2% of 17,921 cells, every
port register within 34.9 ps (SS) and 20.4 ps (FF) of the mean, flat
timing SS +25.6 / +16.2 ps and FF +298.2 / +8.3 ps, IR maps VDD 2.03%
and VSS 2.10% at 1.25 times peak power, and every floorplan target.
Those of the 1.2 top gave the figures of run 027 (36 chains of 621 to
665 flops, SLVT 9.2%, skew 41.0 / 31.8 ps, flat SS +25.0 / +23.7 ps and
FF +298.2 / +8.3 ps, IR maps 1.84% / 1.92%, V1 the one mask changed).

The hand-off targets of releases 1.0 and 1.1 print that their IR maps
cannot be written (``signoff/svx_top/ir/VDD.voltage.csv: missing``),
since ``make signoff`` does not run those tops' sign-off, and their
digest checks leave those maps out, as in run 027.

3 Bench times and layouts
=========================

The twelve bench runs of each top, as the sign-off times them:

==================  ======================  ==========================
Top                 alone (bench-times)     in the whole run
==================  ======================  ==========================
six-engine top      17.7 s                  16.1 s
1.2 top             23.0 s                  28.5 s
==================  ======================  ==========================

The limit is 40 s. In run 027 the 1.2 top's bench took 40.7 s inside
``make signoff``, where it ran while the sign-off's other checks shared
the cores; timed first and alone it is now well inside the limit, and
its whole run also stayed inside it.

The clone's synthesized six-engine netlist, its placed and final DEFs,
the final DEFs of the engine, the 1.0 top and the 1.2 top equal those of
the working checkout (run 028) byte for byte.

4 make signoff-earlier
======================

``make signoff-earlier`` then ran in the same clone, alone on the
machine, and exited 0 after 93.3 minutes:

=========================================  ================================  ==========
Step                                       Result                            Time
=========================================  ================================  ==========
svx_top (1.0)                              SIGNOFF PASS, 32 checks           27 min
project checks of 1.0 (both levels) and    every check passed; 25 of 25      19 min
hand-off 1.0                               files equal its digest list, IR
                                           maps included
svx_top_eco (1.1)                          SIGNOFF PASS, 33 checks           27 min
project checks of 1.1 and hand-off 1.1     every check passed; 25 of 25      20 min
                                           files equal its digest list, IR
                                           maps included
whole target                               exit 0                            93.3 min
=========================================  ================================  ==========

The project checks gave the figures of runs 026 and 027: the engine's 4
chains of 665 flops, BIST clean and each of its four SRAMs with a stuck
bit, SLVT 14.7%, skew 37.2 / 18.5 ps; the 1.0 top's 36 chains of 621 to
665 flops, SLVT 9.2%, skew 41.0 / 31.8 ps, flat SS +25.6 / +23.7 ps
and FF +298.2 / +8.3 ps; the 1.1 top's flat SS +25.0 / +23.7 ps; IR maps
1.84% / 1.92% for both tops. The target took 77.9 minutes in run 027,
sharing the cores with a CI run for part of it; the cause of the longer
time here was not looked into.

5 Not checked
=============

The six-engine top's DRC rests on the sign-off's sample of 135 of its
672 windows, as in run 028. Its rate has no margin (6,144 tracks in
4,095 cycles). No CI run shared the machine with this run. After it,
``make ci`` passed (12 targets) in a fresh clone of commit 330e132,
which adds this record's first version, with an empty HOME, in 21.0
minutes.
