.. ====================================================================
.. verification.rst: top-level testbench of the road extender
.. ====================================================================

########################################
dorchester-svx verification
########################################

1 Testbench
===========

1.1 Structure
-------------

The testbench ``svx_tb`` places ``svx_top`` once and drives every port
of the functional mode. The scan inputs, ``test_mode`` and ``scan_en``
are tied to 0. Each run is selected by the plusarg ``+test=NAME`` with
an optional ``+seed=N``, and it ends with ``BENCH PASS`` only when no
check has failed. A watchdog stops a run after 1 ms of simulated time.

The units of the testbench are listed below.

============================  ===============================================
Unit                          Function
============================  ===============================================
``svx_tb``                    clocks, resets, test sequences, table loads
``svx_tb_stream``             one track stream, queued words, random gaps
``svx_tb_sink``               one request port, random and forced stalls
``svx_tb_hit``                random hit bus words and the three-cycle check
``svx_tb_axi``                AXI4-Lite master, contention pair and protocol
                              checks
``svx_tb_tap``                TAP master with a stoppable ``tck``
``svx_tb_scoreboard``         event framing, reset drops and request checks
``svx_tb_model_pkg``          bit-exact model of sections 3, 4.1 and 6 of the
                              specification
``svx_tb_generator_pkg``      table sets, random, module, grid and directed
                              events, tracks aimed at the range cases
``svx_tb_random_pkg``         the bench's own xorshift generator
============================  ===============================================

``clk`` runs at the period given by ``+period_ns`` and ``axi_clk``
toggles on every rising edge of ``clk``, so the two have aligned rising
edges. ``tck`` runs at 20 ns. Inputs change at the falling edge of
``clk``.

Stimulus is built by one process and every AXI access is made by one
process, which the test sequences call through small posting tasks.
This keeps the simulator's build of the bench short, because a task
that waits is compiled once for each place it is called from.

1.2 Reference model
-------------------

The scoreboard follows the event framing of both track inputs. When the
last words of an event have been taken on both inputs, it passes the
event's tracks to the model, which computes the helix, window, module
map and range of every layer in every engine that the sector margin
selects, merges the windows per module and forms the request words of
both ports in merger order. Every word taken from ``req0`` and ``req1``
is compared with the next expected word of its port. An empty word is
compared on its ``last``, ``empty`` and ``tag`` fields only. Every word
of an event is expected with the event's tag, the tag of the last word
of stream 0 (specification, section 2.2), and in the mismatched event
of ``test=tables`` every word of stream 1, tracks included, carries
another tag.

A core reset alone makes the scoreboard discard the expected words,
expect one closing word (``last`` and ``empty`` with the latest tag) on
each port that had an event open, and drop the track words of both
inputs up to the newest event that either had opened. Both resets
together clear that framing state. The counts of tracks, events and
non-empty requests are kept as the registers keep them and are compared
with ``TRACKS``, ``EVENTS``, ``REQUESTS`` and ``STATUS.tag_mismatch``
after each traffic phase.

Besides the model, the bench checks the following at every edge:

* ``hit_out`` equals ``hit_in`` of three edges earlier;
* a waiting request word stays valid and unchanged;
* no track ready and no request valid during a core reset;
* AXI handshake outputs low during an AXI reset and at the first edge
  after it, AXI ready low during a core reset, responses only for an
  access in flight and held until taken;
* TDO changes only at a falling edge of ``tck`` or at ``trst_n``.

The model also sorts every window that is alone on its module in its
event by the ends of its ranges before clipping. The cases are those of
section 2.4, and every run prints the number of windows in each at its
end.

1.3 Table sets
--------------

The generator builds three table sets. Style 0 has the widest
scattering windows (65,535 units), style 1 moderate windows that grow
with curvature, and style 2 seeded constants with the module region
placed anywhere in the sector, bins of 32 to 1,024 units and sector
widths from 600 units. Styles 0 and 1 place module bins of 1,024 units
from each sector's start and give every layer a ``zspan`` of 16,000 +
4,000 L units. A track with zero curvature and cot then stays on one phi
bin and one z bin in every layer, which the grid and directed events
use to aim at modules.

2 Runs
======

The runs are the plusargs entries of the design description. The table
below gives what each covers and its simulated time at the nominal
period.

==============================  ======  ===========================================
Run                             Time    Contents
==============================  ======  ===========================================
``test=workload``               63 us   three events of 1,024 tracks per stream
                                        over all sectors, widest windows; rate and
                                        latency figures
``test=random,seed=1`` and 2    62 us   seeded tables, margins of 100 to 4,000
                                        including the wrap from sector 7 to 0,
                                        empty, one-track and unequal events, random
                                        gaps and stalls, fillers
``test=pipeline``               62 us   write in flight on one module in both banks,
                                        interleaved banks, one engine saturated by
                                        both streams (latency 20)
``test=backpressure``           63 us   long stalls of each request port and of
                                        both
``test=core_reset``             81 us   resets with both ports in mid-event, with
                                        trk0 one event ahead, during a table read;
                                        reused tags on the same modules (P4)
``test=axi_reset``              72 us   AXI resets during a read and a write,
                                        release timing, AXI then core reset;
                                        reads and writes presented together
