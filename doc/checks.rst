.. ====================================================================
.. checks.rst: project checks beside the sign-off
.. ====================================================================

###############################
dorchester-svx project checks
###############################

1 Scope
=======

The sign-off judges the layout of each level but does not shift the scan
chains, simulate the netlists, count threshold flavours against the
leakage budget, measure the tree of a level on its own or time both
levels flat. The checks below cover those points. Each one is a short
script that exits nonzero when the check fails and when it cannot run
(a missing file, a crash or output that it cannot read), and each was
seen to fail once on a deliberately bad input.

The table lists the make targets. Targets that run the simulator or the
router are in ``tools/tools.mk``, and ``make project-checks`` runs them
all. Results go to ``build/checks/``.

=======================  ==========================================  =========================
Target                   Check                                       Script
=======================  ==========================================  =========================
``check-scan-engine``    scan shift, engine netlist                  ``check_scan_shift.py``
``check-scan-top``       scan shift, top and engine netlists         ``check_scan_shift.py``
``check-reset-rtl``      control outputs after reset, RTL top        ``check_simulation.py``
``check-reset-engine``   control outputs after reset, engine         ``check_simulation.py``
``check-bist-engine``    memory BIST, clean and with stuck bits      ``check_simulation.py``
``check-bist-top``       memory BIST through the top's TAP           ``check_simulation.py``
``check-vt-engine``      SLVT share of the engine                    ``check_vt_share.py``
``check-vt-top``         SLVT share of the top                       ``check_vt_share.py``
``check-skew-engine``    engine clock tree at SS and FF              ``check_clock_skew.tcl``
``check-skew-top``       top clock tree at SS and FF                 ``check_clock_skew.tcl``
``check-flat-timing``    setup and hold of both levels flat          ``check_flat_timing.tcl``
``check-ir-maps``        IR maps of both levels at 1.25 times peak   ``ir_map.py``
=======================  ==========================================  =========================

The top's netlist is written from its newest database (``6_final``,
``5_route``, ``4_cts`` or ``3_place`` in that order) by
``check_database_views.tcl``, which also extracts the parasitics of a
routed database. Every script also takes its netlist as an argument.
The results below were taken on the routed engine of run 012 and on the
routed and repaired top of run 016.

2 Gate-level simulation
=======================

Netlists are simulated from X without timing, with the kit's cell
models and the macro models of ``models/``. The kit models only its RVT
cells, so run-time copies for the LVT and SLVT suffixes are written into
the work folder. In those copies every register output has a delay of
10 ps. Without it a flop behind a few more zero-delay clock buffers than
its neighbour can take the neighbour's new value. The kit's own clock
gate model serves unchanged, and its fill, decap and tap cells are the
kit's empty modules.

3 Scan shift
============

3.1 Method
----------

The script traces every chain backwards from ``scan_out[i]`` to
``scan_in[i]`` through scan flops (``QN`` to ``SI``), buffers and
inverters, and into the engine where the top instantiates it. It takes
the chain length and the inversion parity from the netlist, since each
``SDFH`` flop inverts. A chain that meets any other cell, a constant or
an undriven net is broken. The number of flops on chains must equal the
number of scan flops in the design. It then follows every ``scan_in[i]``
forwards through buffers, inverters and the hierarchy, and lists every
pin that the port reaches. The functional constraints bound the scan
ports like the resets, without a clocked budget, and this trace is what
shows that a scan input can reach no state but through the ``SI`` pin
of its chain's first flop, which ``scan_en`` at 0 deselects.

The testbench then holds shift mode (``test_mode`` 1, ``scan_en`` 1,
resets released) and clocks the engine's ``clk``, or ``tck`` at the top,
at 100 MHz. It shifts 2L + 64 pseudo-random bits into every chain and
compares each output bit, from cycle L on, with the input bit L cycles
earlier, inverted where the parity is odd.

3.2 Pass condition
------------------

