.. ====================================================================
.. 025_eco_bist_start.rst: release 1.1 ECO on the routed top
.. ====================================================================

##############################################
Run 025: BIST start refusal as an ECO (1.1)
##############################################

1 Cause
=======

Release 1.0 (commit e8b2762) left design review finding L5 open. A BIST
start that reaches the sequencer on edge H+2, the clk edge on which the
register file takes a table read or a high-half write, is not refused,
because ``table_busy`` rises only on the next edge. BIST then runs and
the access still completes with OKAY, while its read returns 0 and its
write is lost.

The edge test (verification document, section 2.3) was written first
and run on the release 1.0 RTL with only the bench patch applied
(``make eco-bench-released``). It fails on the eight H+2 cases and on no
other, which is the reason for the RTL change::

    [4677000] ERROR bist_edges: engine 1 geometry read start H+2: BIST started, response OKAY, data 0x00000000, BIST 0x00ff, entry 0x0000000000000000, expected start refused (start refused, response OKAY, data 0x502a1e5d, ...)
    [13677000] ERROR bist_edges: engine 1 geometry write start H+2: BIST started, response OKAY, wrote 0x4efd3c5a, BIST 0x00ff, entry 0x0000000000000000, expected start refused (...)
    ... the same for engine 1 scattering and engine 6 geometry and scattering, reads and writes, all at H+2
    [71661000] bist_edges: 88 cases, 88 placed, 8 differ, 40 BIST runs, 48 refused
    BENCH FAIL

2 Fix
=====

The register file must tell the sequencer on the edge that takes the
access. The first patch added ``start & table_request`` to
``table_busy``. On release 1.0's layout that term is the table decode,
whose inputs from the AXI registers pass hold buffers and which is the
top's critical path. With the decode's eight ``tbl_valid`` inputs ORed
into the refusal term, the sequencer's ``done_vector`` read -403 ps of
setup at placement estimates, against -121 ps for the decode's own
worst end in the same session (the routed database reads +4.6 ps there). The patch in ``eco/rtl.patch`` therefore
decodes only address bit 15, so every access to the table window
refuses a start on its H+2 (specification, section 9.2)::

    assign table_busy = table_wait | table_ready | (start & table_space);

The patched RTL passes the edge test, 88 cases placed and none differ,
with 32 BIST runs and 56 refusals. The existing runs ``test=tap``,
``test=bist`` and ``test=tables`` pass on it as well.

``flow/top/functional_eco.tcl`` applies the change to release 1.0's
routed database, apart from the routed repair stage of 1.0
(``flow/top/eco.tcl``). It finds the sequencer's refusal term and the
register file's access strobe by their logic functions, evaluated from
the cells' Liberty functions over the registers they depend on. Both
the strobe and address bit 15 lie on the table decode's critical path,
so each reaches the new gate through a buffer placed beside its driver.
The log of the stage gives the objects and the result::

    refusal term: net8121, from u_bist_sequencer.busy u_distributor.idle_q u_register_file.run u_register_file.table_ready u_register_file.table_wait
    access start, low: _04050_, from test_mode u_axi_slave.request u_register_file.reg_response u_register_file.table_ready u_register_file.table_wait u_reset_control.axi_toggle u_reset_control.axi_view_n u_reset_control.toggle_sample
    patch: new terms match the patched RTL's table_busy
    placement: 4 fill cells cleared for 4 new cells
    added: eco_start_buffer BUFx4_ASAP7_75t_R at 97362 57240
    added: eco_window_buffer BUFx4_ASAP7_75t_R at 99738 4590
    added: eco_window_nor NOR2x1_ASAP7_75t_R at 99576 84510
    added: eco_refusal_or OR2x2_ASAP7_75t_R at 99846 84240
    new paths at global route: setup 123.4 ps, hold 46.5 ps
    new paths meet the repair margins, so no repair is made
    router violations after the patch, call 1: 0
    patch: 4 cells added, 4 fill cells cleared, 7 nets routed again

The stage checks the new terms against the patched RTL's
``table_busy`` before routing. On a copy of the script that expects
address bit 14, it stopped with ``the new term is not the access start
with address bit 15``. A second run of the stage wrote the same DEF,
byte for byte.

A first placement put the AND beside the strobe's driver and loaded
address bit 15's register output with a wire of 53 um. The router's
session then read the decode at -30.3 ps (``tbl_valid[2]``), 35 ps
worse than release 1.0. The buffers beside both drivers removed that
loss.

3 Changes
=========

The sign-off's frozen check compares the patched DEF with release
1.0's. Fill and decap cells are not counted.

