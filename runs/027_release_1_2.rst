.. ====================================================================
.. 027_release_1_2.rst: release 1.2 metal-only change and release run
.. ====================================================================

############################################################
Run 027: BIST start on any access, metal-only change (1.2)
############################################################

1 Cause
=======

Release 1.1 (commit a686040) left design review finding L6 open. A BIST
start that reaches the sequencer on H+2 of a write of ``CONTROL.run``
with 1 is not refused, because release 1.1 refuses a start on H+2 of
accesses to the table window only. The write then sees BIST not yet
running and completes with OKAY, and BIST runs with ``run`` set.

The edge test was extended first (verification document, section 2.3)
to every kind of access that the register file takes, and run on
release 1.1's RTL with release 1.2's bench patch (``make
eco-bench-1.1``). It fails on the six register accesses whose start
arrives on H+2 and on no other case, the L6 case among them::

    [41208000] ERROR bist_edges: STATUS read start H+2: BIST started, response OKAY, data 0x00000002, expected start refused (...)
    [41899000] ERROR bist_edges: CONTROL write of run 1 start H+2: BIST started with run set, response OKAY, wrote 0x00000001, CONTROL 0x00000001, expected start refused (...)
    ... the same for the write of run 0, MARGIN write, ID write and the read of offset 0x0024, all at H+2
    [44581000] bist_edges: 80 cases, 80 placed, 6 differ, 45 BIST runs, 25 cut short, 35 refused
    BENCH FAIL

2 Fix
=====

Release 1.1 is treated as taped out, so the fix may only rewire cells
that its layout already holds. Release 1.1 added a NOR2
(``eco_window_nor``) that forms the table-window access start from the
buffered low-active access strobe on pin A and the buffered QN of
address bit 15 on pin B. With pin B moved onto the strobe, the NOR2
gives the access start alone, and the refusal term becomes
``table_wait | table_ready | start`` (``eco/rtl-1.2.patch``). Every
access taken on H+2 then refuses a start (specification, section 9.2).
The 1.2 RTL passes the extended test, 80 cases placed and none differ,
with 39 BIST runs and 41 refusals, and ``test=tap`` passes with the
test at its end.

``flow/top/metal_eco.tcl`` makes the change on release 1.1's routed
database, apart from the stages of releases 1.0 and 1.1. It finds the
gate and its two buffers by the names that release 1.1 gave them and
checks their masters and connections first. The strobe's M2 wire
already crosses pin B, so one V1 via at the crossing joins them. The
address bit's V1 via onto pin B is taken out, and its M2 enclosure stays
on the stub as a patch, so that the M2 mask keeps its shapes. The two
wires are read and written again path by path through the database's
wire encoder. The router is not called, because it reroutes whole nets
and moves neighbours, which would change the masks that must be held.
Its rule check then runs over a 4 um box around the pin. The stage's
log gives the change::

    rewire: eco_window_nor/B from eco_window_low to eco_access_start_low
    via removed: VIA12 of eco_window_low at (99.711, 84.663) um
    via added: VIA12 of eco_access_start_low at (99.711, 84.627) um
    spare: eco_window_buffer BUFx4_ASAP7_75t_R at (99.738, 4.590) um, A on _00600_ (QN of u_axi_slave.reg_address\[15\]$_DFFE_PP_), Y on eco_window_low without a load
    router rule check around the change: 0 violations
    metal change: 0 cells added, removed, moved or resized, 2 nets rewired, 1 via removed, 1 via added

``eco_window_buffer`` is now a spare. It stays in place, its input on
address bit 15's QN, a defined level, and its output drives the M2 to
M7 stub of ``eco_window_low`` and no load. The layout holds no other
spare cell.

The rule check was seen to fail once. With the new via placed 18 nm
higher, against the stub, it reported four violations on M2 (a short,
end-of-line keep-out, rect-only and width table) and the stage stopped.

3 Masks
=======

``make check-masks-1.2`` compares the GDS of releases 1.1 and 1.2 as
merged geometry around every difference, layer by layer::

    differences: 0 cells, 3 spots in svx_top
    layer V1 (21/0): changed in 1 windows, 0.000648 um2
    masks changed: V1