Every chain must reach its own input port, every scan flop must be on a
chain, every scan input must reach exactly one pin, the ``SI`` pin of a
scan flop, and no output bit may differ or be unknown.

3.3 Result
----------

The results of the chains are given below.

==================  ======  ======================  ======  ==========
Netlist             Chains  Length                  Parity  Result
==================  ======  ======================  ======  ==========
engine, run 012     4       665 each, 2,660 flops   odd     pass
top, run 016        36      665 (engines), 623,     odd     pass
                            623, 623 and 621 (top)
==================  ======  ======================  ======  ==========

The top holds 23,770 scan flops with its engines, all on chains, and
every one of its 36 scan inputs reaches only the ``SI`` pin of its
chain's first flop. The flops outside the chains are those of the TAP
and the AXI reset synchronizer, as section 9.3 of the specification
allows.

3.4 Bad inputs
--------------

Two altered copies of the engine netlist failed. With the test enable of
the configuration clock gate tied to 0, the chains through its branch
stopped::

    chain 1: length 665 parity 1 compared 729 mismatches 0 unknown 729
    FAIL: 3 of 4 chains did not shift

With the ``SI`` pin of one flop tied to 0, the trace stopped::

    scan_out[3]: broken, net 1'b0 in svx_engine has no driver
    FAIL: 1 of 4 chains broken in the netlist

A copy of the routed top netlist in which one AND gate's input was moved
to the net of ``scan_in[33]`` failed the forward trace::

    scan_in[33] reaches 2 pins: AND2x2_ASAP7_75t_R _11363_.A, SDFHx1_ASAP7_75t_R u_axi_slave.reg_wdata[25]$_DFFE_PP_.SI
    FAIL: 1 of 36 chain inputs reach more than their first flop's SI pin

4 Control outputs after reset
=============================

4.1 Method
----------

The RTL top, with the macro models, is simulated in four states. All
three resets are asserted from time 0 with every input at rest, and
released after 24 clk cycles. A core reset alone follows 150 cycles
later for another 24 cycles. ``axi_clk`` is clk divided by two with
rising edges aligned, and ``tck`` runs at 50 MHz. Section 8.2 of the
specification stops the ports by clk edge 6 at the latest, so the
outputs are sampled at every falling clk edge from edge 6 on, 318
samples in all.

The engine's final netlist is run the same way, with its own ``rst_n``
held for 8 cycles and 202 samples.

4.2 Pass condition
------------------

No sample of the control outputs may be X or Z. They are the outputs
below.

===========  ================================================================
Level        Control outputs
===========  ================================================================
svx_top      ``trk0_ready``, ``trk1_ready``, ``req0_valid``, ``req1_valid``,
             ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
             ``s_axi_bvalid``, ``s_axi_rvalid``, ``tdo``
svx_engine   ``trk_ready_after_idle``, ``trk_idle``, ``trk_release``,
             ``req_valid``, ``tbl_done``, ``lat_done``, ``bist_done``,
             ``bist_fail``
===========  ================================================================

4.3 Result
----------

Both runs pass with no unknown sample.

4.4 Bad input
-------------

A copy of ``svx_tap.sv`` whose ``tdo`` flop keeps its value on
``trst_n`` failed::

    check: clk edge 6 unknown control output 000000000x
    check: reset, 318 samples, 36 with an unknown control output
    CHECK FAIL reset

A copy of the AXI slave without the reset of its write ready was also
tried, and it passed. That flop is cleared on the first ``axi_clk`` edge
after the AXI reset, before the gated outputs open, so it is no fault.

5 Memory BIST
=============

5.1 Method
----------

The engine's final netlist runs in BIST mode (``bist_select`` 1,
``test_mode`` 0, ``scan_en`` 0) after 8 reset cycles. ``bist_start`` is
pulsed for one cycle and ``bist_done`` is awaited for up to 4,000
cycles. The run is repeated with data bit 9 of each macro in turn stuck
at 0 (``+stuck_mem`` and ``+stuck_bit`` of the macro models).

