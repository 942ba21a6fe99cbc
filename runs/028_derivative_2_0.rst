.. ====================================================================
.. 028_derivative_2_0.rst: six-engine derivative, first build and sign-off
.. ====================================================================

##############################################################
Run 028: six-engine derivative, first build and sign-off (2.0)
##############################################################

1 Cause
=======

The requirements accept as few as six engines. The derivative
``svx_top6`` is the top elaborated with ``SVX_SIX_ENGINES`` on an outline
of its own (specification, section 13), with release 1.0's engine
partition placed six times.

2 Synthesis
===========

The first synthesis of the derivative gave 9,331 top cells, 245 of them
SLVT (2.6%), against 9,497 for the eight-engine top. With the define
absent, the eight-engine top, its equivalence reference and the engine
synthesize to the same netlists as before, byte for byte, so the
eight-engine releases keep their inputs. A first version read
``tbl_done`` and ``tbl_rdata`` of the register file by an engine index
that could pass the end of the six-engine vectors, and synthesis warned
that the netlist was then undefined there. The register file now reads
them through vectors of the eight-engine width, with absent engines as
0.

3 First placement
=================

The first placement judged the ready path, the hit bus and the channel
mouths with the clock uncertainty in (report ``3_place_ports.rpt``). The
ready path was the tightest, as the plan expected:

=============  ==========  =========================================================
Path           Slack (ps)  Worst
=============  ==========  =========================================================
ready          +50.7       ``trk0_data[27]`` to ``u_distributor.ready_q[1]``
take           +68.4       ``trk0_data[35]`` to ``u_distributor.take_q[2]``
hit_in         +400.4      ``hit_in[142]`` to ``u_hit_pipe.north_stage[142]``
hit pipe       +554.8      ``north_stage[229]`` to ``middle_stage[229]``
hit_out        +240.5      ``u_hit_pipe.hit_out[268]`` to ``hit_out[268]``
requests       +134.5      ``u_reset_control.core_reset_n`` to ``req0_valid``
engine to      +96.8       ``g_engine[2].u_engine/req_data[1]`` to ``u_merger_a``
merger
=============  ==========  =========================================================

The placement's trial route flagged three edges one track over, at the
engine corners of the lower west mouth, and a trial with the routing
stage's layer settings one edge on M6 at engine 1's south-east corner,
where the channel pins' wires ran in the gcell row that the engine half
covers. The channel pins were then kept 1.0 um from the engine edges
instead of 0.5 um. The second placement, which the committed scripts
make, reads:

=============  ==========  =========================================================
Path           Slack (ps)  Worst
=============  ==========  =========================================================
ready          +33.6       ``trk0_data[35]`` to ``u_distributor.ready_q[1]``
take           +51.1       ``trk0_data[34]`` to ``u_distributor.take_q[0]``
hit_in         +385.8      ``hit_in[123]`` to ``u_hit_pipe.north_stage[123]``
hit pipe       +547.0      ``middle_stage[6]`` to ``hit_out[6]``
hit_out        +235.2      ``u_hit_pipe.hit_out[144]`` to ``hit_out[144]``
requests       +157.3      ``u_reset_control.core_reset_n`` to ``req1_valid``
req_ready      +113.6      ``req1_ready`` to ``u_merger_b.head_q[52]``
engine to      +132.3      ``g_engine[0].u_engine/req_valid`` to ``u_merger_a``
merger
=============  ==========  =========================================================

The ready path keeps 3.6% of the period, within the 5% aimed at. The
placement moved as a whole, so the pin change and placement noise
cannot be told apart on the ready path.

4 Clock tree, routing and repair
================================

=======================  ===========  ===========  ===========================
Stage                    Setup (ps)   Hold (ps)    Notes
=======================  ===========  ===========  ===========================
tree, before repair      -18.1        -56.3
tree, after repair       +15.4        +5.6         1,122 hold buffers
detailed route           +37.7        +1.8         0 overflow, 0 violations
repair on routed design  +31.7        +10.1        0 violations
=======================  ===========  ===========  ===========================

