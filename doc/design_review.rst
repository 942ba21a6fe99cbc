.. ====================================================================
.. design_review.rst: faults found in the architecture and their cover
.. ====================================================================

######################################
dorchester-svx design review results
######################################

1 Method
========

The architecture was reviewed by readers who had no part in it and were given
only the requirements and the architecture. Each worked concrete cases through
it and reported only faults that a case could show. The architecture was then
changed as stated below. A second set of cases was later worked against
the architecture and the requirements, and is listed in section 3. No
requirement was eased.

Severity is serious where the fault loses or corrupts data, breaks a
protocol or misses a requirement, and lesser where it only wastes a
resource or leaves a rule unstated.

2 First review
==============

The serious findings are listed below with the run or test that covers
each. Bench runs are named by their plusargs.

====  ===================================  ===================================  =========================
No.   Failing case                         Fix                                  Covered by
====  ===================================  ===================================  =========================
R1    A track taken at an event boundary   Admission before a word is taken:    bench ``test=random``,
      waits for the other stream's event   after a ``last`` word, ready stays   ``test=backpressure``;
      (3 tracks against 300) and commits   low until every engine has released  message model
      about 310 cycles after entry.        the next event's bank. Oldest word
                                           first. The monitor saturates.
R2    An end-of-event marker cannot tell   A bank bit with every track from     bench ``test=random``;
      an engine which bank a track         per-stream event counts; the strobe  message model
      belongs to (events of 1 and 40       only after both streams' last words
      tracks, or two last words on one     are dispatched; the drain waits for
      edge).                               no work of its bank.
R3    The latency table had no cycle for   Holding register loaded while the    bench ``test=pipeline``
      the per-track products, giving       current track issues; products from  (saturated engine)
      20 + P cycles.                       the operands' top bits in one
                                           cycle; 1 + 7 + 1 + 3 + 8 = 20.
R4    The merge forward compared against   Read sampled exactly four edges      bench ``test=pipeline``;
      the wrong write, so a same-module    before commit; the write committing  1R1W model gives X;
      update on the read edge was lost or  on the read edge is captured and     merge pipeline model
      read as X.                           forwarded.
R5    Merge entries survive a core reset   Touched vectors in flip-flops,       bench ``test=core_reset``;
      and power-up and merge into later    cleared by reset and drain, are the  gate simulation from a
      events with reused tags.             only record of live entries.         random start; merge model
R6    The IR split of 1.6% and 0.8% could  1.9% top and 0.5% engine, fed over   signoff ir at both levels
      not be met at 2.2 W/mm2.             each bump's pad footprint; M8 and
                                           M9 straps below the bump pitch; a
                                           column over each pair of banks.
R7    A core reset could not hold the AXI  The core reset asserts and releases  bench ``test=core_reset``;
      ready signals low in time (1 ps      on edges shared with axi_clk, the    sign-off slack on AXI
      budget from a clk register).         AXI side sees it one edge early,     outputs
                                           and every AXI output starts at an
                                           axi_clk register.
R8    Handshake outputs stayed active up   Each handshake output is gated by    bench ``test=core_reset``,
      to three edges after a reset pin     its domain's synchronized reset;     ``test=axi_reset``
      fell.                                the specification gives the edge
                                           each port stops and starts.
R9    A synchronized TAP reset ignored     The TAP's own flip-flops clear       bench ``test=tap``;
      the first TMS bits after trst_n and  asynchronously from trst_n.          four-state reset check
      lost a pulse with TCK stopped.
R10   A core reset left an event open on   Framing state survives a core reset  bench ``test=core_reset``
      a request port.                      alone; an open port sends one
                                           ``last`` and ``empty`` word.
====  ===================================  ===================================  =========================

The lesser findings were corrected in the architecture and need no test of
their own.