The top's netlist is simulated with eight copies of the engine's final
netlist, so all 32 macros run with their models. The resets and clocks
are those of section 4.1, and every input other than the TAP stays at
rest. After the resets the testbench loads MBIST into the instruction
register, shifts a 1 through Update-DR and loads MBIST_STATUS. Once the
last engine has raised ``bist_done`` it scans the 18 bits of
MBIST_STATUS until ``running`` reads 0, at most eight times. The cycles
are counted on clk from the rising edge of tck that leaves Update-DR to
the edge on which the last engine's ``bist_done`` is 1, and the count
stops at 4,000. The testbench reads those pins in the netlist by their
hierarchical names for the count and the time-out only. The verdict
comes from the TAP.

The top run is repeated with data bit 9 of ``u_bank1`` in engine 5
stuck at 0. The models look for ``+stuck_mem`` anywhere in their
instance path, which reads ``g_engine[5].u_engine.u_bank1.u_macro`` in
the netlists, so ``+stuck_mem=g_engine[5].u_engine.u_bank1`` selects
that one macro of the 32. The testbench takes the engine whose fail bit
is expected from ``+fail_engine``. The script's ``--expect-lines``
option requires exactly one ``stuck at 0`` line from the models, so a
name that matches several macros fails.

The top runs start BIST once, from reset. Refused starts and a TAP
reset while BIST runs are not tried here and are left to the RTL
testbench.

5.2 Pass condition
------------------

The runs must end as given below. A time-out, a missing netlist or an
instruction register that does not capture 0101 fails the check.

==========  ===============================  ===================================
Run         Engine netlist                   Top netlist, MBIST_STATUS
==========  ===============================  ===================================
clean       ``bist_done`` 1, ``bist_fail``   running 0, done 0xFF, fail 0x00,
            0                                rejected 0
stuck bit   ``bist_done`` 1, ``bist_fail``   running 0, done 0xFF, fail set for
            1                                the stuck engine alone (0x20 for
                                             engine 5), rejected 0
==========  ===============================  ===================================

5.3 Result
----------

Every engine run passes. BIST ends after 1,282 cycles, which is the
1,280 accesses of March C- on 128 words and two cycles of start and
finish.

The top runs were taken on the netlists of run 016, the top's netlist
written from its final database and the engine's final netlist. Their
results are given below, with the wall time of each script run.

==========  =======  =======  ========  ======  ========  ======
Run         done     fail     rejected  Cycles  Run time  Result
==========  =======  =======  ========  ======  ========  ======
clean       0xFF     0x00     0         1,286   3.2 s     pass
stuck bit   0xFF     0x20     0         1,286   2.8 s     pass
==========  =======  =======  ========  ======  ========  ======

The runs printed::

    check: bist done ff fail 00 rejected 0 running 0 after 1286 cycles, fail expected 00
    check_top_bist_tb.dut.g_engine[5].u_engine.u_bank1.u_macro: data bit 9 stuck at 0
    check: bist done ff fail 20 rejected 0 running 0 after 1286 cycles, fail expected 20

The 1,286 cycles are the engine's 1,282 and four edges of the start,
three through the synchronizer of section 9.2 of the specification and
one through the sequencer's ``bist_start`` register.

5.4 Bad inputs
--------------

An engine run with bit 63 of ``u_bank1`` stuck, judged as a clean run,
failed::

    check: bist done 1 fail 1 after 1282 cycles, fail expected 0
    CHECK FAIL bist

At the top, the stuck run of engine 5 judged as a clean run (without
``+fail_engine``) failed::

    check_top_bist_tb.dut.g_engine[5].u_engine.u_bank1.u_macro: data bit 9 stuck at 0
    check: bist done ff fail 20 rejected 0 running 0 after 1286 cycles, fail expected 00
    CHECK FAIL bist_top
    FAIL: the testbench reported a failure

