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

============================  ==========================================  =========================
Target                        Check                                       Script
============================  ==========================================  =========================
``check-scan-engine``         scan shift, engine netlist                  ``check_scan_shift.py``
``check-scan-top``            scan shift, top and engine netlists         ``check_scan_shift.py``
``check-reset-rtl``           control outputs after reset, RTL top        ``check_simulation.py``
``check-latency-register``    LATENCY register bench, RTL top             ``check_simulation.py``
``check-reset-engine``        control outputs after reset, engine         ``check_simulation.py``
``check-bist-engine``         memory BIST, clean and with stuck bits      ``check_simulation.py``
``check-bist-top``            memory BIST through the top's TAP           ``check_simulation.py``
``check-vt-engine``           SLVT share of the engine                    ``check_vt_share.py``
``check-vt-top``              SLVT share of the top                       ``check_vt_share.py``
``check-skew-engine``         engine clock tree at SS and FF              ``check_clock_skew.tcl``
``check-skew-top``            top clock tree at SS and FF                 ``check_clock_skew.tcl``
``check-flat-timing``         setup and hold of both levels flat          ``check_flat_timing.tcl``
``check-ir-maps``             IR maps of both levels at 1.25 times peak   ``ir_map.py``
============================  ==========================================  =========================

The top's netlist is written from its newest database (``6_final``,
``5_route``, ``4_cts`` or ``3_place`` in that order) by
``check_database_views.tcl``, which also extracts the parasitics of a
routed database. Every script also takes its netlist as an argument.
The results below were taken on the routed engine of run 017 and on the
routed and repaired top of run 018, the databases of their whole
sign-off runs, and every check passed.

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
engine, run 017     4       665 each, 2,660 flops   odd     pass
top, run 018        36      665 (engines), 623,     odd     pass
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

The RTL top (318 samples) and the engine's netlist of run 017 (202
samples) pass with no unknown sample.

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

The engine's final netlist of run 017 passes the clean run and the four
stuck runs (``u_geometry``, ``u_scattering``, ``u_bank0`` and
``u_bank1``). BIST ends after 1,282 cycles in each, which is the 1,280
accesses of March C- on 128 words and two cycles of start and finish.

The top runs were taken on the top's netlist written from the final
database of run 018, with eight copies of the engine's final netlist of
run 017. Their results are given below.

==========  =======  =======  ========  ======  ======
Run         done     fail     rejected  Cycles  Result
==========  =======  =======  ========  ======  ======
clean       0xFF     0x00     0         1,286   pass
stuck bit   0xFF     0x20     0         1,286   pass
==========  =======  =======  ========  ======  ======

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
svx_engine   12,633  3,976   2,851   19,460  21,952             14.7%
svx_top      18,605  2,373   2,135   23,113  96,173             9.2%
===========  ======  ======  ======  ======  =================  =======

The engine is the routed netlist of run 017 and the top the repaired
netlist of run 018. Over the chip, with eight engines, SLVT holds 24,943
of 178,793 cells, or 14.0%. The top's 23,113 cells are more than twice
its 9,497 at synthesis. Most of the added cells are buffers that
placement puts on the long nets of the hit bus, the track words and the
table write bus, and the rest are hold buffers and the clock trees
(run 020, counted on the layout of run 016).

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
writes, with the cut resistances that the database holds (run 021).
Clocks are propagated and the derates of the constraints are removed,
so that the tree is judged by its own delays. The insertion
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

The figures are given below, from the routed engine of run 017 and the
routed top of run 018.

=======  ======  ===========  ==================  ==================  ======  ========
Level    Corner  Sinks        Registers (ps)      Macros, engines     Spread  Farthest
                                                  (ps)                (ps)    (ps)
=======  ======  ===========  ==================  ==================  ======  ========
engine   SS      2,660 + 4    191.9 to 199.8      209.3 to 233.7      41.8    37.2
engine   FF      2,660 + 4    103.8 to 113.6      112.9 to 128.0      24.2    18.5
top      SS      2,399 + 8    501.9 to 548.9      475.1 to 498.5      73.9    41.0
top      FF      2,399 + 8    292.7 to 317.4      270.6 to 285.2      46.8    31.8
=======  ======  ===========  ==================  ==================  ======  ========