``test=tap``                    79 us   IDCODE, BYPASS, paused scans, both TAP
                                        resets, BIST through the TAP, BIST against
                                        table accesses and against an access
                                        waiting for its macro, TAP reset in
                                        traffic
``test=tables``                 197 us  register map, read-only and partial
                                        writes, unmapped addresses, full table
                                        read-back, staging, refusals, ``run``
                                        cleared in traffic, tag mismatch, range
                                        ends on aimed tracks
``test=bist``                   83 us   refused start, refusals while BIST runs,
                                        two BIST runs with tables and traffic
                                        between them
``test=bist`` with stuck bit    6 us    bit 9 of engine 5's macros stuck at 0, two
                                        BIST runs with the same fail mask
``test=protocol``               138 us  every counterexample of the protocol
                                        models (section 3), grid events after two
                                        BIST runs, two core resets in a row
==============================  ======  ===========================================

The twelve runs take 30.5 s of simulation together in the last bench run
of 2026-12-21, against a limit of 40 s. The bench run before it, on the
same day, took 33.5 s for the same runs. The sign-off allows no more
than twelve runs, so new cases extend the existing runs.

2.1 Reads and writes together
-----------------------------

In ``test=axi_reset`` a writer and a reader present 60 writes and 60
reads of ``MARGIN`` with no gap between accesses. The specification
lets either go first. Each access must be accepted within 16
``axi_clk`` edges of its valid, and each read must return a value no
older than the last write completed before the read was presented. The
longest waits seen are 7 edges for both.

2.2 BIST against table accesses
-------------------------------

In ``test=tap`` eight attempts start BIST through the TAP while
back-to-back table accesses to one geometry entry run from 40 ns before
the update of the MBIST register to well after it. The attempts
alternate between reads and writes, and the start of the accesses moves
by 2.3 ns per attempt. An access completed with OKAY must return the
entry or take effect, and a refused access must return 0. Once an access
is refused, no later one in the attempt may pass. If BIST ran, it must
report every engine done and none failed, and some access must have been
refused. If BIST was refused, ``bist_rejected`` must be set and the
entry must hold the last write. These attempts do not know the edge on
which each access is taken, so they cannot require the refusal. The
bench run of 2026-12-21 shows 5 starts and 3 refusals.

Four more attempts place the start inside the wait of one access for its
macro, where the specification (section 9.2) requires the refusal. Each
attempt begins with a core reset, which clears ``bist_rejected``, and
loads a geometry entry of engine 6. The access, a read of the low half
or a write of the high half in turn, is presented 6.5 or 7 clk periods
before the tck edge that leaves Update-DR. The bench measures the
distance from the clk edge H of the address handshake to the first clk
edge S after that tck edge, and requires S from H+1 to H+3. The start
then arrives on an edge from H+3 to H+6 whether or not the synchronizer
misses its first edge. These edges lie within the wait, ahead of the two
edges at which the answer is ready. Each attempt must end with the
access completed with OKAY and the entry's data, BIST not running,
``bist_rejected`` set, ``BIST`` at 0 and the entry read back as loaded
or written.

The table below gives the attempts of the bench run of 2026-12-21, and
those of ``test=tap`` on a copy of the design with ``table_wait``
removed from ``table_busy``.

=======  ======  ========  =======  ===========  =============
Attempt  Access  S         Result   S on copy    Result on
                                                 copy
=======  ======  ========  =======  ===========  =============
0        read    H+3       refused  H+2          BIST started
1        write   H+2       refused  H+3          BIST started
2        read    H+2       refused  H+3          BIST started
3        write   H+3       refused  H+3          BIST started
=======  ======  ========  =======  ===========  =============

The copy's run fails on every attempt.

2.3 BIST start on every edge of an access
-----------------------------------------

Release 1.1 added an edge test to the bench, and release 1.2 extends it
to every kind of access that the register file takes. Both are patches
in ``eco/`` that make applies, 1.1's first, to a copy of the bench. The
test runs alone as ``test=bist_edges`` and at the end of ``test=tap``,
so the sign-off's twelve runs cover it on the RTL and on both netlists.
The release 1.0 bench itself is unchanged.

The test of release 1.2 places one TAP start against one access for
each case below, 80 in all. Engine 1 takes the geometry table and
engine 6 the scattering table. The sweep from H to H+10 is kept for the
two kinds that release 1.1 placed, and the new kinds take the edges
that decide them.

=================================================  ==========  =====
Access                                             Arrival     Cases
=================================================  ==========  =====
read of the low half, engines 1 and 6              H to H+10   22
write of the high half, engines 1 and 6            H to H+10   22
write of the low half, engines 1 and 6             H+1 to H+3  6
configuration entry above 8, read on engine 1,     H+1 to H+3  6
write on engine 6
table 3, write on engine 1, read on engine 6       H+1 to H+3  6
``STATUS`` read, ``CONTROL`` write of ``run`` 1    H+1 to H+3  18
and of ``run`` 0, ``MARGIN`` write, ``ID`` write,
read of the unmapped offset 0x0024
=================================================  ==========  =====