A copy of the top netlist with the ``bist_start`` pin of engine 3 tied
to 0 ran into the time-out::

    check: bist done f7 fail 00 rejected 0 running 1 after 4000 cycles, fail expected 00
    check: time-out, engines done 11110111 after 4000 cycles
    CHECK FAIL bist_top

With ``+stuck_mem=g_engine[5].``, which matches all four macros of
engine 5, the testbench passed and the script failed::

    FAIL: 4 lines contain 'stuck at 0', expected 1

A missing engine netlist stopped the rule before the simulation, with
``No rule to make target``.

6 Threshold flavours
====================

6.1 Method
----------

The script counts the standard cells of one level's netlist by their
suffix (``_R``, ``_L``, ``_SL``). Fill, decap and tap cells are counted
apart and left out of the share, and so are the macros and the engine
instances of the top.

6.2 Pass condition
------------------

SLVT must be at most 35% of the standard cells of the level.

6.3 Result
----------

The counts of both levels are given below.

===========  ======  ======  ======  ======  =================  =======
Level        RVT     LVT     SLVT    Total   Fill, decap, tap   SLVT
===========  ======  ======  ======  ======  =================  =======
svx_engine   12,592  3,910   2,962   19,464  21,938             15.2%
svx_top      17,893  2,094   2,053   22,040  96,286             9.3%
===========  ======  ======  ======  ======  =================  =======

The engine is the routed netlist of run 012 and the top the repaired
netlist of run 016. Over the chip, with eight engines, the share is
14.5%. The top's 22,040 cells are more than twice its 9,497 at
synthesis, mostly hold buffers of the clock tree stage (1,843 in run
014) and buffers of the setup repair at global route (7,539 in run 014,
on nets into and over the engines).

6.4 Bad input
-------------

A copy of the engine netlist with every RVT logic cell renamed to SLVT
failed::

    FAIL: SLVT 80.1% of 19554 standard cells, above 35%

7 Clock tree
============

7.1 Method
----------

The routed database is read with the libraries of one corner, the
functional constraints and the parasitics that the router's extraction
writes. Clocks are propagated and the derates of the constraints are
removed, so that the tree is judged by its own delays. The insertion
delay is the late arrival of the rising clk edge at each sink, counted
from the ``clk`` port and including the driving cell of the
constraints. Sinks are the register clock pins, the macro clock pins
and, at the top, the engines' clock pins. Clock gates are nodes of the
tree and are left out. An engine's clock pin counts at its arrival plus
the engine's own insertion delay, the midpoint of the min and max clock
tree path arcs of its Liberty view at the pin's slew, so that the top's
tree is judged at the engines' registers. Each corner runs in a session
of its own.

7.2 Pass condition
------------------

Every sink must lie within 5% of the clk period, 47.06 ps, of the mean
insertion delay, at SS and at FF. The spread over all sinks is reported
with it.

7.3 Result
----------

The figures are given below, from the routed engine of run 012 and the
routed top of run 016.

=======  ======  ===========  ==================  ==================  ======  ========
Level    Corner  Sinks        Registers (ps)      Macros, engines     Spread  Farthest
                                                  (ps)                (ps)    (ps)
=======  ======  ===========  ==================  ==================  ======  ========
engine   SS      2,660 + 4    187.1 to 194.8      202.8 to 225.9      38.8    35.0
engine   FF      2,660 + 4    99.3 to 106.7       107.1 to 120.7      21.4    16.7
top      SS      2,399 + 8    467.3 to 502.8      456.5 to 471.4      46.4    27.5
top      FF      2,399 + 8    263.0 to 282.0      254.1 to 258.8      27.9    14.1
=======  ======  ===========  ==================  ==================  ======  ========