==============================================  ==============================================
Finding                                         Change
==============================================  ==============================================
port registers from the north to the south      the tree balances the hit bus's first and last
end must lie within 5% of the period of the     stages, the input stage and the request
mean arrival                                    registers (sign-off clocks check)
the ready path from the track pins has about    input stage at the spine's west side by the
440 ps after the input delay                    middle channel
the rate rule ignored the drain's start of      restated: events of 1,100 tracks or more keep
about 15 cycles                                 the rate
the spine's middle cut carries four engines'    about 1,250 wires, still within 48 um
requests
column height with 12 um channels               about 344 um, die about 256 x 360 um
36 chains of 1,300 flip-flops did not match     four chains per engine
4,500 flip-flops per engine
counters on axi_clk would miss core-rate        counters and configuration registers on clk
events
an AXI read in progress at a core reset had     it completes with SLVERR
no response
260 track wires need more than M4 at the        M4 and M6 both
channel's mouth
clipping a window to its centre module drops    kept, because a second module per layer
the part in the neighbouring module             halves the rate; stated in the specification
==============================================  ==============================================

3 Second review
===============

Each case below held for the architecture. The fix is in the specification and
the RTL from their first version.

====  ===================================  ===================================  =========================
No.   Failing case                         Fix                                  Covered by
====  ===================================  ===================================  =========================
S1    A core reset alone while the         Framing state, with each stream's    bench ``test=core_reset``
      streams are one event apart leaves   latest tag, survives a core reset;
      them one event apart for good, and   both inputs then drop words up to
      two events are merged as one.        the end of the newest event either
                                           had opened.
S2    A disabled engine's behaviour is     One run enable, cleared by the core  bench ``test=tables``
      undefined; one reading hangs both    reset and acting between events;
      streams, and nothing holds traffic   table access gets SLVERR until the
      off after a core reset until the     block is idle with ``run`` at 0.
      constants are restored.
S3    An AXI reset alone erases the        Framing state is cleared only while  bench ``test=axi_reset``
      framing state, so a later core       both synchronized resets are
      reset sends no closing word.         asserted together.
S4    ``axi_rst_n`` may assert             A two-stage synchronizer with        bench ``test=axi_reset``
      asynchronously, so some flip-flops   asynchronous assertion; only its     (reset between edges);
      see it an edge late and a write      output resets the slave and gates    crossing check
      can reach the wrong register.        the handshake outputs.
S5    Ready decided from the sector bits   Ready decided from all of phi0,      bench ``test=random``;
      alone cannot see that a shared       compared with registered margin      slack of the ready path
      track must wait, so a word is lost.  thresholds in parallel with the
                                           engine lookup.
====  ===================================  ===================================  =========================

4 Reading of the implementation
===============================

A reading of the routed design and its records against the requirements
raised the points below. Each was settled by a test, a run or a record,
and none needed a change of the RTL before release 1.1. L5 was found by
a probe of the testbench work on L2 and is closed by the ECO of release
1.1.

====  ===================================  ===================================  =========================
No.   Point                                Outcome                              Test or run
====  ===================================  ===================================  =========================
L1    The top's setup repair was said to   The buffers come at placement        run 020
      add about 7,500 buffers at the       (9,046 of 12,484) and follow net
      global route, almost as many as the  length: the hit bus across the die,
      top's 9,497 synthesized cells.       the track words and table write bus
                                           to all eight engines, the test
                                           ports. Two placement trials moved
                                           the count by under 0.2%.
L2    The specification did not say        Section 9.2 of the specification     bench ``test=tap``;
      whether a BIST start is refused      refuses it and gives the start's     reference model tests;
      while a table access waits for its   arrival edge. The bench starts BIST  mutant of ``table_wait``
      macro, and a mutant that drops the   four times inside that wait and      caught
      wait survived.                       requires the refusal.
L3    The workload's full-width windows    Tracks solved from the reference     bench ``test=tables``
      barely exercised the range           model put strip and z ranges on
      arithmetic.                          their ends, narrow windows and
                                           windows clipped at modules 0 and
                                           127; 15 cases must each be hit.
L4    The top pads hold to 10 ps because   The checks' extraction had lost the  run 021
      two extractions differed by about 6  via resistance: its session read no
      ps on a clk to axi_clk path.         Liberty, so the platform's via
                                           values landed in ohms. The script
                                           now keeps the database's values.
L5    A BIST start that arrives on the     Closed in release 1.1 by an ECO on   bench ``test=bist_edges``
      second clk edge after a table        release 1.0's routed top. The        and ``test=tap`` of the
      access is taken (H+2) lets the       access strobe with address bit 15    patched bench; run 025
      access complete with OKAY but read   joins the table-busy term, so the
      data 0 or lose a write.              start is refused (specification,
                                           section 9.2). Every access to the
                                           table window refuses a start on its
                                           H+2, because the full decode comes
                                           too late for the sequencer.