Each case begins with a core reset, which clears ``bist_rejected`` and
ends a BIST left running by the case before, and loads the entry with
both halves. The scan of the MBIST register starts on a tck edge whose
Update-DR edge falls between a quarter and three quarters of a clk
period after a clk edge, so the synchronizer cannot miss its first
edge, and whose first clk edge S has the parity that puts H on an
``axi_clk`` edge. The access is presented on the clk falling edge
before H-4. The bench then measures S-H from its own view of the
handshake and of the tck and clk edges, without probes into the design,
and fails the case unless the start arrives on the target edge S+2.

It checks the response, the read data, ``STATUS.bist_running`` and
``bist_rejected``, that BIST never runs with ``run`` set, and the entry
or register written, against the outcome that the model package gives
for the kind of access (specification, section 9.2). A write of the low
half is followed, after BIST, by a write of the high half, and the
whole entry is read, so that the staged half is seen. Where the access
reads or writes an entry, BIST runs to its end and the ``BIST`` register
is checked. After a run the tables hold 0, so a write on H+9 or H+10,
done before BIST, and the absence of a write refused on H or H+1 cannot
be seen. Where it does not, the next case's core reset ends BIST, and
the case checks that BIST started but not its result.

The table below gives the test of release 1.2 on the RTL of each
release (runs 025 and 027).

===========  =====  ======  ======  ======  ==================================
RTL          Cases  Placed  Differ  BIST    Failing cases
                                    runs
===========  =====  ======  ======  ======  ==================================
release 1.0  80     80      16      n/a     every start on H+2 (scratch run)
release 1.1  80     80      6       45      the six register accesses with a
                                            start on H+2, among them the write
                                            of ``CONTROL.run`` with 1 (BIST
                                            started with ``run`` set)
release 1.2  80     80      0       39      none
===========  =====  ======  ======  ======  ==================================

The test of release 1.1 (88 cases of reads and high-half writes on both
tables of both engines, H to H+10) failed on release 1.0 on the eight
starts on H+2 and passed on release 1.1 (run 025). The run on the 1.0
RTL above was made outside make, and so were two RTL mutants: with
``table_wait`` taken out of ``table_busy`` the test fails on 16 cases
from H+3 to H+6, and with ``run`` taken out of the sequencer's refusal
on the write of ``run`` 1 at H+3.

The test does not place a start that the synchronizer's first stage
misses (S+3), a write with WSTRB other than 4'hF, which never reaches
the register file, or a write of ``LATENCY``, and it places the new
kinds on H+1 to H+3 only and the H to H+10 sweep on one table of each
engine. The check that BIST never runs with ``run`` set is one read of
``STATUS`` after the access, not a monitor.

2.4 Range ends
--------------

``test=tables`` ends with events of one track each, aimed at the ends
of the range arithmetic (specification, section 3.5) on its seeded style
2 tables. With cot at 0 a track keeps z0 in every layer, and its phi
moves by an amount that depends on the curvature and d0 alone. For each
module, curvature (0, 5,000, -12,000 and 26,000) and d0 (0, 90 and 400)
the generator solves the offsets from the module's lower edge that put
an end of the strip or z range on 0, -1, 2047 or 2048 before clipping,
and adds the module's first, middle and last positions. The model judges
every candidate, and a track is kept when it reaches a case that no
earlier track has reached. The scoreboard then compares the requests as
for any other event.

A window counts for a case only while it is alone on its module in the
event, because a merge can hide one window's end behind another's. A
case that no window reaches fails the run. The table below gives the
windows counted in the bench run of 2026-12-21, where 13 tracks were
aimed, beside those of ``test=workload``.

===========================================  ===========  ============
Case (ends before clipping)                  ``tables``   ``workload``
===========================================  ===========  ============
narrow window, no end clipped and both       1            0
ranges 64 strips or less wide
``strip_lo`` 0                               1            0
``strip_lo`` -1                              1            0
``strip_lo`` below -1                        600          199
``strip_hi`` 2047                            1            0
``strip_hi`` 2048                            1            0
``strip_hi`` above 2048                      681          199
``z_lo`` 0                                   1            0
``z_lo`` -1                                  1            0
``z_lo`` below -1                            229          199
``z_hi`` 2047                                1            0
``z_hi`` 2048                                1            0
``z_hi`` above 2048                          223          199
module 0 with a low end clipped              6            0
module 127 with a high end clipped           2            0
===========================================  ===========  ============

Two copies of the bench show that the cases are needed and checked. On a
copy whose model clips only values above 2048, so that 2048 wraps to 0
in the request word, ``test=tables`` fails on the two aimed windows with
an end at 2048 (``strip_hi`` in module 0 and ``z_hi`` in module 32 of
engine 0), and on nothing else. On a copy that aims no tracks, the run
fails with 9 of the 15 cases not reached.

3 Model counterexamples
=======================

Every counterexample of the protocol models is a directed case of
``test=protocol`` (the models document, section 4). Each is checked by
the reference model like any other traffic, with the extra checks
given below.

=====  =========================================================  ==========
Case   Stimulus and extra check                                   Result
=====  =========================================================  ==========
M1     trk0 sends a one-track event and two empty events while    pass
       trk1 is held. trk0 must take exactly two words in 200
       cycles.
M2     trk0 ends the event with an empty word, trk1 sends a       pass
       track for engine 0 100 cycles later. No request may
       appear before that.