Both levels pass. The mean insertion delay is 196.5 ps (SS) and
109.5 ps (FF) in the engine, and 516.1 ps and 302.4 ps at the top, where
the engines count with their own insertion of about 205 ps (SS). In the
engine the farthest sink is the read clock of ``u_bank0`` at both
corners. At the top the engines' clock pins arrive early, and the
farthest sink is that of engine 4, 41.0 ps ahead of the mean at SS. The
latest register, ``u_distributor.ready_q[0]``, belongs to the input
stage, which the clock tree stage moves behind the mean on purpose. The
spread of the top therefore exceeds 47.06 ps, while no sink lies
farther than that from the mean.

The figures of runs 012 and 016 came from an extraction that read the
vias at almost 0 ohm (run 021) and cannot be compared with these. On
the top of run 010, with the engines' clock pins taken as sinks at
their arrival, the check read 258.1 ps and failed.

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

The results are given below. They were read from the netlists and
parasitics that the whole sign-off runs 017 (engine) and 018 (top)
wrote.

=======  ===========  ==========
Corner   Setup (ps)   Hold (ps)
=======  ===========  ==========
SS       +25.6        +23.7
FF       +298.2       +8.3
=======  ===========  ==========

Both corners pass. The worst setup at SS lies inside the engines, on
``u_range.range_strip_lo[0]``, and equals the engine's own sign-off
figure. The port paths, which the check lists without a verdict, read
down to -33.1 ps of hold at SS (into ``u_distributor.idle_q``, a
register of the input stage) and -30.0 ps at FF. The flat session
counts their budgets from a mean clock arrival that includes the
engines' registers (section 8.1). The top's sign-off judges them
against its own mean and reads no hold below +5.9 ps in any mode.

The engine has timed the BIST sequencer's select in its functional mode
since run 012. Before that, its constraints held ``bist_select`` at 0,
and the path from ``u_bist_sequencer.busy`` to the merge banks' write
data read -588.8 ps at SS in this check.

An earlier version of the check extracted the top again from its
database. On a layout repaired with a hold margin of 5 ps it read
-0.8 ps of hold at SS, from ``u_reset_control.core_sync_delay_n`` on
clk to ``u_reset_control.axi_view_n`` on axi_clk, about 6 ps less than
the repair stage on that path. Run 021 traced the gap to that
extraction, which took the kit's via resistances, given in kilohms, as
ohms and so left the vias almost without resistance. The check
now reads the sign-off's parasitics, and the extraction of the other
checks keeps the database's cut resistances. The repair stage still
pads hold to 10 ps.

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

The maps of the whole sign-off runs 017 (engine, 162 feed points a
rail) and 018 (top, fed at the 35 bumps) pass. Table 1 gives the
figures at 1.25 times peak power.

======  ==============  ==============  ==============  =====================
Rail    Top worst       Engine worst    Combined worst  Place of the worst
======  ==============  ==============  ==============  =====================
VDD     1.594%          0.275%          1.839%          (42.8, 315.0) um, in
                                                        engine 3
VSS     1.651%          0.265%          1.916%          (42.8, 315.3) um, in
                                                        engine 3
======  ==============  ==============  ==============  =====================

The top's worst VDD drop lies outside the engines, at the hold buffer
``hold12767`` at (116.3, 358.8) um on the north edge, so the combined
worst of VDD is not the sum of the two worst figures. Over engine 3 the
top's VDD feed reads 1.564%. The top's file gives each engine one row,
at the instance's centre, so the feed drop added over an engine is that
one value. The picture of the VSS map (``doc/images/ir_map_vss.png``,
written by this check) shows the west column about 0.3% above the east
one.

Each engine counts the SRAM views' own Liberty power at the peak
workload, 17.65 mW of its 22.29 mW in run 017. That is about 5.8 mW for
a 1R1W macro and 3.0 mW for a 1RW macro, above the 4 mW and 2.5 mW at
full rate that the specification assumes, so the maps are estimates on
the high side.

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
* The skew check reads the router's extraction, and the flat check the
  sign-off's. The two differ by up to 14% in the capacitance of single
  nets, which was not traced further (run 021).
* The IR maps rest on the SRAM views' own power, which is above the
  specification's figures (section 9.3).
* None of these checks covers DRC, and the sign-off's deck runs on a
  sample of 10 um windows, 36 or a fifth of the die's windows, whichever
  is more. The engine's pass rests on samples. An earlier engine draw
  (run 014) missed the M4.W.3 markers that the top's draw then found
  inside the engines (runs 016 and 017).

The windows that each level's sign-off drew on the present layouts are
given below.

===========  ====  ====================================  =============  ==============
Level        Run   Draws                                 Windows        Judged markers
===========  ====  ====================================  =============  ==============
svx_engine   017   default, ``--seed 2``, ``--seed 3``   36 of 72 each  0
svx_top      018   default                               173 of 864     0
===========  ====  ====================================  =============  ==============