====  ===================================  ===================================  =========================

5 Review of the release 1.1 change
==================================

The change of release 1.1 (specification, section 9.2, and the RTL
patch in ``eco/``) was worked through by a reader who had no part in it
and was given the requirements, the specification, the interface
specification and the RTL with the patch. Each case was simulated on
the patched RTL with a testbench of the reader's own that forces the
start after a chosen clk edge, or reasoned through where stated. The
patch held for reads and high-half writes on every edge from H-2 to
H+11, for back-to-back accesses and against AXI and core resets at
H, H+2 and H+4. The points below were raised.

====  ===================================  ===================================  =========================
No.   Failing case                         Outcome                              Covered by
====  ===================================  ===================================  =========================
L6    A write of ``CONTROL.run`` with 1    Serious. Open in releases 1.0 and    bench ``test=bist_edges``
      taken on H+2 beside a start that     1.1, closed in release 1.2 by a      and ``test=tap`` of release
      arrives on H+2: the write gets OKAY  metal-only change of 1.1's routed    1.2; ``make eco-bench-1.1``
      and BIST runs with ``run`` set       top. Every access taken on H+2 now   fails on this case and
      (simulated).                         refuses the start (specification,    ``make eco-bench-1.2``
                                           section 9.2), so the write           passes; run 027
                                           completes with OKAY and BIST does
                                           not run.
L7    The interface row promised the       The row now covers a read or a       interface specification,
      H+2 to H+8 refusal for every window  high-half write that the window      section 3
      access, but a low-half write, an     allows, and says that other window
      absent configuration entry or a      accesses refuse a start on H+2
      refused access refuses a start on    only.
      H+2 only (simulated).
L8    A write with WSTRB other than 4'hF   Stated as an exception in section    specification, section
      never reaches the register file and  9.2. No data is at risk.             9.2
      refuses no start (simulated).
L9    A high-half write followed by a      The row after H+8 now says that      specification, section
      start on H+9 to H+11 completes with  BIST overwrites the geometry and     9.2
      OKAY, and BIST then clears the       scattering entries, as section 7.3
      entry (simulated).                   states, and keeps the
                                           configuration entries.
L10   The row before H+2 holds only while  The row now says so. BIST lasts      specification, section
      BIST still runs on H+2 (reasoned     about 1,285 edges (measured).        9.2
      from the measured length).
L11   A table write taken before an AXI    Stated in the reset table of         specification, section
      reset is still written, with no      section 8.2. The bench does not      8.2
      response, and one taken before a     test it.
      core reset is written while the
      response is SLVERR (simulated).
====  ===================================  ===================================  =========================

6 Review of the release 1.2 change
==================================

The change of release 1.2 (specification, section 9.2, and the RTL
patch ``eco/rtl-1.2.patch``) was worked through by a reader who had no
part in it and was given the requirements, the specification, the
interface specification and the RTL with both patches, but not the
testbench. The reader simulated 23 kinds of access against starts
arriving on every edge from H-2 to H+11 (322 cases) with a testbench of
the reader's own, back-to-back accesses, AXI and core resets around the
access, and a start through the TAP on H+1 to H+3 of a ``STATUS`` read.
Every case matched section 9.2 and the interface rows, and BIST never
ran with ``run`` set. The points below were raised. None is serious.

====  ===================================  ===================================  =========================
No.   Failing case                         Outcome                              Covered by
====  ===================================  ===================================  =========================
L12   A ``STATUS`` poll at full rate now   Stated in section 9.2 and the        bench ``test=bist_edges``
      refuses about one start in ten       interface rows: the tester keeps     (``STATUS`` read, start on
      (simulated). Releases 1.0 and 1.1    the register port quiet or confirms  H+2 refused)
      refused none there.                  the start in ``MBIST_STATUS``.
L13   A start refused on H+2 of a          Stated in section 9.2. The bench     bench ``test=bist_edges``
      ``STATUS`` read does not show in     checks the read's data on H+2 and    (``STATUS`` read, data and
      that read, and the sticky flag       ``bist_rejected`` after it. A        flag); the second read is
      cannot show a second refusal         second read on H+2 of a refusal is   not placed
      (simulated).                         not placed.