M3     a shared last track on trk0, then trk1's empty last word   pass
       on the next cycle, for the boundaries 4/5 and 7/0
M4     trk1 joins after trk0 ended, once with ``run`` at 1 and    pass
       once with ``run`` cleared after trk0's last word. The
       event must end, and no new event may open while ``run``
       is 0.
M5     trk0 ends an event with a track, a core reset follows      see 7
       before trk1 sends a word, after traffic and after a
       power-up reset. trk0's next event is counted if it is
       taken before trk1's drop.
M6     as M5. trk1 must drop the cut event and both resume at     pass
       the next.
M7     one request in engine 0, then in engine 3, and none        pass
       elsewhere on ``req0``
M8     a core reset after the first of 128 requests on ``req0``   pass
       while ``req1`` has closed its event. Exactly one closing
       word must follow.
M9     a shared track at every sector boundary in one event       pass
P1     two tracks on one module four cycles apart, the second     pass
       window inside the first, the first inside the second,
       and overlapping
P2     trk0 one event ahead, the last track of event n and the    pass
       first of n+1 on one module of engine 5
P3     the end strobe delayed by 0 to 15 cycles after the only    pass
       track of an event
P4     grid events with tags 255 and 0 after the first BIST and   pass
       with 0 and 255 after the second, so both tags meet both
       banks' BIST patterns
P5     two events ending 1 cycle apart while the first drains     pass
       32 requests, then a third event
=====  =========================================================  ==========

The same run ends with two core resets in a row. The first falls with
trk0 one event ahead of trk1, and the second while trk1 alone still
drops words of the cut events. Both inputs must drop up to the same
event and resume together.

4 Figures
=========

The workload run prints the figures below.

======================  =======  ============================================
Figure                  Value    Meaning
======================  =======  ============================================
``tracks_per_cycle``    2.000    tracks taken per cycle over the workload
``engines``             8        ``NUM_ENGINES``
``latency_cycles``      13       ``LATENCY.max`` after the workload
======================  =======  ============================================

The other runs print ``latency_cycles`` as well. The largest value over
all runs is 20, from the saturated engine of ``test=pipeline`` and the
random runs, and ``LATENCY.over`` is never set.

5 Mutants
=========

The sign-off draws 30 mutants over all modules and 20 more in control
logic, and a mutant is caught when some run fails or hangs. The mutants
run of 2026-12-21 gives the results below.

=============  ======  ==========  =========  ========  =========
Draw           Drawn   Caught      Proved     Survived  Required
                                   equal
=============  ======  ==========  =========  ========  =========
all modules    30      28 (93%)    2          2         85%
control        20      19 (95%)    3          1         70%
=============  ======  ==========  =========  ========  =========

Four survivors of earlier benches are now caught. The touched bit of
one module of engine 4 is caught by the grid events of
``test=protocol``, which request all 128 modules of every engine in both
banks. The BIST address restart of engine 7 is caught by the second
BIST of ``test=bist``, which runs over the loaded tables. The AXI read
turn is caught by the reads and writes presented together in
``test=axi_reset``. The loss of ``table_wait`` from ``table_busy``
(``svx_register_file.sv:79``) lets BIST start while a table access
waits for its macro, and it is caught by ``test=tap``, whose four starts
placed in that wait must be refused (section 2.2).

The engine is also mutated on its own in the sign-off of run 019, the
release run, and checked through the same runs of the top. All 30
mutants over all modules are caught (one more was proved equal), and 18
of the 20 in control logic are caught, against the same requirements
of 85% and 70%. Since the drain sends the strobe's tag (run 032), 17 of
the 20 are caught, as section 9.2 gives.

=============  ======  ==========  =========  ========  =========
Engine draw    Drawn   Caught      Proved     Survived  Required
                                   equal
=============  ======  ==========  =========  ========  =========
all modules    30      30 (100%)   1          0         85%
control        20      18 (90%)    0          2         70%
=============  ======  ==========  =========  ========  =========

The patched top of release 1.1 draws the same mutants from the patched
copy and gives the same results, 28 of 30 and 19 of 20 with the same
three survivors (runs 025 and 026), and so does the top of release 1.2
from its own copy (run 027). The remaining survivors of both
draws are listed below with the reason
that no test of the ports catches them. The last two come from the
engine's draw.

===============================  ============================================
Mutant                           Reason
===============================  ============================================
``svx_merge.sv:142``, reset      The register's contents are used only while
value of bit 6 of                its own valid bit is set, and that bit is
``range_module`` in engine 7     reset. In ``test=protocol`` the first track
                                 of engine 7 after power-up reaches module
                                 64, the mutated reset value, and shows no
                                 difference.
``svx_latency_monitor.sv:45``,   The age of a track reaches 255 only if the
saturation of ``age_q`` at 255   track stays 255 cycles in the pipeline. The
                                 issue stage never stalls and the worst case
                                 is 20 cycles, so no input reaches it.
``svx_engine.sv:449``, ``ce``    The geometry macro then reads on every idle
of engine 5's geometry macro     cycle. Its read data is registered where it
stuck at 1                       is used, so only the macro's pins and power
                                 change.
