.. ====================================================================
.. 031_release_3_0.rst: 1.125 GHz grade, input stage trim and release
.. ====================================================================

################################################################
Run 031: 1.125 GHz grade, input stage trim, sign-off and release
################################################################

1 Cause
=======

Run 030 left the grade's top with one failing endpoint: the ready path,
``trk0_data[30]`` to ``u_distributor.ready_q[1]``, missed setup by
0.7 ps at SS in the sign-off and by 8.2 ps in the flow's repaired
database, because its capture clock arrives about 48 ps before the late
reference under the 5% derates. Three layouts that moved the input
stage's clock later in the clock tree stage were worse (run 030,
section 9).

2 Input stage trim
==================

The clock tree stage gives the port registers of the track inputs their
own clock buffers (``input_skew*``), so that their clock arrives later
than the mean, within the port-register limit of 44.4 ps. The third
lever of the architecture (section 14.3), a later clock at the ready
register where its output path shows the room, is here taken on the
routed database instead of at the clock tree stage, so that no cell or
wire moves.

``flow/top/trim.tcl`` reads the repaired database (``6_eco.odb``),
extracts it and, for each input stage buffer whose registers still miss
setup, tries the slower flavours of the same buffer, SLVT, then LVT,
then RVT. The flavours have the same footprint, pins and metal; only
their threshold layers differ. A flavour is kept only if, on every
register of the buffer,