L14   Wording: the interface row of        Both documents now say that the      specification, section
      ``run`` 1 gave SLVERR before H+2     SLVERR before H+2 holds while BIST   9.2; interface
      without the condition that BIST      still runs, that the register file   specification, section 3
      still runs; "the access has          has answered by H+3, and why no
      already completed" on H+3; the       address is decoded.
      reason for decoding no address
      (reasoned and simulated).
L15   A core reset near H can keep the     The reset table of section 8.2 now   specification, section
      register file from taking an         says that a core reset stops BIST,   8.2; the bench's cases rely
      access, and a start that arrives     clears ``done``, ``fail`` and        on the core reset ending
      during a core reset is dropped       ``bist_rejected`` and drops a start  BIST; the dropped start is
      with no trace. Release 1.0 behaves   that arrives during it.              not tested
      the same (simulated).
L16   A core reset clears configuration    Section 8.2 now says that only the   specification, section
      entries and the staged low half,     geometry and scattering tables are   8.2; not tested
      while section 8.2 said that table    kept and a taken write of them is
      contents are kept (simulated,        still made.
      release 1.0 too).
L17   An AXI reset after the handshake     Section 8.2 now says that an access  specification, section
      still lets the register file take    that the register file has taken     8.2; not tested
      the access, so a write of ``run``    has its effect, with no response.
      takes effect with no response
      (simulated, release 1.0 too).
====  ===================================  ===================================  =========================


7 Findings on the six-engine plan
=================================

The plan of the six-engine derivative (specification, section 13) was
worked through before its RTL was written, with concrete cases against
the requirements. The findings below were raised, four of them serious,
and the derivative was built as the table states. Bench runs are named
by their plusargs in the derivative's own run list, and ``test=sectors``
runs at the end of ``test=pipeline``.

====  ===================================  ===================================  =========================
No.   Failing case                         Fix                                  Covered by
====  ===================================  ===================================  =========================
D1    With the two track streams in        Both streams enter through the       bench ``test=pipeline``
      different channels, 90 um apart and  lower west channel, and both input   (both streams on engine 2
      joined by registers only, stream 1   registers, ready flops and the       for 36 events, every word
      can take a second word while its     engines' take registers are fenced   taken once, requests
      register still holds the first,      together at its mouth. Stream 1's    equal to the model's);
      because stream 1's ready and the     ready stays one cycle, with no       placed ready path +33.6
      engine grants read stream 0's pins   register added.                      ps (run 028)
      in the same cycle (serious).
D2    A shorter ``MBIST_STATUS`` at six    ``MBIST_STATUS`` and the BIST        bench ``test=bist``
      engines (14 bits) makes a tester     status register keep the eight-      (stuck bits in engines 0
      that reads the 18-bit layout         engine layout, and engines 6 and 7   and 5, 18-bit layout,
      decode a stuck bit of engine 0 as    read 0. The derivative has its own   IDCODE read); project
      done of engine 6, so engine 0        IDCODE (0x1535_6001) and ``ID``      check ``check-bist-top6``
      passes (serious).                    (0x5356_0002).                       on the routed netlist
D3    Eight bins of 1,024 units cover 45   Every engine is loaded with          model tests of the module
      degrees only. With a 60-degree       ``bin_shift`` 11: 2,048-unit         map and sector ends; bench
      sector, 2,731 of every 10,923 units  modules, bins 0 to 4 whole and bin   ``test=pipeline`` (last
      give no request (phi0 9,000 in       5 the last 682 or 683 units.         units of every sector in
      engine 0 maps to bin 8 and is        Requests name a module twice as      bin 5, first units past
      dropped) (serious).                  wide in phi (specification, section  each end dropped)
                                           13.3).
D4    Spare cells would put unclocked      No spare cells. A later metal-only   README; layout holds no
      flip-flops outside the scan chains   change can use only the cells in     spare cell (run 028)
      and add cells that serve no          the layout and the fill and decap
      function (serious).                  sites.