``svx_engine_issue.sv:133``,     ``issue_phi0`` then loads the phi0 of the
load enable (``move``) of        holding register on every edge. A track is
``issue_phi0`` stuck at 1        taken only on an edge after which it moves
                                 on at the next (specification, section
                                 5.1), so on every edge without a move the
                                 holding register still holds the track last
                                 moved and the load gives the same value.
                                 The register never differs, in any stage
                                 or cycle.
``svx_helix.sv:110``, reset of   ``product_valid`` then takes ``issue_valid``
``product_valid`` removed        on the first edge of a core reset and holds
                                 a 1 when a track was being issued
                                 (``test=core_reset`` and ``test=protocol``
                                 reach this). The second edge loads the
                                 cleared ``issue_valid``, and in between
                                 ``helix_valid`` is held cleared and the
                                 drain has no strobe, so nothing takes the
                                 stale bit. The core reset asserts and
                                 releases only on edges shared with
                                 ``axi_clk`` (specification, section 8.2),
                                 so it lasts at least two clk edges for any
                                 pulse on ``rst_n``.
===============================  ============================================

6 Coverage
==========

The coverage check counts the lines and branches of the RTL that all
runs together reach. The last run of the bench gives the figures below.

==========  =================  ==========  ========
Measure     Covered            Percent     Required
==========  =================  ==========  ========
lines       1,184 of 1,192     99.3%       90%
branches    455 of 463         98.3%       90%
==========  =================  ==========  ========

Three kinds of points stay uncovered. The ``test_mode`` arms of the
reset control are used only in shift mode, which the bench does not
run. The latency monitor's over-limit branches need a track later than
20 cycles, which a correct design never gives. The remaining points are
a default arm of the configuration read and a branch each in the
register file and the request merger that no input of the
specification reaches in the present runs.

7 Known weaknesses
==================

The bench has the following known weaknesses:

* The latency of a track is seen only through ``LATENCY``, as the
  largest value since the last clear. A single late track below the
  largest value, or a wrong value below 20, goes unseen. A maximum of 0
  passes too, so a register that other accesses clear passes this
  bench; the bench of section 10 fails on that clear.
* The workload and the style 0 tables use full-width windows, so their
  strips and z strips clip to 0 and 2047 and do not test the range
  arithmetic (section 2.4). The aimed tracks of ``test=tables`` reach
  both ends of both ranges, but each exact end and the narrow window
  rest on one window, of one table set and one seed. Those tracks have
  cot 0 and a d0 of 400 at most, so the helix's z terms and large
  ``dterm`` values reach the range only through random tracks.
* The directed cases rely on the style 1 constants to aim tracks at
  modules and boundaries. A change of those constants silently moves
  the tracks, and only the request counts in the log show it. The
  range tracks of section 2.4 are aimed through the model instead, and
  a case they miss fails the run.
* The bench checks the ordering of reads and writes through ``MARGIN``
  only. The age of a track and the merge pipeline registers are
  internal and are judged only through the requests.
* BIST is checked through ``STATUS``, ``BIST`` and ``MBIST_STATUS``.
  Its duration, and whether it visits every address in order, are not
  checked, because the specification gives neither.
* The stuck bit of the macro model is set from time 0, so a passing
  BIST followed by a failing one cannot be arranged in one run.
* The message model requires that no input opens an event after a core
  reset until both inputs have finished their drop (the models
  document, section 2.5). The specification does not state this rule,
  and the design lets trk0 open the next event while trk1 has still to
  drop the cut one. Case M5 therefore counts such words and reports
  them instead of failing. Both inputs still resume at the same event
  in every case run.

8 Six-engine derivative
=======================

8.1 Runs
--------

The same testbench runs the derivative (specification, section 13) with
the macro ``SVX_SIX_ENGINES`` defined, and every number that depends on
the engine count comes from ``NUM_ENGINES``: sector bounds and sizes,
the merger split, the engines that the directed cases aim at, the
configuration loads (``bin_shift`` 11 at six engines, 10 at eight) and
the present-engine bits of the status words. The derivative's run list
is that of section 2, except that its stuck-bit run names engines 0 and
5 (``+stuck_mem=g_engine[0].,g_engine[5].``, which the macro models
take as a list). The cases below were added. They run at both engine
counts unless the table says otherwise, so the eight-engine bench
checks everything that it did before and these cases besides.

=================================  ==============================================
Case (run)                         Contents
=================================  ==============================================
both streams on one engine         36 events of 144 words a stream, both aimed
(``test=pipeline``)                at engine 2 on every edge with the engine
                                   free; each word must be taken once and the
                                   requests must equal the model's (design
                                   review finding D1)
sector ends (``test=pipeline``)    tracks on the last two units of every sector
                                   and the first two past its end, at margins 0
                                   and 16; each lands in the last bin of its
                                   engine or is dropped by the engine it lies
                                   outside (D3)
largest margin                     six engines only: margin 65,535 with every
(``test=pipeline``)                engine mapping the whole circle, so the
                                   requests show every engine that a track
                                   reached (D6)
stuck bits (``test=bist``)         fail mask in the ``BIST`` register and in the
                                   18-bit ``MBIST_STATUS``, absent engines 0, and
                                   the IDCODE read at the end (D2)
