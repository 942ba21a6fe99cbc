.. ====================================================================
.. 032_release_3_1.rst: event tag in requests, new layout, release 3.1
.. ====================================================================

###################################################################
Run 032: requests with the event's tag, new layout and release 3.1
###################################################################

1 Cause
=======

The drain sent each request with the tag stored in its merge entry,
which is the tag of the track that first wrote the entry in the event.
The specification, section 2.2, makes the event's tag the tag of the
last word of stream 0. Where a track carries another tag (a tag
mismatch, or a track of stream 0 tagged apart from its last word), one
event left the ports under two tags. The reference model made the same
choice, and the locked testbench now checks the event's tag on every
request word.

Three faults of the layout scripts were found beside it. The clock tree
stage passed its 10 ps threshold for the input stage to
``find_timing_paths -slack_max`` in seconds, which the command reads in
picoseconds, so only failing registers were selected. The gates before
the detailed route of both levels compared slacks in seconds with
limits in picoseconds, so they could not stop a route.

2 Changes
=========

=======================================  ==================================================
Change                                   File
=======================================  ==================================================
every request word takes the end         ``rtl/engine/svx_drain.sv``
strobe's tag (``head_tag``)
model's drain gives the event's tag,     ``model/svx_model.py``, ``model/test_svx_model.py``
with a new case
testbench copied from its locked         ``tb/``
release, pending rows dropped
input stage threshold in picoseconds     ``flow/top/cts.tcl``
global-route gates in picoseconds        ``flow/engine/route.tcl``, ``flow/top/route.tcl``
inputs whose buffer the repair removed   ``flow/top/cts.tcl``
get a new one
trim guard band 4 ps in place of 5 ps    ``flow/top/trim.tcl``
=======================================  ==================================================

3 Bench and model
=================

The testbench was copied unchanged from its locked release. On the RTL
of release 3.0 (commit e73a59b, scratch worktree) its bench failed in
two of its twelve runs, as listed by its pending file::

    fail run/test=core_reset,period_ns=0.888888: BENCH FAIL, after:
      [56620000] ERROR req0: got last 0 empty 0 tag 133 sector 0 module 13
      strip 1446..1790 z 1380..1428, expected last 0 empty 0 tag 5 ...
    fail run/test=tables,period_ns=0.888888: BENCH FAIL, after:
      [185200000] ERROR req0: got last 0 empty 0 tag 144 sector 2 module 54
      strip 0..2047 z 0..2047, expected last 0 empty 0 tag 16 ...

With the drain sending ``head_tag``, the same bench passed 17 of 17
items, and the pending rows were dropped. The model's new case gives a
track of stream 0 the tag 187 and stream 1's track the tag 109 in an
event whose last word of stream 0 carries 87, and expects 87 on both
ports; it failed on the previous model and passes now (46 cases).

4 Layout
========

Both levels were built from the RTL with ``build/`` empty, in the
working checkout. The engine's netlist has 17,762 cells (17,889 in
release 3.0), so the engine's placement and everything after it are new.

4.1 Input stage
---------------

The clock tree stage stopped at its port-buffer check on the first
attempt, with either threshold: setup repair had removed the port
buffer of ``axi_rst_n``, whose net reaches only the two reset pins of
its synchronizer (``repair left 1 ports without a buffer, such as
axi_rst_n``). Inputs left without a buffer now get one after repair.
On the same placement, the stage's summary with the old and the new
threshold was::

    old: input stage at slow: 38 registers, 7 buffers, 20.0 to 23.2 ps from the mean of 511.6 ps
         input stage at fast: 38 registers, 7 buffers, 8.6 to 12.1 ps from the mean of 281.0 ps
    new: input stage at slow: 49 registers, 9 buffers, 19.4 to 25.0 ps from the mean of 511.7 ps
         input stage at fast: 49 registers, 9 buffers, 8.5 to 12.8 ps from the mean of 281.1 ps

4.2 Gates before the detailed route
-----------------------------------

Each gate was run once on a bad input: the clock tree database of its
level, routed in a scratch worktree whose functional constraints had a
shorter clk period. Both stopped the stage::

    engine, 850 ps: Error: route.tcl, 114 global route ends at -26.8 ps
                    setup and 6.5 ps hold, too far for the detailed route
    top, 760 ps:    Error: route.tcl, 185 global route ends at -499.3 ps
                    setup and -0.3 ps hold, too far for the detailed route