D5    The spine was first given as         The spine is 52.650 um, set by the   floorplan check
      58.482 um, which leaves out the      bump columns as at eight engines,    ``check-floorplan-top6``;
      edge margins and gives a die over    and the die is 233.010 x 270.270 um  sign-off goal
      the area goal.                       (62,976 um2).                        ``die_area_um2``
D6    With window bounds ``B(e) - m`` and  The margin is clamped at the         model tests at margins 0,
      ``B(e+1) + m`` unclamped, a margin   neighbouring sector's size when the  5,461, a sector and
      of 65,535 wraps every window onto    bounds are formed, so a window       65,535, and the window
      itself and phi0 0 reaches no         spans at most three sectors          compare proved against the
      engine.                              (specification, section 13.2).       sharing rule for every
                                                                                phi0; bench
                                                                                ``test=pipeline`` at
                                                                                margin 65,535
D7    2,048 tracks an event is 341 x 6 +   The sustained bench carries its      bench ``test=workload``
      2, so a rotation that restarts each  sector rotation across events.       (``FIGURE
      event gives engines 0 and 1 a track                                       tracks_per_cycle``
      more and reads about 1.497 tracks                                         1.500)
      per cycle.
====  ===================================  ===================================  =========================

The derivative's rate has almost no margin. The sustained run takes
6,144 tracks in 4,095 cycles, where 4,096 would still read 1.500 and the
ideal is 4,093, so one lost engine slot more than the run shows would
put it under the goal.

8 Findings on the 1.125 GHz grade
=================================

The architecture of the 1.125 GHz grade (specification, section 14)
was read by one reviewer, who was given only the requirements and the
architecture and worked the grade's budgets, power and goals against
the figures of the released design. Two serious findings were shown.
Both were checked against the architecture and the locked limits, and
the architecture was changed as the table states. Every row of the
budget table, the skew limit, the starting slacks, the distance from
the west edge and the latency table were recomputed and found right.
S1 and S2 below are the grade's findings and not those of section 3.

====  ===================================  ===================================  =========================
No.   Failing case                         Fix                                  Covered by
====  ===================================  ===================================  =========================
S1    The rate goal, tracks per cycle      The period is written rounded        goals check of
      over the period at 2.25 or more,     down, 0.888888 ns (``axi_clk``       ``svx_top_1125``,
      could not pass at full rate. With    1.777776 ns), which is marginally    ``tracks_per_ns`` (runs
      the period written as 0.888889 ns    faster than 1.125 GHz and so         030 to 032)
      the sustained bench reads exactly    tightens the clock. 2 / 0.888888
      2.000 tracks per cycle, 2.2499997    is 2.2500023, and the goal stays
      tracks per ns, so a perfect run      at 2.25.
      fails the locked goal (serious).
S2    The register port's delay was        The register port keeps 940 ps,      sign-off slack check on
      rescaled to half of the new          which leaves 810 ps inside the       the ``s_axi_*`` paths of
      ``axi_clk`` period, 889 ps. The      block against 914 ps at 1.0625       ``svx_top_1125`` at
      master's clock-to-output and its     GHz, the largest loss of any port    940 ps (runs 030
      wire to the south pins do not        group, to be read at the first       to 032)
      shrink with this block's clock, so   placement.
      a decode that takes 840 ps inside
      the block passes sign-off at 889
      ps and arrives 30 ps late for a
      master that still launches 940 ps
      after its edge. 940 ps was not
      half of 1,882 ps either (serious).
====  ===================================  ===================================  =========================

The lesser findings were corrected in the architecture without a
separate test.

==============================================  ==============================================
Finding                                         Change
==============================================  ==============================================
a peak power of about 200 mW left nothing for   above 200 mW (specification, section 14.7)
the added SLVT cells' leakage, since 189 mW
scaled by the clock is already 200.1 mW
the drop was judged only as a total against     each level against its own share at peak
3%                                              power, and the sum against 3% at 1.25 times
                                                peak (specification, section 14.7)
scan was to run at the new period               scan shift stays on tck at 20 ns, and only the
                                                func and bist modes move
a later clock on the ready register takes time  row added to the budget table (391 ps), and
from the ``trk*_ready`` output path, which      that path's own report is read before any
also lost 52 ps and was missing from the        skew is given
budget table
==============================================  ==============================================