Both levels pass. The mean insertion delay is 190.9 ps (SS) and
104.0 ps (FF) in the engine, and 475.3 ps and 268.2 ps at the top, where
the engines count with their own insertion of about 195 ps (SS). The
top's registers include the input stage, which the clock tree stage
moves up to 25 ps behind the mean on purpose, so the spread of the top
is wider than its offset from the mean. On the top of run 010, with the
engines' clock pins taken as sinks at their arrival, the check read
258.1 ps and failed.

7.4 Bad inputs
--------------

A copy of the engine's parasitics with 40 times the capacitance on one
leaf clock net failed::

    register   2660 sinks  insertion   180.9 to   293.6 ps  skew  112.7 ps
    FAIL: skew 112.7 ps above 47.1 ps at the slow corner

A copy of the engine's slow Liberty view with its two clock tree path
arcs made combinational failed at the top::

    FAIL: no clock tree path arcs for svx_engine in the libraries given

8 Flat timing
=============

8.1 Method
----------

The top's netlist and the engine's final netlist are linked flat, the
engine's parasitics are read for each of the eight copies
(``read_spef -path``), the top's own parasitics are read, clocks are
propagated, and setup and hold are reported at SS and FF in functional
mode. The run uses OpenSTA, because the router's own timer found no
instance for ``read_spef -path`` in this netlist.

Paths between registers and macros decide the check, those inside a
level and those that cross between the levels. Paths from and to ports
are reported without a verdict. Their budgets count from the mean clock
arrival at the registers, and a flat session takes the engines' 21,280
registers into that mean, while the top's sign-off takes only its own.
The top's sign-off judges the port paths.

8.2 Pass condition
------------------

Worst setup and hold slack between registers must be 0 or more at both
corners.

8.3 Result
----------

Run 012 found the cause of the misses reported before. The engine's
functional constraints held ``bist_select`` at 0, so neither level
timed the BIST sequencer's select into the engines, and the path from
``u_bist_sequencer.busy`` to the merge banks' write data read
-588.8 ps at SS. The engine now times the select in its functional
mode. The results on the top of run 016, read from the netlists and
parasitics that the sign-off runs of both levels wrote, are given below.

=======  ===========  ==========
Corner   Setup (ps)   Hold (ps)
=======  ===========  ==========
SS       +22.3        +16.3
FF       +303.5       +8.2
=======  ===========  ==========

Both corners pass. Earlier runs extracted the top again with the
check's own settings. On the layout repaired with a hold margin of 5 ps
that extraction read -0.8 ps of hold at SS, from
``u_reset_control.core_sync_delay_n`` on clk to
``u_reset_control.axi_view_n`` on axi_clk, about 6 ps less than the
router's extraction on that path. The repair stage now pads hold to
10 ps, and the check reads the sign-off's parasitics.

8.4 Bad input
-------------

A run pointed at a missing parasitics file failed before timing::

    FAIL: /tmp/checks_work/bad/engine_missing.spef not found

The runs on the design of run 010 failed at SS with
``FAIL: flat timing misses at the slow corner``.

9 IR maps
=========

9.1 Method
----------

``scripts/ir_map.py`` reads the voltage files that the whole sign-off
runs of both levels leave in ``build/signoff/NAME/ir``, one per rail.
Static drop is linear in current, so every drop is multiplied by 1.25.
A point of the top keeps its own drop. The engine's points are placed
into each of the eight instances with the orientation of the top's DEF,
and each gets the worst drop of the top at that instance added, since
the levels' drops add. The points are binned into tiles of 2 um that
keep their worst drop. One map per rail is written as CSV and as a
picture, with a summary of the worst drops. ``make handoff`` writes the
maps into the hand-off folder, and ``make check-ir-maps`` judges them.

9.2 Pass condition
------------------

The worst combined drop of each rail at 1.25 times peak power must be at
most 3% of the supply. A missing or unreadable file, an engine that the
top's file does not name, or a point outside its outline fails.

9.3 Result
----------