* hold is at least 10 ps at the slow and the fast corner in every mode,
* the paths that the registers launch keep at least 15 ps of setup,
* the clock arrives within 39.4 ps of the mean (the 44.4 ps limit less
  5 ps for the sign-off's own extraction).

The chosen masters go to ``6_trim.tcl``, and
``flow/top/trim_apply.tcl`` reads ``6_eco.odb`` again, swaps each named
buffer after checking its footprint, and writes the final database. One
buffer had failing registers. The flow's figures at SS (setup) and over
both corners (hold) were:

================================  =========  ========  ==========  ==========
``input_skew11710``, 8 registers  Setup in   Hold in   Setup out   From the
                                  (ps)       (ps)      (ps)        mean (ps)
================================  =========  ========  ==========  ==========
SLVT, as routed                   -8.3       13.1      82.2        27.0
LVT, kept                         -2.0       10.6      73.9        33.5
RVT, refused                      +8.5       6.6       60.9        44.0
================================  =========  ========  ==========  ==========

The RVT flavour would have met setup, but broke the hold floor and the
distance from the mean, so the stage refused it. The eight registers are
the distributor's ``idle_q``, ``mask_q[2]``, ``ready_q[0]`` and
``ready_q[1]``, ``stream_q[2]`` and ``stream_q[3]``, and ``take_q[2]``
and ``take_q[3]``. After the trim the flow read setup -2.0 ps (TNS
-2.0 ps) and hold +9.2 ps on the final database. The flow's extraction
reads this path about 7 ps worse than the sign-off's.

Before the stage was written, the same swap was tried in a scratch
session on the sign-off's parasitics of run 030, where it gave +6.7 ps
on ``ready_q[1]``, and hold of at least 12.1 ps at SS (``mask_q[2]``)
and 13.1 ps at FF on the buffer's registers.

3 Build from empty
==================

``make signoff`` ran in the working checkout at commit 5295484 with
``build/`` empty, at the committed thread counts, in 74.0 minutes. The
synthesis and the engine's layout repeated run 030's figures (engine
17,889 cells, 16.8% SLVT at synthesis; top 9,521 cells, 2.0%), the top
read -9.2 ps routed and -8.2 ps repaired as in run 030, and the trim
gave the figures of section 2. Every step passed except the hand-off's
digest check, whose list did not yet exist. The list was then written
from this hand-off (``runs/031_handoff_3.0.digest``, 25 files), and
``make check-handoff`` passed against it.

4 Sign-off
==========

Both whole runs inside ``make signoff`` gave SIGNOFF PASS. The engine's
figures equal run 030's::

    SIGNOFF PASS svx_engine_1125: 30 passed; not applicable: frozen,
      antenna, levels, faults
    figures: ... power_mw=23.623 period_ns=0.88889
      setup_slack_ns=0.012324 hold_slack_ns=0.007481
      timed_endpoints=17304 exceptions=7 excepted_endpoints=0

The top's excerpt::

    PASS  slack        63 of 63 items passed, 144 s
    PASS  bench        17 of 17 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  drc          3 of 3 items passed, 1476 s
            note: the deck ran on 173 of the die's 864 windows
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 80 s
    figures: ... power_mw=200.84 period_ns=0.88889
      setup_slack_ns=0.005094 hold_slack_ns=0.007513
      timed_endpoints=23559 exceptions=14 excepted_endpoints=772
      tracks_per_engine_cycle=0.25 tracks_per_ns=2.25
    SIGNOFF PASS svx_top_1125: 32 passed; not applicable: frozen, antenna

The ready path in the sign-off's setup report at SS (func), shortened::

    Startpoint: trk0_data[30] (input port clocked by clk)
    Endpoint: u_distributor.ready_q[1]$_DFF_P_
      0.5145  u_hit_pipe.middle_stage[268]$_DFF_P_/CLK (reference)
      0.4700  input external delay
      1.3196  data arrival time
      1.3649  input_skew11710/Y (BUFx2_ASAP7_75t_L)
      1.3652  u_distributor.ready_q[1]$_DFF_P_/CLK
     -0.0280  clock uncertainty
     -0.0125  library setup time
      1.3247  data required time
      0.0051  slack (MET)

A second whole run of the top with ``--record`` then wrote the figures
to ``runs/signoff.csv`` (SIGNOFF PASS, 31 checks, the record check not
applicable in a recording run), with the same figures. Its bench took
36.9 s of simulation against the limit of 40 s; timed alone at the start
of ``make signoff`` it took 36.0 s, against 28.8 s in run 030. The
static drop at peak power is 1.40% at the top and 0.24% in the engine,
as in run 030. The register port's worst path at SS is ``s_axi_arvalid``
to ``u_axi_slave.reg_address[4]``, +277.0 ps.

The mutant survivors are the five of run 030, listed in
``signoff/pending``: the top's draw left survivors 4
(``svx_merge.sv:142``), 9 (``svx_latency_monitor.sv:45``) and 106
(``svx_engine.sv:449``), and the engine's draw its two.

5 Project checks
================

``make -k project-checks`` inside ``make signoff`` passed every check
on the final databases and netlists:

==========================  ==============================================
Check                       Result
==========================  ==============================================
scan shift, engine          4 chains of 665 flops
scan shift, top             36 chains, 621 to 665 flops
four-state reset            RTL top and engine netlist
BIST, engine                clean, and a stuck bit in each of the 4 SRAMs
BIST, top (32 SRAMs)        clean (done ff, fail 00, 1,286 cycles), and
                            engine 5's ``u_bank1`` data bit 9 stuck at 0
                            (fail 20)
SLVT share                  engine 19.2% of 20,290 cells, top 10.6% of
                            22,599, limit 35%
skew at port registers      engine 27.5 ps (SS), 10.8 ps (FF); top
                            34.2 ps (SS), 18.3 ps (FF); limit 44.4 ps
flat timing, SS             setup +12.3 ps, hold +19.2 ps
flat timing, FF             setup +263.5 ps, hold +7.5 ps
IR maps, 1.25 times peak    VDD 1.95% (top 1.75%, engine 0.29%), VSS
                            2.05% (top 1.75%, engine 0.30%), limit 3%
pins                        engine 416 and top 1,229 equal release 1.0
floorplan targets           engine starting utilization 54.2%
                            (``2_scan``), placed 56.8%; top 8 engines in
                            two columns, channels and spine as release
                            1.0
==========================  ==============================================

The flat check times register-to-register paths only, so the ready
path, which starts at a port, is judged by the sign-off alone.

6 Bad inputs
============

The trim refused the RVT flavour (section 2), whose hold of 6.6 ps was
under its floor. The floorplan check failed when given the placed DEF
as the starting one (``FAIL starting utilization 56.8%``, target 50 to
56%), and passed on ``2_scan.def`` (54.2%). The pin check fails on a pin moved
by 1 nm (``scripts/test_release_pins.py``).

7 What failed on the way
========================

* The first whole sign-off of the trimmed top was cut off with its
  session, after 12 checks had passed. Nothing of it was kept; the runs
  of section 4 are complete runs made again from an empty ``build/``.

8 Release bars
==============

The sign-off's release bars ran on the databases of section 3, each with
the machine to itself and its own output folder:

* ``svx_engine_1125``: SIGNOFF PASS, 30 checks, in 12.5 minutes.
  Mutants: all modules 30 of 30 caught (one other proved equivalent),
  control 18 of 20 (survivors 92, ``svx_engine_issue.sv:133``, and 106,
  ``svx_helix.sv:110``).
* ``svx_top_1125``: SIGNOFF PASS, 32 checks, in 25.0 minutes, with the
  figures of section 4. Mutants: all modules 28 of 30 caught (two others
  proved equivalent; survivors 4, ``svx_merge.sv:142``, and 9,
  ``svx_latency_monitor.sv:45``), control 19 of 20 (three proved
  equivalent; survivor 106, ``svx_engine.sv:449``). The planted VDD-VSS
  short on an engine strap was caught by the LVS shorts check, and its
  triage printed ``VSS to VDD on M6 at (80.416, 8.388) um``. The twelve
  bench runs took 29.4 s of simulation.

The bench took 36.0 s when timed alone at the start of section 3's
``make signoff`` and 29.4 s on the same inputs in the top's release
bars, where the run's other checks shared the machine, so the cores'
speed varied by a fifth or more within this session.

9 Release run from a fresh clone
================================

Release 3.0 is commit 7c848d8. ``make signoff`` ran in a fresh clone of
it with ``build/`` empty, in 66.9 minutes, and exited 0. The clone lay
outside the project's folder, so the sign-off's lock check had no locked
copy to compare and read N/A there; the other checks ran as in the
working checkout. The figures
equal those of sections 3 to 5, and the README's:

* the trim chose ``input_skew11710`` as LVT, and the flow read setup
  -2.0 ps and hold +9.2 ps;
* ``svx_engine_1125``: SIGNOFF PASS, 29 checks, setup +12.3 ps, hold
  +7.5 ps, 23.6 mW;
* ``svx_top_1125``: SIGNOFF PASS, 31 checks, setup +5.1 ps, hold
  +7.5 ps, 200.8 mW, 2.25 tracks per ns;
* every project check passed with the figures of section 5;
* the hand-off equals ``runs/031_handoff_3.0.digest`` (25 of 25 files).

The bench, timed alone at its start, took 28.7 s of simulation.
``make signoff-earlier`` ran at the same time in another clone, at the
lowest priority (section 10).

``.ci/run`` passed in a fresh clone of commit 7c848d8 with an empty
HOME: ``ci: 7 passed, 0 failed`` in 617 s, while ``make
signoff-earlier`` ran at the lowest priority in another clone.

10 Earlier releases
===================

``make signoff-earlier`` ran in a clone of the working checkout at
commit 5295484, whose ``make/earlier.mk`` is that of release 3.0, with
an empty ``build/`` and at the lowest priority (``nice -n 19``), beside
the runs of sections 3 and 4. It was stopped after 75 minutes, while
its first sign-off ran, so that the release bars of section 8 had the
machine to themselves; by then it had built releases 1.0, 1.1, 1.2 and
2.0 from the RTL. It was then started again on those builds, again at
the lowest priority and beside the release run of section 9 and CI,
and exited 0 after 108.8 minutes:

* ``svx_engine`` SIGNOFF PASS (29 checks), ``svx_top6`` SIGNOFF PASS
  (31 checks) and ``svx_top_metal_eco``, the 1.2 top, SIGNOFF PASS (32
  checks); the lock check read N/A in each, as the clone lay outside the
  project's folder;
* every project check of the six-engine top and of the 1.2 top passed,
  and the 1.2 top's masks differ from release 1.1 in V1 alone;
* the hand-offs of 2.0 and 1.2 equal their digest lists (25 of 25
  files each), and those of 1.0 and 1.1 theirs with the IR maps left
  out (20 of 20 each). Their IR maps come from the whole runs of the
  1.0 and 1.1 tops, which ``make signoff-earlier-1.0`` makes, so the
  two hand-offs printed ``FAIL`` for the missing drop files, and the
  target still exited 0, as release 2.0's make has it.

Neither time is that of a run from empty on a quiet machine, so they
cannot be set against the 93.3 and 77.9 minutes of runs 029 and 027.

``make signoff-earlier-1.0`` then ran in the same clone, on the same
builds and at the lowest priority, and exited 0 after 76.4 minutes: the
1.0 top gave SIGNOFF PASS (31 checks) and the 1.1 top SIGNOFF PASS (32
checks), the lock check again N/A; every project check of both passed,
and both hand-offs, IR maps included, equal their digest lists (25 of
25 files each).