The top's windows cross every engine, so its draw also covers parts of
the engine's GDS as merged into the top.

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

12 Release 1.1
==============

12.1 Checks of the patched top
------------------------------

Release 1.1 patches the routed top of release 1.0 (run 025). The checks
of sections 3 to 9 run again on the patched database with release 1.0's
engine, through the targets below, and write to ``build/checks_eco/``.
``make project-checks-eco`` runs them all. The reset check simulates the
RTL with the patched register file in place of the released one.

=============================  ==============================================
Target                         Check
=============================  ==============================================
``check-scan-eco``             scan shift, patched top and engine netlists
``check-reset-eco``            control outputs after reset, patched RTL
``check-bist-eco``             BIST through the TAP, clean and stuck
``check-vt-eco``               SLVT share of the patched top
``check-skew-eco``             patched top's clock tree at SS and FF
``check-flat-timing-eco``      both levels flat, from the patched top's
                               whole sign-off run
``check-ir-maps-eco``          IR maps of the patched top and the engine
=============================  ==============================================

Each passed on the database of run 025 with the results below.

=========================  ==============================================
Check                      Result
=========================  ==============================================
scan shift                 36 chains, lengths 621 to 665
reset                      no control output unknown
BIST                       clean, and engine 5's ``u_bank1`` stuck bit
                           reported as fail 0x20
SLVT share                 9.2% of 23,117 cells
clock tree                 every port register within 41.0 ps (SS) and
                           31.8 ps (FF) of the mean, limit 47.1 ps
flat timing                SS +25.0 / +23.7 ps, FF +298.2 / +8.3 ps
                           (setup / hold)
IR maps                    VDD 1.84%, VSS 1.92% at 1.25 times peak power
=========================  ==============================================

12.2 Edge test on both RTLs
---------------------------

``make eco-bench-released`` runs the edge test (verification document,
section 2.3) on the release 1.0 RTL with the bench patch alone, and
passes only when the bench fails on exactly the eight starts that
arrive on H+2. ``make eco-bench`` runs it on the patched RTL and passes
on BENCH PASS. Both run in continuous integration. Each target's pass
condition was applied to the other target's log once: on the patched
RTL's log the first prints that the released RTL did not fail on
exactly the eight H+2 starts, and on the released RTL's log the second
prints that the edge test fails.

12.3 Release 1.0 hand-off
-------------------------

``make check-handoff-1.0`` compares the hand-off that ``make
handoff-1.0`` builds for release 1.0 with the digest list of the one
built at the release commit e8b2762 (``runs/025_handoff_1.0.digest``). ``handoff_digest.py`` takes a
checksum of every file, with two things left out. A GDS file carries
the time of its writing in the dates of its library and of each
structure, which are set to zero. The IR map text files name the
checkout's folder, which is replaced by a fixed word. Every other byte
of the GDS, LEF, Liberty, SPEF, netlists, constraints and maps counts.

The check passed on this checkout and on the fresh clone of run 026.
With one digest of the list changed it failed with ``1 of 25 files
differ``, and its tests cover a changed geometry byte, a changed text
file and a GDS file cut short.

13 Release 1.2
==============

13.1 Checks of the 1.2 top
--------------------------

Release 1.2 changes release 1.1's routed top by one via (run 027). The
checks of sections 3 to 9 run again on the 1.2 database with release
1.0's engine and write to ``build/checks_eco-1.2/``. ``make
project-checks-1.2`` runs them all, with the targets
``check-scan-1.2``, ``check-reset-1.2``, ``check-bist-1.2``,
``check-vt-1.2``, ``check-skew-1.2``, ``check-flat-timing-1.2`` and
``check-ir-maps-1.2``, and the mask comparison below. The reset check
simulates the RTL with the 1.2 register file in place of the released
one. Each passed in the release run with the results below.

=========================  ==============================================
Check                      Result
=========================  ==============================================
scan shift                 36 chains, lengths 621 to 665, 23,770 scan
                           flops
reset                      318 samples, no control output unknown
BIST                       clean, and engine 5's ``u_bank1`` stuck bit
                           reported as fail 0x20
SLVT share                 9.2% of 23,117 cells
clock tree                 every port register within 41.0 ps (SS) and
                           31.8 ps (FF) of the mean, limit 47.1 ps
flat timing                SS +25.0 / +23.7 ps, FF +298.2 / +8.3 ps
                           (setup / hold)
IR maps                    VDD 1.84%, VSS 1.92% at 1.25 times peak power
masks                      V1 alone differs from release 1.1
=========================  ==============================================