The engine at 800 and 860 ps stopped earlier, at one gcell edge over
capacity; the same database with the committed constraints routed
globally without overflow. With the old comparison, -26.8 ps read
-2.68e-11 and passed.

4.3 Flow figures
----------------

The table gives the flow's own figures (setup at SS, hold at FF, every
mode).

==========================  ===========  ==========  ==================
Stage                       Setup (ps)   Hold (ps)   Note
==========================  ===========  ==========  ==================
engine placement            +24.4        +27.0       7 edges congested
engine global, repaired     +11.1        +7.0        0 overflow
engine routed               +14.4        +5.5        0 violations
top placement               +19.1        -6.3        4 edges congested
top clock tree, repaired    -17.7        +5.2
top global, repaired        -7.9         +5.2        0 overflow
top routed                  -0.1         -5.3        0 violations
top repaired (ECO)          -0.8         +9.8        0 violations
top trimmed                 +5.4         +9.8
==========================  ===========  ==========  ==================

4.4 Trim
--------

With its guard band of 5 ps, the trim stage refused the LVT flavour of
the one buffer whose registers missed setup::

    trim: input_skew11496 (BUFx2_ASAP7_75t_SL, 8 registers), setup in -0.6 ps,
          hold in 14.4 ps, setup out 52.7 ps, 33.2 ps from the mean
    trim:   as BUFx2_ASAP7_75t_L, setup in 5.4 ps, hold in 11.7 ps,
          setup out 44.9 ps, 39.7 ps from the mean

The whole sign-off of that layout failed on that path alone::

    fail setup/func/SS: -0.000506 ns (at least 0), trk0_data[30] to
      u_distributor.idle_q$_DFF_P_/D; 1 of 7259 endpoints miss
    fail setup/bist/SS: (the same)

The project's skew check read the farthest register of that buffer,
``u_distributor.stream_q[3]``, 33.9 ps from the mean at SS, 0.7 ps
beyond the flow's 33.2 ps, as in release 3.0 (33.5 against 34.2 ps).
The guard band is therefore 4 ps, and the stage now keeps the LVT
flavour (``trim: 1 buffers changed; setup 5.4 ps, hold 9.8 ps``). The
eight registers are ``idle_q``, ``mask_q[9]``, ``ready_q[0]``,
``ready_q[1]``, ``stream_q[1]``, ``stream_q[3]``, ``take_q[1]`` and
``u_events.drop_q[0]`` of the distributor.

5 Sign-off
==========

The engine's whole run (inside ``make signoff``)::

    SIGNOFF PASS svx_engine_1125: 30 passed; not applicable: frozen,
      antenna, levels, faults
    figures: ... synth_cells=17762 ... power_mw=23.795
      setup_slack_ns=0.019205 hold_slack_ns=0.005724 timed_endpoints=17304

The top's whole run with ``--record`` on the trimmed layout::

    PASS  slack        63 of 63 items passed, 77 s
    PASS  clocks       27 of 27 items passed, 274 s
    PASS  drc          3 of 3 items passed, 826 s
    PASS  mutants      2 of 2 items passed, 879 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=201.2 period_ns=0.88889 setup_slack_ns=0.005003
      hold_slack_ns=0.000453 timed_endpoints=23559 exceptions=14
      excepted_endpoints=772 tracks_per_engine_cycle=0.25 tracks_per_ns=2.25
    SIGNOFF PASS svx_top_1125: 31 passed; not applicable: frozen, antenna, record

The worst setup path is ``trk0_data[30]`` to ``u_distributor.take_q[4]``
(+5.0 ps), and ``idle_q`` reads +5.7 ps. The worst hold path is
``scan_in[34]`` to ``u_hit_pipe.hit_out[282]/SI`` in shift mode at FF,
+0.45 ps, followed by track inputs into ``u_distributor.word_q`` in the
same mode at about +2.4 ps. Release 3.0 had +7.5 ps of hold. The flow's
final database read +9.8 ps, so the flow's hold repair and the
sign-off differ by about 9 ps on these port paths. In shift mode the
flow's port budget counts from ``u_register_file.staging[25]`` and the
sign-off's from ``u_hit_pipe.north_stage[305]``, so the two launch the
port paths from different reference registers; whether that is the
whole difference was not checked.

The bench's twelve runs took 17.5 s of simulation, timed alone at the
start of ``make signoff``.

6 Project checks
================

``make -k project-checks`` passed every check on the final databases
and netlists:

==========================  ==============================================
Check                       Result
==========================  ==============================================
scan shift, engine          4 chains of 665 flops
scan shift, top             36 chains, 621 to 665 flops
four-state reset            RTL top and engine netlist
BIST, engine                clean, and a stuck bit in each of the 4 SRAMs
BIST, top (32 SRAMs)        clean, and a stuck bit in engine 5
SLVT share                  engine 19.2% of 19,857 cells, top 11.3% of
                            20,383, limit 35%
skew at port registers      engine 19.4 ps (SS), 8.7 ps (FF); top
                            40.7 ps (SS), 21.0 ps (FF); limit 44.4 ps
flat timing, SS             setup +19.2 ps, hold +16.6 ps
flat timing, FF             setup +267.8 ps, hold +6.1 ps
IR maps, 1.25 times peak    VDD 1.97% (top 1.67%, engine 0.30%), VSS
                            2.07% (top 1.76%, engine 0.31%), limit 3%
pins                        engine 416 and top 1,229 equal release 1.0
floorplan targets           engine starting utilization 53.9%
                            (``2_scan``), placed 56.5%
==========================  ==============================================

``make handoff`` then wrote ``build/handoff-3.1``, and its digest list
was written from it (``runs/032_handoff_3.1.digest``, 25 files);
``make check-handoff`` passed against it.

7 What failed on the way
========================

* The first clock tree stage of the top stopped at its port-buffer
  check (section 4.1).
* The first whole sign-off of the top failed on ``idle_q`` by 0.5 ps
  (section 4.4). ``make signoff`` was stopped during its project checks,
  which had passed on that layout up to the flat timing, and the top's
  last stages and sign-off were run again on the trimmed layout.
* The engine's mutant 103 survives (verification document, section
  9.2): the track's tag that it freezes reaches only the merge entries'
  tag bits, which no request reads now. That logic stays in the engine
  until a later RTL change.
* The engine's gate was first given periods of 800 and 860 ps, which
  stopped at the overflow check before reaching it (section 4.2).

8 Release bars
==============

The sign-off's release bars ran on the databases of sections 4 and 5,
each with the machine to itself and its own output folder:

* ``svx_engine_1125``: SIGNOFF PASS, 30 checks, in about 9 minutes.
  Mutants: all modules 30 of 30 caught (one other proved equivalent),
  control 17 of 20 (survivors 92 and 103, ``svx_engine_issue.sv:133``,
  and 106, ``svx_helix.sv:110``). The record check passed (17 of 17).
* ``svx_top_1125``: SIGNOFF PASS, 32 checks, in about 18 minutes, with
  the figures of section 5 and the record check passed (20 of 20).
  Mutants: all modules 28 of 30 caught (two others proved equivalent;
  survivors 4, ``svx_merge.sv:142``, and 9,
  ``svx_latency_monitor.sv:45``), control 19 of 20 (three proved
  equivalent; survivor 106, ``svx_engine.sv:449``). The planted VDD-VSS
  short on an engine strap was caught by the LVS shorts check, and its
  triage printed ``VSS to VDD on M6 at (80.416, 8.388) um``. The twelve
  bench runs took 14.0 s of simulation.

9 Release run from a fresh clone
================================

Release 3.1 is commit 5e0e6e6. ``make signoff`` ran in a fresh clone of
it with ``build/`` empty, in 45.5 minutes (2,731 s), and exited 0. The
clone lay outside the project's folder, so the sign-off's lock check had
no locked copy to compare and read N/A there. The figures equal those
of sections 4 to 6:

* the trim chose ``input_skew11496`` as LVT, and the flow read setup
  +5.4 ps and hold +9.8 ps;
* ``svx_engine_1125``: SIGNOFF PASS, 29 checks, setup +19.2 ps, hold
  +5.7 ps, 23.8 mW;
* ``svx_top_1125``: SIGNOFF PASS, 31 checks, setup +5.0 ps, hold
  +0.45 ps, 201.2 mW, 2.25 tracks per ns, the record check passed;
* every project check passed with the figures of section 6;
* the hand-off equals ``runs/032_handoff_3.1.digest`` (25 of 25 files).

The bench, timed alone at its start, took 19.9 s of simulation.
``make signoff-earlier`` was not run again: ``make/earlier.mk`` and
release 2.0's commit are unchanged since run 031.

``.ci/run`` passed in a fresh clone of commit 3492f1a, whose code is
that of 5e0e6e6, with an empty HOME: ``ci: 7 passed, 0 failed`` in
529 s.