The maps of the sign-off runs 014 (engine, 162 feed points a rail) and
016 (top) pass. Table 1 gives the figures at 1.25 times peak power.

======  ==============  ==============  ==============  =====================
Rail    Top worst       Engine worst    Combined worst  Place of the worst
======  ==============  ==============  ==============  =====================
VDD     2.457%          0.300%          2.757%          (80.4, 336.1) um, in
                                                        engine 3
VSS     2.600%          0.264%          2.864%          (42.8, 315.3) um, in
                                                        engine 3
======  ==============  ==============  ==============  =====================

The top's file gives each engine one row, at the instance's centre, so
the feed drop added over an engine is that one value. The picture of
the VSS map (``doc/images/ir_map_vss.png``, written by this check) shows
the west column about 0.3% above the east one. Each engine's power
includes what the SRAMs' Liberty views state beside the figures of the
requirements, so the maps are estimates on the high side.

9.4 Bad inputs
--------------

The script's tests (``make test-scripts``) run it on small made-up
inputs. A combined drop of 2.68% against a limit set to 2.5% failed::

    FAIL: static IR drop at 1.25 times peak power over 2.5% on VDD 2.68%, VSS 2.68%; maps in .../maps

A voltage file with a line that does not parse failed::

    FAIL: .../engine/VDD.voltage.csv:3: does not parse: u_c,VDD,M1,3.0,not-a-number,0.699

10 Open points
==============

The checks leave the following points open.

* The scan check shifts only, and does not capture. ATPG is not run.
* The gate-level runs have no timing, so they show function and
  connection only.
* The flat check does not judge port paths (section 8.1).

11 LVS shorts
=============

11.1 Order of work
------------------

The sign-off's lvs check traces the metal and vias of the merged GDS to
every pin and names each short in the ``shorts`` item of the run's
``report.json`` by the nets it joins (``1 shorts: VDD to VSS``). It
writes no other listing and gives no place. The top's M7 columns land on
the engines' M6 straps over every engine, so a VDD-VSS short is the
likeliest failure of the top.

Shorts are worked by class: power to ground first, then power to power
(or ground to ground), then supply to signal, and signal to signal last
(PnR Interview Handbook, "How do you debug an LVS short?", section
Technical Explanation). Each short is placed at the layer and the cell
where the path crosses from one net to the other, and that place is
confirmed in the routed database before anything is changed. At a
partition boundary both the engine's pins and the top's wiring are
looked at ("What is LVS? Finding and fixing connection mismatches
between layout and schematic", section Follow the cause from the
report). The fix is made in the database, and the GDS is streamed again
from it, because the decks first hold the GDS to the database.

11.2 Triage script
------------------

``scripts/lvs_short_triage.py`` takes the shorts from a run's report
(``--report``, the run folder or its ``report.json``) or from
``--short NET NET``, with the routed DEF, the engine's LEF (``--lef``)
and the merged GDS. From the DEF it builds every shape of each named net:
special and regular wiring, vias, the top's ports and the pins of the
instances on the net, so that an engine's straps come from its LEF pins
at its place and orientation. Shapes of two nets that overlap or abut on
one layer form a crossing. A crossing counts only where the GDS holds
metal of that layer from the cells of both shapes, and one that is in
the database alone is counted apart, since it shows a GDS older than the
database. The script is a debugging aid and makes no verdict of its
own. It prints the following for each short, in class
order.

================  ==========================================================
Line              Content
================  ==========================================================
``short N``       nets as the report names them, and the class
crossing          net of the offending shape, net it lands on, layer, centre
                  and box in um
``offending``     shape lying most within the crossing, its owner (the top
                  or an engine instance) and its line in the DEF
``lands on``      shape of the other net and its owner
``GDS``           cells of the merged GDS with metal of that layer there
``picture``       PNG of the spot, with ``--pictures FOLDER``
================  ==========================================================