edge test (``test=tap``)           six engines only: release 1.2's edge test of
                                   section 2.3 on engines 1 and 4, with a
                                   high-half write to absent engine 6 on H+1 to H+3 (SLVERR, read
                                   back 0, no entry changed, start refused on
                                   H+2); 83 cases
absent engines (``test=tables``)   six engines only: engines 6 and 7 unmapped,
                                   with SLVERR, read data 0, no effect and no
                                   staging
=================================  ==============================================

The edge test runs only where the RTL holds release 1.2's refusal
(``ACCESS_HOLDS_BIST``). In release 2.0's tree that was at six engines
only, because its eight-engine RTL was release 1.0's; run by hand at
eight engines on that RTL, the test failed on exactly its 16 starts on
H+2, as release 1.0 should. The 1.125 GHz grade sets
``ACCESS_HOLDS_BIST`` at eight engines as well, so in the present tree
the edge test runs at both engine counts (section 9.1).

8.2 Figures and time
--------------------

At six engines the workload run takes 6,144 tracks in 4,095 cycles and
prints ``FIGURE tracks_per_cycle 1.500``, ``FIGURE engines 6`` and
``FIGURE latency_cycles 14``. Its sector rotation is carried across
events (design review finding D7), and the run fails below one track
per engine every four cycles. The twelve runs took 16.9 s together in
the simulator of the sign-off, one after another on a quiet machine,
and the eight-engine runs 25.5 s. In the derivative's first whole
sign-off run (run 028) its twelve runs took 21.1 s, against the limit
of 40 s. In release 2.1's whole sign-off run (run 033) the simulator
reported 12.4 s for the twelve runs. The largest ``LATENCY`` over all
runs is 20 cycles.

8.3 Bad inputs
--------------

Each new case was run once against a copy of the RTL with a fault put
in, and failed:

=================================  ==============================================
Fault                              Failure seen
=================================  ==============================================
stream 1's ready ignores stream    the first stream-1 word of an event is lost
0's take                           and ``req0`` misses a module, at both counts
14-bit ``MBIST_STATUS``            ``bist_rejected`` read at bit 13, the status
                                   after BIST 0x000030FE against 0x0002427E
packed ``BIST`` fail bits          0x0000087F against 0x0000213F
engine keeps ``dphi <= width``     engine 3 keeps a module for the track just
                                   past its sector end
window clamp removed               engines far from home answer for tracks
rotation restarted each event      4,100 cycles, 1.499 tracks per cycle, and the
                                   run fails
H+2 refusal removed                the edge test fails on exactly its 17 H+2
                                   starts, the engine-6 access among them
=================================  ==============================================

8.4 Weaknesses
--------------

The sustained rate has no margin: one engine slot lost more than the
run shows would put the figure under 1.5. The largest-margin case makes
every engine map the whole circle, so it judges the distributor's
sharing and not the engines' keep rule at that margin.

8.5 Release 2.1
---------------

The testbench in ``tb/`` is the locked testbench, whose model gives
every request the event's tag. Run at six engines on release 2.0's RTL
(the tree with ``rtl/`` taken from commit 78bbbd4, in a scratch
worktree), it failed two of its twelve runs, as release 1.0's engine
must::

    fail run/test=core_reset: BENCH FAIL, after: [45090000] ERROR req0:
      got last 0 empty 0 tag 133 sector 0 module 13 strip 836..1008
      z 1380..1428, expected last 0 empty 0 tag 5 ...
    fail run/test=tables: BENCH FAIL, after: [149772000] ERROR req0:
      got last 0 empty 0 tag 144 sector 2 module 9 strip 1270..2047
      z 1146..1256, expected last 0 empty 0 tag 16 ...

On the tree's RTL at six engines, whose drain sends the end strobe's
tag, the same bench passed 17 of 17 items, and again in the whole
sign-off run of release 2.1 (run 033). No pending row is kept for it.

The mutants of that run were 29 of 30 caught and 19 of 20 of the
control mutants. The control survivor is the one of section 9.2 (ce of
engine 5's geometry macro stuck at 1). The other survivor inverts bit 5
of stream 1's word on its way into engine 2's holding register. That
bit belongs to the track's tag, which reaches only the merge entries'
tag bits now that requests carry the event's tag, so no port shows it.
It is of the same kind as the engine's survivor 103 of section 9.2.

9 1.125 GHz grade
=================

9.1 Runs
--------

The 1.125 GHz grade (specification, section 14) is verified with the
locked testbench of section 1 as it now stands, whose model gives every
request word the event's tag. Its runs are the twelve runs of section
2, each with ``+period_ns=0.888888`` added, and none is dropped or
pending. The edge test of section 2.3 runs at the end of ``test=tap``.

The grade's RTL differs from the eight-engine elaboration of release
1.0 in two points. ``ACCESS_HOLDS_BIST`` of ``svx_pkg`` is set at eight
engines as well as at six, which carries release 1.2's refusal of a
BIST start on the edge that takes any register access (specification,
section 9.2) in the RTL, so the edge test runs at eight engines too.
The drain sends every request word with the end strobe's tag
(specification, section 3.7). On the RTL without that change the bench
fails ``test=core_reset`` and ``test=tables`` on a request's tag (run
032).