=================  =====  ==================================================
Figure             Value  Cells or nets
=================  =====  ==================================================
cells_added        4      two buffers, the NOR2 (AND of the active-low
                          strobe and address bit) and the OR2 into the
                          refusal term
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      7      the refusal term, the strobe, address bit 15's
                          register output, and four new nets
=================  =====  ==================================================

The patch's difference from release 1.0 is one AND and one OR (the new
term of ``table_busy``), and the two buffers keep the critical decode's
loads, so the goal of the configuration is four cells. The synthesized
patched RTL counts 9,548 cells against 1.0's 9,497, because synthesis
maps the whole top again. It serves only as the equivalence reference.

4 Timing
========

The table gives the sign-off's slacks of release 1.0 (run 018) and of
the patched top (run 025), in ps.

=========  ======  ==============  ==============
Mode       Corner  1.0 setup/hold  1.1 setup/hold
=========  ======  ==============  ==============
func       SS      +24.6 / +10.8   +24.6 / +10.8
func       FF      +193.6 / +8.6   +193.5 / +8.5
shift      SS      +749.3 / +10.4  +749.3 / +10.4
shift      FF      +842.3 / +5.9   +842.3 / +6.1
bist       SS      +24.6 / +10.8   +24.6 / +10.8
bist       FF      +193.6 / +8.6   +193.5 / +8.5
=========  ======  ==============  ==============

The paths through the new cells have +132.2 ps of setup (SS) and
+43.1 ps of hold (FF) in the router's session. The flat check of both
levels reads +25.0 ps of setup at SS (``tbl_valid[2]``, 1.0: +25.6 ps)
and the same hold as release 1.0.

5 Sign-off
==========

``signoff run signoff/svx_top_eco.toml`` judged the patched top with the
same limits as release 1.0, the frozen table and the patch's goals::

    PASS  equiv        6 of 6 items passed, 148 s
    PASS  slack        63 of 63 items passed, 154 s
    PASS  frozen       6 of 6 items passed, 240 s
    PASS  bench        17 of 17 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  lvs          7 of 7 items passed, 649 s
    PASS  ir           2 of 2 items passed, 767 s
    PASS  mutants      2 of 2 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1656 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        25 of 25 items passed, 0 s
    PASS  faults       1 of 1 items passed, 104 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for svx_top_eco: run once with --record, and commit it
    SIGNOFF FAIL svx_top_eco (not signed off): 32 passed; failed: record; not applicable: antenna

The figures were then recorded with ``--record`` in a run of the checks
that give them, and committed. The whole run of the release run (run
026) judges the record.

The bench took 37.0 s of simulation for its twelve runs, against the
limit of 40 s, because ``test=tap`` now ends with the edge test. The
mutants gave 28 of 30 over all modules and 19 of 20 in control logic,
with the same three survivors as release 1.0. Power is 188.98 mW and
the drop 1.275% (VDD) and 1.321% (VSS), as in release 1.0. The project
checks on the patched database passed: 36 chains shifted, the RTL reset
check on the patched copy, BIST of all 32 SRAMs from the TAP clean and
with engine 5's stuck bit, SLVT 9.2% of 23,117 cells, every port
register within 41.0 ps of the mean at SS and 31.8 ps at FF, flat timing
at SS and FF, and IR maps of 1.84% (VDD) and 1.92% (VSS) at 1.25 times
peak power.

6 Release 1.0 rebuilt
=====================

Release 1.0's RTL, scripts and rules are unchanged. ``make handoff``
was run in a clone of the release commit e8b2762 on a copy of this
build, and in this checkout after the ECO commits. Of the 25 files, 22
have equal checksums. The three IR map text files name the checkout's
path in their header lines (``/work/rel10`` against ``/work/main``),
and with that path replaced they are equal too. The raw checksum list
of the release commit is kept in ``runs/025_handoff_1.0.sha256``.

The fresh clone of run 026 wrote its GDS files anew, and the two GDS
files of its hand-off then differed from that list as well, only in the
dates of the GDS library and structure records. ``scripts/handoff_digest.py``
now leaves out those dates and the checkout's path, and ``make
check-handoff-1.0`` compares against its list of the release commit
(``runs/025_handoff_1.0.digest``). All 25 files are equal, in this
checkout and in the fresh clone (project checks, section 12.3).

7 Not checked
=============

The edge test places only reads of the low half and writes of the high
half. The refusal on H+2 of the other window accesses (a low-half write,
an absent configuration entry, a refused access) was seen in a scratch
simulation of the patched RTL but has no run of the bench.
