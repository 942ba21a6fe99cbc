.. ====================================================================
.. 033_derivative_2_1.rst: six-engine top on the mended engine, 2.1
.. ====================================================================

######################################################################
Run 033: six-engine top on the grade's engine, release 2.1
######################################################################

1 Cause
=======

Release 2.0 of the six-engine derivative placed release 1.0's engine,
whose drain sends each request with the tag of the merge entry, the tag
of the track that first wrote it. Release 3.1 mended the drain in the
tree's RTL and in the grade's engine, but the derivative's engine views
were not rebuilt, so release 2.0 still breaks the specification,
section 2.2. The grade's engine ``svx_engine_1125`` keeps release 1.0's
outline and pins, so the derivative was laid out again around six
copies of it, keeping release 2.0's outline, pins and bumps.

2 Changes
=========

==========================================  ==================================================
Change                                      File
==========================================  ==================================================
level ``svx_top6`` at 1.0625 GHz            ``designs/svx_top6.json``,
                                            ``constraints/svx_top6.*.sdc``,
                                            ``signoff/svx_top6.toml``,
                                            ``signoff/svx_top6.sources.toml``
floorplan and placement of release 2.0,     ``flow/top6/``
on the grade's engine
release 2.0's 1,213 signal pins             ``flow/pins/svx_top6_2_0.tcl``
M3 routing adjustment as a setting          ``flow/top/route.tcl``
port buffers of bus bits named without      ``flow/top/cts.tcl``
brackets
synthesis, layout, checks and hand-off      ``tools/top6.mk``, ``tools/checks_top6.mk``
rules of release 2.1
sign-off, CI and hand-off targets           ``Makefile``, ``flow/ir_sources.mk``
survivors of the derivative's mutants       ``signoff/pending``
==========================================  ==================================================

3 Bench
=======

The locked testbench (``tb/``, unchanged) was run at six engines with
``signoff run signoff/svx_top6.toml --only lock,design,bench`` in two
scratch worktrees. On release 2.0's RTL (``rtl/`` from commit 78bbbd4)
it failed two of its twelve runs::

    FAIL  bench        15 of 17 items passed, 47 s
      fail run/test=core_reset: BENCH FAIL, after: [45090000] ERROR req0:
        got last 0 empty 0 tag 133 sector 0 module 13 strip 836..1008
        z 1380..1428, expected last 0 empty 0 tag 5 ...
      fail run/test=tables: BENCH FAIL, after: [149772000] ERROR req0:
        got last 0 empty 0 tag 144 sector 2 module 9 strip 1270..2047
        z 1146..1256, expected last 0 empty 0 tag 16 ...

On the tree's RTL it passed 17 of 17 items (``bench_tracks_per_cycle``
1.5, ``bench_engines`` 6, ``bench_latency_cycles`` 14). The two RTLs
differ only in ``rtl/engine/svx_drain.sv`` and in the BIST refusal
parameter of ``rtl/svx_pkg.sv``, which the tree writes as a constant.

4 Layout
========

4.1 Pins
--------

Release 2.0 was built again in the clone of its commit
(``build/earlier/tree``) up to its repaired database. Its 1,213 signal
pins in the floorplan DEF and in the routed DEF are equal, and the list
in ``flow/pins/`` was written from the floorplan DEF. The new
floorplan places every pin from that list, and the routed DEF of
release 2.1 equals it (``make check-pins-top6``).

4.2 Global route
----------------

The first global route stopped at its overflow gate::

    global route overflow: 1 edges
    violation type: Vertical congestion
      comment: capacity:25 usage:26 congestion:1
      bbox = (90.0600, 95.1900) - (90.6300, 95.7600)

The edge lies at the south-east corner of engine 1, at the mouth of the
lower west channel. The 26 nets on it are repair buffers strung along
the spine's west edge, engine 1's pins and the logic that repair packs
into the channel's mouth. The router ended with ``0 edges short of
tracks``, so real tracks were free. With M5 to M7 at 0.06 in place of
0.08 the same edge stayed one track over at the same capacity, so the
missing track is on M3. With M3 at 0.00 the route passed without
overflow and the detailed route ended with 0 violations. The script
now takes the M3 adjustment from ``ROUTE_M3_ADJUSTMENT``, 0.05 by
default, and the derivative's make sets 0.00. The grade's top, built
again from its route stage, gave the same ``5_route.def``,
``6_final.def`` and ``6_final.v`` as the release run of 3.1, byte for
byte.

4.3 Flow figures
----------------

The table gives the flow's own figures (setup at SS, hold at FF, every
mode).

==========================  ===========  ==========  ==================
Stage                       Setup (ps)   Hold (ps)   Note
==========================  ===========  ==========  ==================
placement                   +38.0        -5.5        36 edges congested
clock tree, repaired        +13.0        +5.6
global, M3 at 0.05          n/a          n/a         1 edge over
routed, M3 at 0.00          +30.8        +1.2        0 violations
repaired (ECO)              +30.7        +9.5        0 violations
trimmed                     +30.6        +9.5        no buffer changed
==========================  ===========  ==========  ==================

The ready path at placement reads +38.0 ps (``trk0_data[35]`` to
``u_distributor.ready_q[1]``), 4.0% of the period, against +33.6 ps in
release 2.0. The placement was built twice from the same inputs and its
DEF was equal both times.

5 Sign-off
==========

The first whole run failed three checks, all on one instance::

    FAIL  parasitics   0 of 3 items passed
      fail SS: 2 of 21314 loaded nets have no or partial parasitics
        (unrouted or open?): trk1_data[38], trk1_data_38__buffered12194
    ERROR power        the parasitics do not fit the layout (instance
      port_buffer_trk1_data\[38\]12527:A not found)
    ERROR ir           (the same)