Run 030 is the grade's first build and sign-off. The top was taken
through the lock, design, bench, mutants and coverage checks of its
sign-off only. That run is partial and ends with SIGNOFF PARTIAL, so
it is not a sign-off of the top. The engine had its whole sign-off,
which passed all 29 of its checks. The engine's bench places it in the
top as all eight engines and uses the first eleven runs of section 2,
without ``test=protocol``.

Run 032 ran the whole sign-off of both levels on the final layouts of
release 3.1. The top passed all 31 checks of its recording run, among
them the twelve runs on the routed netlist (``gatesim``, 24 of 24
items), equivalence of the RTL with the synthesized and the routed
netlists, and mutants and coverage with the figures below; the engine
passed all 30. The twelve runs took 17.5 s of simulation together when
timed alone at the start of ``make signoff``, against the limit of
40 s. Run 031 took 36.0 s for the same runs; the machine's speed varies
between sessions.

9.2 Results
-----------

Every run of the top ended with ``BENCH PASS``. The table below gives
the simulated time of each run at the grade's period. ``test=tap`` is
longer than in section 2 because it now ends with the edge test.

==============================  ======  ==========
Run                             Time    Result
==============================  ======  ==========
``test=workload``               60 us   pass
``test=random,seed=1``          59 us   pass
``test=random,seed=2``          59 us   pass
``test=pipeline``               60 us   pass
``test=backpressure``           60 us   pass
``test=core_reset``             76 us   pass
``test=axi_reset``              68 us   pass
``test=tap``                    117 us  pass
``test=tables``                 186 us  pass
``test=bist``                   79 us   pass
``test=bist`` with stuck bit    7 us    pass
``test=protocol``               131 us  pass
==============================  ======  ==========

The twelve runs took 28.771 s of simulation together, against the
limit of 40 s. The figures of section 4 are given below for both
levels.

=========================================  ==========  ==========
Figure                                     Top         Engine
=========================================  ==========  ==========
``tracks_per_cycle``                       2.000       2.000
``engines``                                8           8
``latency_cycles``, workload               13          13
``latency_cycles``, largest over all runs  20          20
=========================================  ==========  ==========

The directed checks of section 2 give the same results at the grade's
period as in the runs of release 1.2 listed there.

===============================  =======  =====================================
Check                            Section  Run 030
===============================  =======  =====================================
reads and writes together        2.1      longest waits 7 and 7 ``axi_clk``
                                          edges
BIST against table accesses      2.2      5 starts, 3 refusals
BIST in the wait for a macro     2.2      S at H+2, H+2, H+2 and H+3, every
                                          start refused
edge test                        2.3      80 cases, 80 placed, 0 differ, 39
                                          BIST runs
range ends                       2.4      13 tracks aimed, every case
                                          reached, counts as in section 2.4
===============================  =======  =====================================

The coverage of both levels is given below. The four branches of the
top that no run reaches are the default arm of the configuration read
(``svx_engine_config.sv:158``), the latency monitor's two over-limit
branches and one branch of the register file
(``svx_register_file.sv:272``), all of kinds that section 6 gives. The
engine misses only the first of these.

==========  =====================  ======================  ========
Level       Lines                  Branches                Required
==========  =====================  ======================  ========
top         1,154 of 1,161         439 of 443 (99.097%)    90%
            (99.397%)
engine      570 of 571 (99.825%)   164 of 165 (99.394%)    90%
==========  =====================  ======================  ========

The mutants of the top's draw give the results below.

=============  ======  ============  =========  ========  =========
Draw           Drawn   Caught        Proved     Survived  Required
                                     equal
=============  ======  ============  =========  ========  =========
all modules    30      28 (93.333%)  2          2         85%
control        20      19 (95%)      3          1         70%
=============  ======  ============  =========  ========  =========

The engine's own draw, checked through its eleven runs, gives the
results below.

=============  ======  ==========  =========  ========  =========
Engine draw    Drawn   Caught      Proved     Survived  Required
                                   equal
=============  ======  ==========  =========  ========  =========
all modules    30      30 (100%)   1          0         85%
control        20      17 (85%)    0          3         70%
=============  ======  ==========  =========  ========  =========

Five survivors are those listed in section 5, and the reasons given
there hold for the grade. The sixth, number 103 of the engine's control
draw, holds the load enable of ``issue_tag`` at 0, so a track keeps the
tag of an earlier one through the engine's pipeline. That tag reaches
only the tag bits of the merge entry, which no request reads since the
drain sends the strobe's tag, so no test at the ports can see it.

===============  ======  =================================================
Draw             Number  Mutant
===============  ======  =================================================
top, all         4       ``svx_merge.sv:142``, reset value of bit 6 of
                         ``range_module`` in engine 7
top, all         9       ``svx_latency_monitor.sv:45``, saturation of
                         ``age_q`` at 255
top, control     106     ``svx_engine.sv:449``, ``ce`` of engine 5's
                         geometry macro stuck at 1
engine, control  92      ``svx_engine_issue.sv:133``, load enable of
                         ``issue_phi0`` stuck at 1
engine, control  103     ``svx_engine_issue.sv:133``, load enable of
                         ``issue_tag`` stuck at 0
engine, control  106     ``svx_helix.sv:110``, reset of ``product_valid``
                         removed
===============  ======  =================================================

9.3 Not covered
---------------

The following are not covered for the grade:

* The tables of section 9.2 are those of run 030, on the RTL, but for
  the mutants of the engine's draw, which are run 032's. Runs 031 and
  032 repeated the bench, mutants and coverage with the same verdicts
  and latency figures; their per-run times, coverage counts and the
  directed checks' counts were not read again.
* The bench's margin to its 40 s limit was about 3 s on the machine of
  run 031 and 22 s in run 032 (section 9.1).
* No run uses a margin above half a sector at eight engines. The random
  runs draw margins of 100 to 4,000 units against a half sector of
  4,096, and the largest-margin case of section 8.1 runs at six engines
  only.
* The six mutants above still survive.
* The simulator resolves 1 ps, so the runs apply periods of 0.888 ns to
  ``clk`` and 1.776 ns to ``axi_clk``, which the sign-off accepts. The
  figures are counted in cycles.
* The engine's own draw is judged without ``test=protocol``.
* The bench changed only in the tags it expects and drives, so the
  weaknesses of section 7, the gaps of the edge test in section 2.3 and
  the shift mode left out of section 6 apply to the grade as they
  stand.

10 LATENCY register bench
=========================

10.1 Cases
----------

``svx_latency_register_tb`` (``tests/bench/``) is a second bench of
``svx_top`` that drives its ports only. The testbench of section 1
reads ``LATENCY`` once per test and checks it against the limit of 20
cycles (section 7), so a register that cleared on other accesses would
still read within the limit there. This bench holds the register to the
specification, section 7.2: a write of ``LATENCY`` clears both fields,
and no other access changes them. It runs one plusargs entry,
``+test=latency_register``, in about 500 ns of simulated time:

* after the resets, ``LATENCY`` reads 0;
* with ``run`` set, one event of one track on ``trk0`` and an empty
  last word on ``trk1`` records a latency, which must read with ``max``
  from 1 to 20 and ``over`` 0 (13 cycles at both engine counts);
* ``LATENCY`` is then read after each of: a read of ``LATENCY``, a
  second read of it, a read of every other register, a read of an
  unmapped offset (SLVERR), writes of ``MARGIN`` and ``CONTROL``, a
  refused write of ``ID``, and a table-window write at 0x800C (offset
  bits 14:2 equal to ``LATENCY``'s) refused with ``run`` 1, allowed
  with ``run`` 0, and a table-window read there. Each read must give
  the value of the read before it;
* a write of ``LATENCY`` must then read 0, and a second event must
  record the first event's value again.

10.2 Where it runs
------------------

Both tops' sign-off configurations name it as an extra bench, so the
sign-off's coverage and mutants checks run it beside the design's bench,
and either check fails when it fails. Those checks run in ``make
function`` and ``make function-top6``, which CI runs. The sign-off's
``bench`` and ``gatesim`` checks run the design's bench alone, and at a
release the coverage and mutants bars bind on the design's bench alone.
The targets ``check-latency-register`` and
``check-latency-register-top6`` run the same bench on the RTL in the
simulator (checks document, section 16), and ``make project-checks``
and ``make project-checks-top6`` include them.

10.3 Bad inputs
---------------

``tests/faults/latency_clear_on_access.patch`` changes one line of the
register file, so that the clear follows every register access start
and every write at offset bits 0x00C::

    latency_clear <= start & ~table_space | reg_write & (offset == OFFSET_LATENCY);

On a patched copy the design's bench passed all 17 items of its
sign-off check at the grade (run 034); its latency figure read 0, where
it reads 13 on the RTL, because every access before the final read had
cleared the register, and the bench's limit check accepts 0. A coverage
check on a patched copy failed on the new bench (run 034)::

    ERROR coverage     1 of 2 items passed, 40 s
      error run: run test=latency_register of svx_latency_register_tb
        does not pass: BENCH FAIL LATENCY reads 0x00000000 after a read
        of LATENCY; 0x0000000d was recorded ...

(the message of that first version of the bench; the bench now reports
each change against the read before it, so the fault gives one line).
The sign-off's faults check of both tops plants the patch and runs the
project check on it, which must pass on a clean copy and fail with
``LATENCY reads 0x00000000 after a read of LATENCY``. Four narrower
clears were run once on the RTL in the simulator, each with the
simulator's file in place of the register file (run 034), and each
failed at the access named:

=====================================================  =======================
Clear                                                  First failing access
=====================================================  =======================
``reg_write & (offset == OFFSET_LATENCY)``             refused table write at
                                                       0x800C
``start & ~table_space & (offset == OFFSET_LATENCY)``  read of ``LATENCY``
``start & reg_write & (offset == OFFSET_LATENCY)``     refused table write at
                                                       0x800C
``start & ~table_space & reg_write``                   write of ``MARGIN``
=====================================================  =======================

10.4 Not covered
----------------

* The bench runs on the RTL only: neither the sign-off's gate-level
  runs nor a project check run it on a netlist. Equivalence of the RTL
  with the synthesized and routed netlists stands for the netlists.
* It records a single latency of 13 cycles. Its checks see a clear, not
  a wrong maximum or a wrong ``over`` flag, which section 7 leaves to
  the design's bench.
* The write of ``LATENCY`` at the edge of a layer-3 commit (H+4 in the
  specification, section 7.2) is not placed.
