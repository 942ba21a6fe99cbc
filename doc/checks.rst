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
``check-vt-engine``      SLVT share of the engine                    ``check_vt_share.py``
``check-vt-top``         SLVT share of the top                       ``check_vt_share.py``
``check-skew-engine``    engine clock tree at SS and FF              ``check_clock_skew.tcl``
``check-skew-top``       top clock tree at SS and FF                 ``check_clock_skew.tcl``
``check-flat-timing``    setup and hold of both levels flat          ``check_flat_timing.tcl``
=======================  ==========================================  =========================

The top's netlist is written from its newest database (``6_final``,
``5_route``, ``4_cts`` or ``3_place`` in that order) by
``check_database_views.tcl``, which also extracts the parasitics of a
routed database. Every script also takes its netlist as an argument.
The results below were taken on the routed engine and on the top at its
clock tree stage (``4_cts``).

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
engine, routed      4       665 each, 2,660 flops   odd     pass
top at ``4_cts``    36      665 (engines), 683,     odd,    pass
                            683, 683 and 680 (top)  even
                                                    for 35
==================  ======  ======================  ======  ==========

The top holds 24,009 scan flops, all on chains. Its 103 flops outside
the chains are those of the TAP and the AXI reset synchronizer, as
section 9.3 of the specification allows.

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

5.2 Pass condition
------------------

The clean run must end with ``bist_done`` 1 and ``bist_fail`` 0. Each
run with a stuck bit must end with ``bist_done`` 1 and ``bist_fail`` 1.

5.3 Result
----------

Every run passes. BIST ends after 1,282 cycles, which is the 1,280
accesses of March C- on 128 words and two cycles of start and finish.

5.4 Bad input
-------------

A run with bit 63 of ``u_bank1`` stuck, judged as a clean run, failed::

    check: bist done 1 fail 1 after 1282 cycles, fail expected 0
    CHECK FAIL bist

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
svx_engine   12,777  3,898   2,879   19,554  21,689             14.7%
svx_top      18,172  2,216   1,686   22,074  3,979              7.6%
===========  ======  ======  ======  ======  =================  =======

The engine is the routed netlist and the top is at its clock tree stage.
Over the chip, with eight engines, the share is 13.8%.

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
constraints. Sinks are the register clock pins and the macro clock
pins. Clock gates are nodes of the tree and are left out. Skew is the
spread of the insertion delays over all sinks. Each corner runs in a
session of its own.

7.2 Pass condition
------------------

The skew must be at most 5% of the clk period, 47.06 ps, at SS and at
FF.

7.3 Result
----------

The engine's figures are given below.

=======  ===========  ==================  ===============  =========
Corner   Sinks        Registers (ps)      Macros (ps)      Skew (ps)
=======  ===========  ==================  ===============  =========
SS       2,660 + 4    180.9 to 192.9      198.4 to 226.0   45.0
FF       2,660 + 4    92.9 to 102.8       101.4 to 112.8   19.9
=======  ===========  ==================  ===============  =========

The engine passes with 2 ps to spare at SS. The registers alone spread
by 12 ps, and the rest is the merge bank's read clock (``u_bank0``),
which hangs one buffer below the register leaves. The top is not routed,
so ``check-skew-top`` fails with ``svx_top is not routed``.

7.4 Bad input
-------------

A copy of the engine's parasitics with 40 times the capacitance on one
leaf clock net failed::

    register   2660 sinks  insertion   180.9 to   293.6 ps  skew  112.7 ps
    FAIL: skew 112.7 ps above 47.1 ps at the slow corner

8 Flat timing
=============

8.1 Method
----------

The top's netlist and the engine's final netlist are linked flat, the
engine's parasitics are read for each of the eight copies
(``read_spef -path``), and setup and hold are reported at SS and FF in
functional mode. The run uses OpenSTA, because the router's own timer
found no instance for ``read_spef -path`` in this netlist. A run takes
about 80 s a corner.

Until the top is routed its wires have no parasitics, and its clock nets
are single unbuffered nets (before the tree) or unextracted (after it).
Those runs keep every clock ideal. They therefore leave out the top's
wires, every clock tree and the skew between the levels, and time only
the data paths.

8.2 Pass condition
------------------

Worst setup and hold slack must be 0 or more at both corners.

8.3 Result
----------

The results on the top at its clock tree stage are given below.

=======  ===========  ==========  =====================================
Corner   Setup (ps)   Hold (ps)   Worst setup endpoint
=======  ===========  ==========  =====================================
SS       -224.4       +29.4       ``u_bank0.u_macro/wdata_in[27]`` in
                                  engines 3 and 7
FF       +230.2       +10.6
=======  ===========  ==========  =====================================

The setup miss lies inside the engines, on the write data of the merge
banks. In the engine the banks' clock arrives 30 to 45 ps after the
registers' (section 7.3), and with ideal clocks that is lost, together
with the wire delays inside the top. The run fails, and the check stays
open until the top is routed and its parasitics can be read.

8.4 Bad input
-------------

A run pointed at a missing parasitics file failed before timing::

    FAIL: /tmp/checks_work/bad/engine_missing.spef not found

The run on the design itself fails at SS, as section 8.3 shows, with
``FAIL: flat timing misses at the slow corner``.

9 Open points
=============

The checks leave the following points open.

* The top's clock tree and its flat timing with propagated clocks wait
  for the top's routing.
* The scan check shifts only, and does not capture. ATPG is not run.
* The gate-level runs have no timing, so they show function and
  connection only.