Only the V1 mask changes, one via out and one in. A first version of
the stage, without the M2 patch, also changed M2 by 0.00009 um2 (the
stub's end 5 nm shorter), and the check named M2 as well. The frozen
check of the sign-off counts a via on its cut and on both of its
metals, so its ``layers`` list holds V2 to M9, and M1 and M2 are held
by the mask check alone.

4 Frozen figures and timing
===========================

The sign-off's frozen check against release 1.1's routed DEF gives the
figures below, with ports, pins, pin order, outline, placement, base
layers, clock tree and the layers V2 to M9 unchanged.

=================  =====  ====  =============================================
Figure             1.2    Goal  Note
=================  =====  ====  =============================================
cells_added        0      0
cells_removed      0      0
cells_moved        0      0
cells_resized      0      0
nets_rerouted      2      2     ``eco_access_start_low``, ``eco_window_low``
=================  =====  ====  =============================================

The table gives the worst slack of each corner in the stage's own
session before and after the change, and the sign-off's. The stage's
extraction reads lower setup than the sign-off's, as in run 025.

====================  ===============  ===============  ====================
Corner and mode       Released 1.1     Rewired 1.2      Sign-off 1.2
                      (setup / hold)   (setup / hold)   (setup / hold)
====================  ===============  ===============  ====================
SS, func              +4.6 / +15.3 ps  +4.6 / +15.3 ps  +24.6 / +10.8 ps
FF, func              +195.9 / +9.3    +195.9 / +9.3    +193.5 / +8.5
SS, shift             +742.6 / +17.9   +742.6 / +17.9   +749.3 / +10.4
FF, shift             +839.6 / +10.3   +839.6 / +10.3   +842.3 / +6.1
====================  ===============  ===============  ====================

The sign-off's worst setup and hold over every mode and corner are
+24.6 ps and +6.1 ps, as in release 1.1 (run 026). The paths through
the NOR2 read +126.2 ps of setup at SS and +92.7 ps of hold at FF.

5 Sign-off
==========

The first whole run of ``svx_top_metal_eco`` in this checkout passed 30
checks, among them equivalence with the synthesized 1.2 RTL, frozen,
goals, bench (12 runs in 24.9 s), mutants, LVS, DRC and the planted
short's triage, and failed rebuilt and levels, because the checkout had
not yet built the feed points and the engine's own run had not judged
its GDS. A dry run of ``make signoff`` (``make -n``) started the
engine's whole run beside it, because the recipe calls make and so runs
under ``-n`` too. That run emptied the engine's folder while the top's
power check read it, so the top's power read 10.6 mW. Power and drop
were run again alone with ``--record`` (188.981 mW, as in release 1.1),
and the hand-off's IR maps were built from them.

6 Release run
=============

``make signoff`` ran in a fresh clone of commit bdb1948 with ``build/``
empty. It built releases 1.0 and 1.1 from the RTL, applied both
changes, ran the whole sign-off of the engine and the 1.2 top, the
project checks of the 1.2 top and the three hand-offs, and compared
each hand-off with its digest list. Nothing else ran on the machine
while it and the release bars ran. The release bars (``signoff run
--release``) then ran in the same clone, each with a folder of its own.

=========================================  ================================  ==========
Step                                       Result                            Time
=========================================  ================================  ==========
``make signoff``, svx_engine               SIGNOFF PASS, 30 checks
``make signoff``, svx_top_metal_eco        SIGNOFF PASS, 33 checks
``make signoff``, project checks of 1.2    every check passed
``make signoff``, hand-offs                1.2: 25 of 25 files equal its
                                           list; 1.0 and 1.1: 20 of 20,
                                           IR maps left out (5 files each)
``make signoff``, whole target             exit 0                            76.7 min
``signoff run --release``, svx_engine      SIGNOFF PASS, 30 checks           12.6 min
``signoff run --release``,                 SIGNOFF PASS, 33 checks, the      28.2 min
svx_top_metal_eco                          planted short caught by lvs
``make signoff-earlier``, svx_top (1.0)    SIGNOFF PASS, 32 checks
``make signoff-earlier``, svx_top_eco      SIGNOFF PASS, 33 checks
(1.1)
``make signoff-earlier``, project checks   every check passed, and both
and hand-offs of 1.0 and 1.1               hand-offs equal their lists,
                                           25 of 25 files with IR maps
``make signoff-earlier``, whole target     exit 0                            77.9 min
=========================================  ================================  ==========

The sign-off's figures of both levels equal those recorded, and those
of the first whole run in this checkout, to the printed digit::

    figures: ... synth_cells=17200 die_area_um2=6809.2 cell_area_um2=2727 power_mw=22.292 setup_slack_ns=0.025635 hold_slack_ns=0.007711 ...
    SIGNOFF PASS svx_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: ... synth_cells=9491 die_area_um2=83863 cell_area_um2=2845.2 power_mw=188.98 setup_slack_ns=0.024639 hold_slack_ns=0.006147 ...
    SIGNOFF PASS svx_top_metal_eco: 33 passed; not applicable: antenna

The project checks on the 1.2 top gave 36 chains of 621 to 665 flops,
no unknown control output after reset in 318 samples, BIST clean and
the stuck bit of engine 5's ``u_bank1`` reported as fail 0x20, SLVT
9.2%, every port register within 41.0 ps (SS) and 31.8 ps (FF) of the
mean, flat timing SS +25.0 / +23.7 ps and FF +298.2 / +8.3 ps, IR maps
1.84% (VDD) and 1.92% (VSS), and V1 as the one mask changed. The
hand-off targets of releases 1.0 and 1.1 print that their IR maps
cannot be written, since their tops' sign-off folders are not built by
``make signoff``, and the digest checks then leave those maps out.

``make signoff-earlier`` shared the cores with a CI run (``make ci``,
11 targets passed in 24.8 min in a fresh clone of bdb1948 with an
empty HOME) for its first 25 minutes. It decides no release of 1.2.

The table gives the mutant verdicts of both release bars. A mutant is
caught when a run fails or hangs. The engine's survivors are the two of
run 019 (verification document, section 5), and the top's the three of
releases 1.1 and 1.2 (runs 026 and this run's first whole run).

==================  =====  ======  =====  ==========  ========
Release bar, draw   Drawn  Caught  Hung   Proved      Survived
                                          equal
==================  =====  ======  =====  ==========  ========
engine, all         31     27      3      1           0
engine, control     20     14      4      0           2
1.2 top, all        32     27      1      2           2
1.2 top, control    23     15      4      3           1
==================  =====  ======  =====  ==========  ========

The engine's survivors are ``svx_engine_issue.sv:133`` (``move`` stuck
at 1) and ``svx_helix.sv:110`` (a FIFO reset stuck at 1), and its proved
mutant ``svx_clock_gate.sv:12`` (the test enable of the configuration
clock gate stuck at 0). The top's survivors are ``svx_merge.sv:142``,
``svx_latency_monitor.sv:45`` and ``svx_engine.sv:449``, with the
reasons given in the verification document. Its five proved mutants
include number 20 (``svx_engine_config.sv:69``, a bit of engine 6's
``table_index`` inverted), which counted as a survivor in release 1.1's
bars because its proof did not end while other runs shared the cores.
With the cores to itself the proof ended.

7 Not checked
=============

The sign-off's DRC of the 1.2 top draws 173 of 864 windows, and its
report does not say whether one holds the changed via. The router's
rule check of a 4 um box found no violation, and the mask check shows
the via as the one change. The bench's twelve runs took 22.4 s in the top's release bars, 24.9 s
in the first whole run and 40.7 s in ``make signoff``, where the
sign-off's other checks share the cores with them and it notes the
time over 40 s. Run alone (``--only bench``), they took 22.5 s, against
27.5 s for release 1.1's bench in the same clone. The
edge test's limits are listed in the verification document, section
2.3.