13.2 Mask comparison
--------------------

``check-masks-1.2`` runs ``mask_changes.py`` on the GDS of releases 1.1
and 1.2 and passes only when V1 is the one mask layer that differs. The
script compares the cells other than the top shape by shape, the top's
instances by cell and placement and its own shapes layer by layer.
Around each difference it flattens both layouts on every layer over a
window 1 um wider and compares the merged geometry, so that a via whose
enclosures lie inside metal that stays counts on its cut layer alone.
It exits nonzero when a file cannot be read or the top cell is missing.
Its tests build small layouts with a via moved inside both metals (V1
alone changes), a via moved off the M1 strip (M1 and V1) and none
moved. On the first version of the 1.2 stage, which left the removed
via's M2 enclosure out, it named M2 as well (0.00009 um2), and the
target failed.

13.3 Edge test on both RTLs
---------------------------

``make eco-bench-1.1`` runs release 1.2's edge test (verification
document, section 2.3) on release 1.1's RTL and passes only when the
bench fails on exactly six cases, each a start on H+2, none on an
engine's table, among them the write of ``CONTROL.run`` with 1 with
BIST started with ``run`` set. ``make eco-bench-1.2`` runs it on the 1.2
RTL and passes on BENCH PASS. Both run in continuous integration. Each
target's pass condition was applied to the other target's log once, and
each failed there.

13.4 Hand-offs of every release
-------------------------------

``make check-handoff-1.2`` compares ``build/handoff`` with
``runs/027_handoff_1.2.digest``, written from the hand-off of this
checkout at commit bdb1948, and ``make check-handoff-1.1`` and ``make
check-handoff-1.0`` compare theirs with the lists of runs 026 and 025.
``make signoff`` runs all three. It signs off only the engine and the
1.2 top, so the IR maps of releases 1.0 and 1.1, which come from their
tops' whole runs, are not built there. It passes ``--leave-out
ir_maps/`` for those two, and the script prints how many listed files
it left out and fails when the folder holds none or all of them.
``make signoff-earlier`` runs both tops' whole sign-off and compares
their hand-offs in full. The test of the option covers a file left out,
the same list failing without the option, and a folder that the list
does not hold.


14 Six-engine top
=================

14.1 Checks of the six-engine top
---------------------------------

The checks of sections 3 to 9 run on the derivative ``svx_top6`` and
write to ``build/checks_top6/``. In release 2.1 it places the grade's
engine ``svx_engine_1125``, whose netlist, parasitics and views the
checks read, and in release 2.0 it placed release 1.0's engine. ``make
project-checks-top6`` runs them all, with the targets
``check-scan-top6``, ``check-reset-top6``, ``check-bist-top6``,
``check-vt-top6``, ``check-skew-top6``, ``check-flat-timing-top6``,
``check-ir-maps-top6``, ``check-floorplan-top6`` and, from release 2.1,
``check-pins-top6``. The scripts take
the engine count as an option (``--engines``, ``CHECK_ENGINES``,
``CHECK_BLOCKS``) and the testbenches from the define
``SVX_SIX_ENGINES``, with the eight-engine values as defaults, so the
checks of the eight-engine tops read as before. The pass conditions
differ from the eight-engine ones as the table gives.

=========================  ==============================================
Check                      Pass condition at six engines
=========================  ==============================================
scan shift                 28 chains from ``scan_in`` to ``scan_out``
reset                      as section 4, and the testbench reports that
                           it elaborated 6 engines and 28 chains
BIST                       clean run with done 0x3F and fail 0x00 in the
                           18-bit ``MBIST_STATUS`` layout, and a stuck
                           bit in ``u_bank1`` of engine 0 and of engine 5
                           reported as fail 0x01 and 0x20
clock tree                 as section 7 at 1.0625 GHz (47.1 ps), and the
                           tree reaches the clock pins of exactly six
                           engines
flat timing                as section 8, with exactly six engines
IR maps                    as section 9, with exactly six engines in the
                           top's DEF
floorplan                  die 233.010 x 270.270 um, two columns of three
                           engines (east column mirrored), edge margins
                           2.916 um, channels at most 12 um, spine
                           52.650 um, track pins on the west edge and
                           request pins on the east edge within the
                           lower channel, ``hit_in`` north and
                           ``hit_out`` south over the spine, the rest on
                           the south edge, and four top chains
pins (release 2.1)         every signal pin of the routed DEF (1,213)
                           equal in name, layer and rectangle to release
                           2.0's, listed in ``flow/pins/svx_top6_2_0.tcl``