The exit status is as follows.

======  ===============================================================
Status  Meaning
======  ===============================================================
0       every named short located
1       a short not located (no crossing in both the database and the
        GDS, or a name that is no net)
2       an input that cannot be read, or no short to locate
======  ===============================================================

A short of more than two nets counts as located once its crossings join
all of them. Metal inside an engine that is no pin of it is not in the
top's DEF, so a short inside an engine is reported as not located and
belongs to the engine's own sign-off. A short drawn in the GDS alone is
not located either, and the report's note ``the database has no metal
at ...`` is printed with it.

11.3 Planted short
------------------

``scripts/plant_short.py`` adds one via ``via6_7_544_544_7_2_340_80``
(the via that the top's grid places from M7 to an engine's M6 strap) to
VSS, at the lowest crossing of a VSS column with a VDD strap. The
crossing is chosen from the vias already in the DEF, and
``scripts/top_gds.py`` then streams the GDS again. Two faults in
``signoff/svx_top.toml`` plant it: ``engine_strap_short`` must fail
``lvs:shorts``, and ``engine_strap_short_triage`` runs the triage on the
planted copy and must print the place. On a copy of the routed top of
run 016 the step printed::

    plant_short: VSS via6_7_544_544_7_2_340_80 at (80.416, 8.388) um on a VDD strap of g_engine[0].u_engine

The lvs check of that copy (``--only lvs``) compares with the unchanged
layout as follows.

===============  ================  ============================
Item             Run 016           Run 016 with the planted via
===============  ================  ============================
``shorts``       ``0 shorts``      ``1 shorts: VDD to VSS``
``gds/wires``    pass              pass
``opens``        pass              pass
lvs              PASS, 345 s       FAIL, 288 s
===============  ================  ============================

The triage, started from that run's report, printed::

    short 1: VDD to VSS (power to ground)
      VSS to VDD on M6 at (80.416, 8.388) um, box (80.144 8.116 80.688 8.660)
        offending: VSS via via6_7_544_544_7_2_340_80 of the top, 6_final.def line 179447
        lands on:  VDD pin VDD of g_engine[0].u_engine (svx_engine)
        GDS M6 here: g_engine[0].u_engine (svx_engine), top (VIA_via6_7_544_544_7_2_340_80)
    1 of 1 shorts located

Its picture of the spot is ``doc/images/lvs_short_planted.png`` (run 016
with the planted via). VDD is drawn red and VSS blue, M5 to M7 are
shown with M6 in wider outlines, and the crossing is framed in yellow. The triage took 21 s. On the unchanged
layout of run 016 the same nets gave ``not located`` and exit status 1.

A run of ``--only faults`` on a copy of the project with the layout of
run 016 caught both faults in 707 s::

    engine_strap_short         caught by lvs:shorts: 1 shorts: VDD to VSS
    engine_strap_short_triage  the command exited with 1 and printed 'VSS to VDD on M6 at (80.416, 8.388) um'

Of that time the lvs of the planted copy took 297 s and the clean lvs
351 s, so ``engine_strap_short`` is planted only at a release. Without
it, the faults check took 106 s. The place in ``says`` follows from the
engines' places and the grid, and must be taken again from the plant
step's output when either moves.

11.4 Bad inputs
---------------

The script's tests (``make test-scripts``) build a block with a VSS
strap and a top with two VDD columns in the test, plant a VDD via on the
strap and locate it at (3.000, 6.000) um on M6. Without the via the
script printed ``not located`` and exited with 1, and a GDS file that is
not a stream stopped it with status 2::

    lvs_short_triage: bad.gds: Stream has unknown format: bad.gds in Layout.read

Only the power-to-ground case was planted. Crossings of signal nets are
built from the same wiring, vias and cell pins. On run 016 no crossing
was found between 400 sampled signal nets and either supply, nor within
200 pairs of those nets, but no short of a signal net has been planted
and located yet.