Setup repair at the clock tree stage had removed the port buffer of
``trk1_data[38]``, and the stage put one back under the name
``port_buffer_trk1_data[38]12527``. The extracted parasitics name it
``port_buffer_trk1_data\[38\]12527``, which the sign-off's reading did
not match to the instance, so both of its nets read as unannotated.
The net itself is routed. Every other check of that run passed (setup
+33.3 ps, hold +7.5 ps). The port buffer now takes underscores for the
brackets. The grade's top, whose only such buffer is on ``axi_rst_n``,
rebuilt from its tree stage to the same ``6_final.def`` and
``6_final.v`` as before.

The whole run with ``--record`` on the rebuilt layout::

    PASS  parasitics   3 of 3 items passed, 72 s
    PASS  slack        63 of 63 items passed, 75 s
    PASS  power        5 of 5 items passed, 331 s
    PASS  ir           2 of 2 items passed, 446 s
    PASS  drc          3 of 3 items passed, 731 s
    PASS  mutants      2 of 2 items passed, 746 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=9331 die_area_um2=62976 cell_area_um2=2503
      power_mw=152.53 period_ns=0.94118 setup_slack_ns=0.032395
      hold_slack_ns=0.007539 timed_endpoints=22151
    SIGNOFF PASS svx_top6: 31 passed; not applicable: frozen, antenna, record

The worst setup path is ``trk1_data[38]`` to ``u_distributor.take_q[0]``
(+32.4 ps at SS), and the worst hold path the scan path from
``u_latency_monitor.age_q[54]`` into ``u_latency_monitor.max_q[3]/SI``
(+7.5 ps at FF). The static drop is 1.54% on VDD and 1.57% on VSS
against 1.9%. The DRC ran on 135 of the die's 672 windows. The mutants
gave 29 of 30 and 19 of 20 (control). The control survivor is the ce of
engine 5's geometry macro, as at eight engines. The other inverts bit 5
of stream 1's word into engine 2's holding register, a bit of the
track's tag, which no request reads. Both are listed in
``signoff/pending``.

The release bars (``--release``), with the machine to itself, into
their own folder::

    PASS  mutants      2 of 2 items passed, 652 s
    PASS  faults       2 of 2 items passed, 177 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS svx_top6: 32 passed; not applicable: frozen, antenna

The planted VDD-VSS via was caught by the LVS (``1 shorts: VDD to
VSS``) and placed by the triage on M6 at (80.416, 8.388) um. The mutant
draw and its two survivors were those of the whole run, and the record
check found the run's figures within 2% of the recorded ones.

6 Project checks
================

``make project-checks-top6`` passed every check:

==========================  ==============================================
Check                       Result
==========================  ==============================================
scan shift                  28 chains, 635 to 665 flops
reset                       6 engines and 28 chains elaborated, passed
BIST                        clean, and stuck bits in engines 0 and 5
                            reported in their own bits
SLVT share                  7.5% of 19,831 standard cells
clock skew                  registers within 36.0 ps (SS) and 15.6 ps (FF)
                            of the mean, limit 47.1 ps; six engine pins
                            within 6.7 ps
flat timing                 SS +71.5 / +16.6 ps, FF +320.1 / +6.1 ps
                            (setup / hold), six engines with parasitics
IR maps at 1.25x peak       VDD 2.18%, VSS 2.27% (top 1.96%, engine
                            0.31%), limit 3%
floorplan                   every target of the six-engine top
pins                        1,213 of 1,213 equal to release 2.0's
==========================  ==============================================

7 Hand-off
==========

``make handoff-2.1`` wrote 25 files into ``build/handoff-2.1``: the
derivative's GDS, LEF, Liberty at SS, TT and FF, resolved constraints
of each mode, netlist and parasitics, the grade's engine views, and the
IR maps. ``runs/033_handoff_2.1.digest`` was generated from it.

8 Release run and CI
====================

Release 2.1 is commit 9ede765. ``make signoff`` ran in a fresh clone of
it beside the project folder, with ``build/`` linked to an empty folder,
and exited 0 after 4,025 s (67.1 minutes)::

    svx_top_1125: PASS  bench        17 of 17 items passed, 68 s
    svx_top6: PASS  bench        17 of 17 items passed, 61 s
    SIGNOFF PASS svx_engine_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS svx_top_1125: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS svx_top6: 32 passed; not applicable: frozen, antenna
    PASS: all 25 files equal runs/032_handoff_3.1.digest, GDS dates and checkout paths aside
    PASS: all 25 files equal runs/033_handoff_2.1.digest, GDS dates and checkout paths aside

Each run compared the locked limits and its record. Every project
check of both tops passed with the figures of runs 032 and 033. The
benches took 22.0 s and 14.2 s of simulation, timed while CI ran in
another clone, so they were not alone on the machine.

``.ci/run`` passed in a fresh clone of commit 9ede765 with an empty
HOME: ``ci: 8 passed, 0 failed`` in 884 s, beside the release run. A
first attempt with the whole environment emptied stopped at synthesis,
because ``FLOW_HOME`` was unset (``cannot read
/platforms/asap7/lib/NLDM/...``).

9 Not checked
=============

The derivative's engine is signed off at 1.125 GHz only, as the grade's
level; it was not signed off again at 1.0625 GHz, where every one of
its constraints is looser. ``make signoff-earlier`` was not run again,
since release 2.0's commit and ``make/earlier.mk`` are unchanged. The
DRC rests on the sign-off's sample of windows.