=========================  ==============================================

14.2 Bad inputs
---------------

Each new or changed condition was seen to fail once. The scan check
with 27 chains expected on the six-engine netlist printed ``FAIL: 28
chains found, 27 expected``. The BIST check with the stuck bit decoded
in a 14-bit status layout failed for engine 0 (fail 0x04 read, 0x01
expected) and engine 5 (0x00 read, 0x20 expected). The floorplan check
failed on a copy of the placed DEF with engine 1 moved up by 6 um
(west channels 17.63 and 5.63 um), with a track pin on the east edge,
and with a track pin in the upper channel. The reset check failed when
the eight-engine design file was judged as the derivative (the engine
count line is missing). The flat timing, skew and IR map checks failed
with the engine count of the other top. The cases that need no layout
are pytest cases in ``scripts/test_check_floorplan.py``,
``scripts/test_check_scan_shift.py``, ``scripts/test_check_simulation.py``
and ``scripts/test_ir_map.py``. The pin check of release 2.1 is the
grade's script with another list, whose failure on a moved pin section
15.2 gives.

15 Release 3.1
==============

15.1 Checks of the 1.125 GHz grade
----------------------------------

The checks of sections 3 to 9 run on the grade's final databases and
netlists, ``svx_engine_1125`` and ``svx_top_1125``, and write to
``build/checks_1125/``. ``make project-checks`` runs them all. Flat
timing reads the netlists and parasitics of the last whole sign-off run
of each level, and the IR maps the drop files of those runs. Two checks
are added: ``check-pins`` (``release_pins.py``) compares every signal
pin of both routed DEFs with release 1.0's pin shapes in ``flow/pins/``,
and ``check-floorplan`` reads the starting utilization from the DEF
before placement. The pass conditions that differ from release 1.0's
are in the table.

=========================  ==============================================
Check                      Pass condition of the grade
=========================  ==============================================
clock tree                 every register on a port path, and every
                           engine clock pin, within 44.4 ps of the mean
                           arrival at SS and at FF (5% of 0.888888 ns)
flat timing                as section 8, at the grade's period
pins                       every signal pin of the engine (416) and the
                           top (1,229) equal in name, layer and
                           rectangle to release 1.0's
floorplan, engine          starting utilization from ``2_scan.def``
                           within 50% to 56%, and release 1.0's outline;
                           the placed figure is printed beside it
=========================  ==============================================

The scan, reset, BIST, SLVT and IR conditions are those of sections 3
to 6 and 9. Run 032 gives the results.

15.2 Bad inputs
---------------

The skew check failed on the grade's first routed engine, whose SRAM
read clock arrived 52.0 ps after the mean (run 030). The floorplan check
failed when given the placed DEF as the starting one (starting
utilization 56.8%, run 031). The pin check fails on a pin moved by 1 nm
(``scripts/test_release_pins.py``).

16 LATENCY register bench
=========================

16.1 Method
-----------

``check-latency-register`` runs the bench ``svx_latency_register_tb``
(verification document, section 10) on the RTL top with the macro
models, in the simulator, at 0.888888 ns. ``check-latency-register-top6``
runs it on the RTL of the derivative's design file, with
``SVX_SIX_ENGINES``, at 0.941176 ns. ``check_simulation.py`` takes the
bench's ``BENCH PASS`` and ``BENCH FAIL`` lines as its verdict
(``--verdict BENCH``), and the sign-off runs the same bench in its
coverage and mutants checks.

16.2 Pass condition
-------------------

The simulation exits 0, prints at least one verdict line and no
``BENCH FAIL``, and prints the line of the engine count once (8 and 6).

16.3 Result
-----------

Both pass (run 034): ``LATENCY 0x0000000d after one track`` at both
engine counts, then ``BENCH PASS``.

16.4 Bad input
--------------

With ``tests/faults/latency_clear_on_access.patch`` applied, the check
of the grade failed::

    check: LATENCY 0x0000000d after one track
    BENCH FAIL LATENCY reads 0x00000000 after a read of LATENCY, 0x0000000d before it, with no write of LATENCY between
    BENCH FAIL 1 errors
    FAIL: the testbench reported a failure

The sign-off's faults check of each top plants the same patch and runs
the check of its engine count (``latency_clear_on_access``); in run 034
it passed clean and exited 2 with that line on the patched copy. The
tests of ``check_simulation.py`` cover the ``BENCH`` verdict with a
passing and a failing stand-in of the simulator, and a ``BENCH PASS``
that the default ``CHECK`` verdict does not accept.