The worst setup path after the repair runs from merger A at the lower
east mouth to the engine at the north-west corner (``req_ready`` of
``g_engine[2]``), the cost of fencing both mergers at one mouth. The
layout holds 17,921 standard cells besides the six engines, with no
spare cell. ``make top6`` rebuilt the same databases byte for byte from
the committed scripts in 6.2 minutes.

5 Sign-off
==========

The first whole run of ``signoff/svx_top6.toml`` (with ``--record``)
passed::

    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1066 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 94 s
    figures: bench_tracks_per_cycle=1.5 bench_engines=6 bench_latency_cycles=14 synth_cells=9331
      die_area_um2=62976 ... power_mw=143.26 setup_slack_ns=0.033932 hold_slack_ns=0.004059 ...
      tracks_per_engine_cycle=0.25
    SIGNOFF PASS svx_top6: 31 passed; not applicable: frozen, antenna, record

The worst setup slack is +33.9 ps (SS, functional and BIST modes), the
worst hold slack +4.1 ps (shift mode, FF). The static drop of the top is
1.47% at peak power against 1.9%. The mutants caught 30 of 30 over all
modules (one more proved equal) and 19 of 20 in control logic. The
survivor is the one already listed for the eight-engine top, the
geometry macro's ``ce`` of engine 5 stuck at 1 (verification document,
section 5). Lines reached 99.4% and branches 99.1%. The engine's whole
run in the same checkout, which the levels check reads, passed with 30
checks.

The release bars (``signoff run --release``) then ran on the same
databases with the machine to itself, in 24.4 minutes, and passed with
32 checks: the planted VDD-VSS short was caught by lvs (``1 shorts: VDD
to VSS``) and placed by the triage (``VSS to VDD on M6 at (80.416,
8.388) um``), the record compared 19 figures with the first run's, and
the mutants gave the same verdicts (30 of 30, 19 of 20, the same
survivor). The bench's twelve runs took 22.0 s there.

6 Project checks and hand-off
=============================

``make project-checks-top6`` passed on the same databases:

=========================  ==============================================
Check                      Result
=========================  ==============================================
scan shift                 28 chains, lengths 635 to 665
reset                      318 samples, no control output unknown
BIST                       clean (done 0x3F), stuck bits of engines 0 and 5
                           reported as fail 0x01 and 0x20
SLVT share                 7.2% of 17,921 cells
clock tree                 every port register within 34.9 ps (SS) and
                           20.4 ps (FF) of the mean, limit 47.1 ps
flat timing                SS +25.6 / +16.2 ps, FF +298.2 / +8.3 ps
                           (setup / hold)
IR maps                    VDD 2.03%, VSS 2.10% at 1.25 times peak power,
                           worst at the north engines' upper edge
                           (y = 225 um)
floorplan                  every target met
=========================  ==============================================

``make handoff-2.0`` wrote 25 files into ``build/handoff-2.0``, whose
digest list is ``runs/028_handoff_2.0.digest``.

7 Failed on the way and not checked
===================================

The sign-off refused ``--release`` together with ``--record``, so the
first whole run and the release bars are separate runs. In this run
``make signoff`` did not run from a fresh clone with the derivative,
and the digest list ``runs/028_handoff_2.0.digest`` comes from the
hand-off of this checkout. Run 029 made that fresh-clone run, with the
same figures and a hand-off equal to the list. The hand-off of release 1.2, rebuilt here after the check
scripts gained the engine count, still equals its digest list.

``make ci`` passed (12 targets) in a fresh clone of commit 6860fa7 with
an empty HOME in 15.9 minutes. ``make top6`` then ran in that clone in
4.2 minutes, on the engine that CI had routed there, and its synthesized
netlist and its floorplan, placed and final DEFs and netlist equal this
checkout's byte for byte. While the
project checks were developed, one make run with the derivative's
results folder pointed at a scratch folder that held links to the
eight-engine top's databases rebuilt the derivative there, and its
repair stage wrote through a link over the eight-engine top's
``6_final.odb``. The file was restored from an identical copy, and the
netlist and skew read from it equal those of before.

The DRC rests on the sign-off's sample of 135 of 672 windows. The
derivative's rate has no margin (6,144 tracks in 4,095 cycles, section
8.2 of the verification document).
