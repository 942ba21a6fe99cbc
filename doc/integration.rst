.. ====================================================================
.. integration.rst: svx_top data for the chip integration
.. ====================================================================

########################################
dorchester-svx integration data
########################################

1 Block
=======

``svx_top`` is the secondary-vertex road extender of the tracking-trigger
ASIC, built in ASAP7 for a core clock of 1.0625 GHz. It is delivered as
one hard block of 233.010 x 359.910 um. The block contains eight copies
of the engine partition ``svx_engine`` (87.264 x 78.030 um), and each
engine holds four SRAM macros, two 1R1W merge banks
(``fakeregfile_128x64``) and two 1RW tables (``fakeram7_128x64``). Its
function and registers are given in the specification and its ports in
the interface specification.

This document describes release 1.2, which is release 1.1's routed top
with a metal-only change (run 027) and release 1.0's engine (run 017).
Like releases 1.0 and 1.1, it sends each request with the tag of the
track that first wrote its merge entry, and not the event's tag that
the specification, section 2.2, requires. Release 3.1 (section 14)
takes its slot and replaces it.
Release 1.1 added four cells to release 1.0's routed top (two buffers,
a NOR2 and an OR2) in fill and decap sites and routed seven nets again
(run 025). Release 1.2 moves one input pin of that NOR2 from address
bit 15 to the access strobe, so that a BIST start arriving on the clk
edge that takes any access is refused (specification, section 9.2). It
changes one via on the V1 mask and nothing else: no cell is added,
removed, moved or resized, and the buffer of address bit 15 stays in
place without a load. The ports, pins, pin order, outline, placement,
base layers, clock tree and every layer from V2 to M9 are unchanged
from release 1.1, which the frozen check of run 027 confirms. The
hand-off LEF and Liberty views of release 1.2 are identical, byte for
byte, to those of release 1.1, and its LEF to the one written from
release 1.0's routed top, so its 1,231 pins (1,229 signal pins, VDD and
VSS) have the same names, directions, layers and rectangles.

The engine's whole run in the release run (run 027) ends with SIGNOFF
PASS, at +25.6 ps of setup (SS) and +7.7 ps of hold (FF), as in run
017. The 1.2 top's whole run in the release run, built on that engine,
ends with SIGNOFF PASS in 33 checks, among them setup and hold in every
mode (worst +24.6 ps of setup at SS and +6.1 ps of hold at FF), the
frozen layout, IR drop, DRC, LVS and equivalence with the synthesized
1.2 RTL.

As placed, the block holds 178,797 standard cells, the top's 23,117
(four more than release 1.0, as in release 1.1) and eight engines of
19,460, against the architecture's estimate of about 206,000. Synthesis
gave 147,097 for release 1.0. The 1.2 RTL synthesizes to 9,491 top
cells, and that netlist serves only as the reference for equivalence,
because the layout was changed and not rebuilt. Fill, decap and tap
cells are not counted.

The pin, layer and supply figures of sections 2 and 3 are read from the
hand-off LEF, which releases 1.0 to 1.2 share. The timing, power and
drop figures come from the sign-off of the 1.2 top and of the engine in
run 027 unless another run is named.

The six-engine derivative (release 2.1) is a block of its own. Section
13 gives what differs for it, and the rest of this document applies to
it only where section 13 says so.

The 1.125 GHz grade (release 3.1) is the eight-engine block laid out
again at a faster clock. Section 14 gives what differs for it.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle of 233.010 x 359.910 um with its origin at the
lower-left corner. Coordinates in this document are in that frame, with
the block unrotated. Inside, signals are routed on M2 to M7 (run 025),
and M8 and M9 carry only the supply. The LEF obstructs M1 to M9 over
the whole outline, so the chip routes no wire across the block.

2.2 Signal pins
---------------

Pins on the west and east edges are on the horizontal layers M4 and M6,
and pins on the north and south edges on the vertical layers M3 and M5,
at least one track apart. The table gives the pins of the hand-off LEF
of release 1.1, with the span of their centres along the edge.

=====  ========================================  =====  ============  ===================
Edge   Ports                                     Pins   Layers        Span (um)
=====  ========================================  =====  ============  ===================
west   ``trk0_*``, ``trk1_*``                    260    M4 145,       y 174.540 to
                                                        M6 115        185.148
east   ``req0_*``, ``req1_*``                    132    M4 79, M6 53  y 174.540 to
                                                                      185.148
north  ``hit_in[319:0]``                         320    M3 192,       x 103.644 to
                                                        M5 128        127.665
south  ``hit_out[319:0]``                        320    M3 197,       x 105.420 to
                                                        M5 123        129.933
south  clocks, resets, ``s_axi_*``, TAP,         197    M3 122,       x 2.025 to
       ``test_mode``, ``scan_en``,                      M5 75         230.985
       ``scan_in[35:0]``, ``scan_out[35:0]``
=====  ========================================  =====  ============  ===================

The 1,229 signal pins enter the west and east edges at the mouths of the
middle channels, and the north and south edges over the spine. On the
south edge the register port lies from x 2.0 to 99.8 um and most scan
pins from 89.8 to 143.2 um, but ``scan_in[32]`` stands at 2.1 um and
``scan_in[35:33]`` at 230.9 to 231.0 um. The clock, reset and test
control pins are listed below.

=============  =====  ==========
Pin            Layer  x (um)
=============  =====  ==========
``clk``        M5     92.076
``axi_clk``    M3     92.493
``rst_n``      M3     92.673
``tdo``        M5     92.940
``tms``        M3     92.997
``tdi``        M3     93.357
``tck``        M5     93.420
``trst_n``     M5     93.756
``axi_rst_n``  M3     95.049
``test_mode``  M3     104.805
``scan_en``    M5     114.204
=============  =====  ==========

3 Bumps and supply
==================

3.1 Bump array
--------------

The top's grid is built for a bump array of 50 um pitch whose centres
lie at 25 um plus multiples of 50 um from the block's lower-left corner.
The chip's array must be placed so that its bumps fall on these
positions. Over the outline they form five columns (x = 25, 75, 125, 175
and 225 um) and seven rows (y = 25 to 325 um), 35 bumps in all. A bump
whose row and column indices, counted from 0 at the lower left, sum to
an even number is VDD, and one whose indices sum to an odd number is
VSS. The map below results, with 18 VDD and 17 VSS bumps.

==========  ======  ======  =======  =======  =======
Row (y)     x 25    x 75    x 125    x 175    x 225
==========  ======  ======  =======  =======  =======
6 (325 um)  VDD     VSS     VDD      VSS      VDD
5 (275 um)  VSS     VDD     VSS      VDD      VSS
4 (225 um)  VDD     VSS     VDD      VSS      VDD
3 (175 um)  VSS     VDD     VSS      VDD      VSS
2 (125 um)  VDD     VSS     VDD      VSS      VDD
1 (75 um)   VSS     VDD     VSS      VDD      VSS
0 (25 um)   VDD     VSS     VDD      VSS      VDD
==========  ======  ======  =======  =======  =======

3.2 Landing on M9
-----------------

Under each bump column the top's M9 carries two VDD straps west of the
bump centres and two VSS straps east of them, each 2 um wide. The inner
straps stand 0.7 um from the centre and the straps of a pair 1 um
apart. In the column at x = 25 um the VDD straps therefore cover 19.3 to
21.3 and 22.3 to 24.3 um, and the VSS straps 25.7 to 27.7 and 28.7 to
30.7 um. The same four straps repeat every 12.5 um across the block, and
M8 ties them together between the bump columns (specification,
section 12).

Each bump lands on the two straps of its net. A 16 um pad reaches 8 um
either side of its centre and so covers the straps of both nets. The
chip's connection from the pad down to M9 must touch only the two
straps of the bump's net.

The LEF gives VDD and VSS as the M9 straps, 36 a net, which run from
y 4.54 to 354.54 um (VDD) and from 1.54 to 357.54 um (VSS). The ends of
the M8 straps at the west and east edges are pins too (59 VDD and 60 VSS
on each edge).

3.3 Feeding
-----------

The block must be fed at every bump of the array. The drop figures of
section 10 come from a sign-off (run 025) that feeds each bump at 16
points, four on each strap of its net within 6 um of the bump centre
(288 points on VDD and 272 on VSS), and at no other place. A bump that
is left out or moved raises the drop above those figures. Drops are
given against a supply of 0.7 V.

4 Clocks
========

The block has three clock inputs, listed in the specification, section
8.1. ``axi_clk`` is ``clk`` divided by two outside the block, with
rising edges aligned. The constraints define both clocks at their pins
with the rising edge at time 0 and set no exception between them, and
the sign-off takes them as related, so every path between the two
domains is timed as synchronous. The chip must therefore deliver both
clocks with their rising edges aligned at the block's pins, since the
block's timing assumes no offset between them there. Every clock
carries an uncertainty of 28 ps for setup and 8 ps for hold in the
block's timing.

Port budgets (section 6) count from the mean clock arrival at the top's
own registers, measured from the block's clock pin. The engines are
hard macros at this level, and their registers are not part of that
mean. The budgets assume that the chip's registers which launch into
the block or capture from it are clocked at that arrival, and the
chip's hold budget at a port (a least delay of 0) is read from the same
point. The resolved constraints carry each mean as the clock pin of a
reference register (``-reference_pin``), a top register near the mean.
The means of the sign-off (run 025) and the reference registers of the
resolved constraints are given below.

===========  ==========  =======  =======  ==================================
Clock        Modes       SS (ps)  FF (ps)  Reference register
===========  ==========  =======  =======  ==================================
``clk``      func, bist  514.3    304.1    ``u_latency_monitor.age_q[112]``
``axi_clk``  func, bist  510.3    267.1    ``u_axi_slave.reg_wdata[11]``
``tck``      func, bist  538.1    277.3    ``u_tap.idcode_shift[23]``
``tck``      shift       518.9    303.1    ``u_register_file.margin[0]``
===========  ==========  =======  =======  ==================================

The resolved constraints were written in a session at SS, and the
sign-off picks its own reference register at each corner. In func mode
each register of the table lies within 1.5 ps of the mean at SS and at
FF.

Every register on a port path lies within 5% of the clk period
(47.06 ps) of the mean at every corner (specification, section 11.3).
The clock tree check counts each engine at its clock pin plus its own
insertion delay, and on the patched top it finds a mean of 516.1 ps at
SS and 302.4 ps at FF, with no sink farther than 41.0 ps from it
(project checks, section 7.3). That mean judges the balance of the tree
and is not the reference of the budgets. The Liberty views carry the
insertion delay of each corner as clock tree path arcs.

``tck`` runs at 20 ns and is asynchronous to ``clk``. The TAP and the
BIST sequencer exchange single bits with the core through two-stage
synchronizers, so no phase relation between ``tck`` and ``clk`` is
needed. In shift mode the test clock muxes at the tree roots put ``tck``
on every register (specification, sections 8.1 and 11.3).

5 Resets
========

The three resets are asynchronous and active low. The constraints bound
each from its pin to the registers within one core period (941.176 ps)
and give them no hold check.

At power-up the core and AXI resets are asserted together, because the
framing state of the stream ports is cleared only while both are
asserted at once. Every scanned flip-flop resets synchronously, so
``clk`` and ``axi_clk`` must run during the reset. The reset check
asserts all three resets from time 0 and releases them together after
24 clk cycles (project checks, section 4.1). The specification sets no
order of release.

After power-up each reset may be used alone. The table condenses the
specification, section 8.2, which gives the full effects and the edges
at which the ports stop and start.

=============  ==============================  ===================================
Reset          Synchronization                 Effect alone
=============  ==============================  ===================================
``rst_n``      two stages on ``clk``, asserts  Work in flight is discarded and the
               and releases on edges shared    registers reset (``run`` 0). Tables
               with ``axi_clk``                are kept. Open request events are
                                               closed by one word with ``last``
                                               and ``empty``.
``axi_rst_n``  two stages on ``axi_clk``,      The AXI transaction in flight is
               asserts at once, releases on    dropped. The core and its traffic
               the second edge                 run on.
``trst_n``     none, clears the TAP's          The TAP goes to Test-Logic-Reset
               flip-flops asynchronously       with IDCODE selected. A running
                                               BIST continues.
=============  ==============================  ===================================

In test mode the reset synchronizers are bypassed.

6 Port timing
=============

In every mode each input is driven by a ``BUFx2_ASAP7_75t_R`` and each
output drives 10 fF, in the constraints and in the sign-off
configuration alike. A budget is the time the chip takes outside the
block, counted from the reference arrival of its clock (section 4). For
an input it is the latest arrival at the pin, and for an output the time
the chip needs before its capturing edge. The least delay is 0 at every
port. The budgets are listed below.

=============================  ===============  ==========  ===========  ===========
Ports                          Clock            Outside     Inside (ps)  Modes
                                                (ps)
=============================  ===============  ==========  ===========  ===========
``trk*``                       ``clk``          470         471          func, bist
``req*``                       ``clk``          380         561          func, bist
``hit_in``, ``hit_out``        ``clk``          420         521          func, bist
``s_axi_*``                    ``axi_clk``      940         942          func, bist
``tms``, ``tdi``               ``tck``, fall    4,000       6,000        all
``tdo``                        ``tck``, rise    4,000       6,000        all
every data and scan port       ``tck``          8,000       12,000       shift
=============================  ===============  ==========  ===========  ===========

The tester drives ``tms`` and ``tdi`` on the falling edge of ``tck``. The
TAP launches ``tdo`` on the falling edge, and the tester samples it on
the rising edge. The resets and, in func and bist modes, ``scan_in`` and
``scan_out`` have no clocked budget. They are bounded to 941.176 ps
between pin and registers, with no hold check. ``test_mode`` and
``scan_en`` are held constant by case analysis in each mode and have no
budget.

The engine's ports face registers in the top's spine and have budgets
of their own (329 ps in and 470 ps out of the clk period, 7 ns and 10 ns
in shift mode). The paths across the engine boundary meet setup and
hold in the flat check of runs 017 and 018 (project checks, section
8.3).

That check lists the port paths without a verdict, and they read down
to -33.1 ps of hold at SS (from ``trk1_data[0]`` to
``u_distributor.idle_q``) and -30.0 ps at FF. A flat session takes the
engines' 21,280 registers into its mean, so its reference for the
``clk`` ports falls on an engine register that is clocked at 468.2 ps
at SS, 45.8 ps before the mean of the top's own registers (514.0 ps on
the top of run 018), and the inputs are launched about that much
earlier. The same path holds by +10.8 ps in the sign-off of run 025,
which counts from the arrivals of section 4. At FF the flat reference
is clocked 40.8 ps before the mean (263.1 against 303.9 ps). The chip
must read the port budgets against the arrivals of section 4 and not
against a flat session's mean.

7 Hit bus
=========

``hit_out`` is ``hit_in`` delayed by three clk cycles, with no handshake
(specification, section 10, and interface specification, section 2).
The bus crosses the block from north to south over the spine, and its
three register stages stand at the north end, the middle and the south
end. The stages have no reset and no enable, so they pass data whenever
``clk`` runs, during a core reset and during BIST as well. After
power-up ``hit_out`` is unknown until three edges have sampled a known
``hit_in``. The stages are scanned, so in shift mode ``hit_out`` carries
chain data. The budget is 420 ps at each end.

8 Test access
=============

8.1 TAP
-------

The TAP controller, the 4-bit instruction register, BYPASS and IDCODE
follow IEEE 1149.1. The TAP has no boundary-scan register, so it is not
a boundary-scan port. Its instructions (IDCODE, MBIST, MBIST_STATUS and
BYPASS), their codes and the IDCODE value are given in the
specification, section 9.1. The TAP runs on ``tck`` in every mode.

8.2 Scan
--------

Scan is full, apart from the TAP's flip-flops and the AXI reset
synchronizer. Shift mode is ``test_mode`` 1 and ``scan_en`` 1, with
``tck`` on every register and the reset synchronizers bypassed. The
chains are listed below (project checks, section 3.3). The patched top
has the same chains, which its scan check shifted without a mismatch.

================  ===============================  ===================
Bits              Chains                           Flops a chain
================  ===============================  ===================
0 to 31           engine e on bits 4e to 4e+3      665
32 to 35          top                              623, 623, 623, 621
================  ===============================  ===================

The 36 chains hold 23,770 flops. Each chain inverts from input to
output (odd parity). Outside shift mode ``scan_in`` must be held static
and ``scan_out`` carries no meaning. The scan check shifts every chain
of the routed netlists with the resets released, but capture is not
checked and no ATPG patterns exist (project checks, section 10).

8.3 Memory BIST
---------------

Memory BIST runs March C- on the four macros of every engine at once, at
core clock. It is started with the MBIST instruction of the TAP and read
through MBIST_STATUS or the ``BIST`` register (specification, sections
7.2, 9.1 and 9.2). A run takes 1,282 clk cycles, about 1.21 us at
1.0625 GHz (project checks, section 5.3, engine of run 017). BIST
overwrites the geometry and scattering tables, so software loads them
afterwards.

9 Power
=======

Power is the sign-off's, on the routed netlist with its extracted
parasitics, at the typical corner and the signed-off period. The peak
workload is the testbench's workload run (verification, section 2),
three events of 1,024 tracks per stream over all sectors with the
widest windows, taken at two tracks per cycle. At the top each engine
counts with the power of its whole run. The figures are given below.

======================================  ==========  =====
Figure                                  Power (mW)  Run
======================================  ==========  =====
engine, total                           22.3        017
engine, its four SRAM macros            17.7        017
top, total                              189.0       025
top, eight engines at 22.3 mW           178.3       025
top, its own cells                      10.6        025
======================================  ==========  =====

The SRAM macros have typical views only. Each macro counts with the
power of its own Liberty view at the peak workload, about 5.8 mW for a
1R1W bank and 3.0 mW for a 1RW table (17.65 mW of the engine's
22.29 mW in run 017), and no further macro power is added. Those
figures exceed the 4 mW and 2.5 mW at full rate that the specification
assumes (specification, section 12), so the power and the drop figures
of section 10, which rest on it, are estimates on the high side.

10 Static drop
==============

The requirement is a static drop of at most 3% of the supply at 1.25
times peak power, which is 2.4% at peak power. It is shared as 1.9% for
the top and 0.5% for the engine (specification, section 12). The drops
of the two levels at peak power are given below.

==========  =====  ================  ================  =====  =============================
Level       Limit  VDD               VSS               Run    Fed at
==========  =====  ================  ================  =====  =============================
svx_top     1.9%   1.275% (8.93 mV)  1.321% (9.25 mV)  025    the 35 bumps (section 3.3)
svx_engine  0.5%   0.220% (1.54 mV)  0.212% (1.49 mV)  017    162 points a rail, where the
                                                              top's via stacks land on M6
==========  =====  ================  ================  =====  =============================

Both levels meet their shares. The top's worst VDD drop is at a hold
buffer on the north edge, at (116.3, 358.8) um, and its worst VSS drop
at engine 3, near (46.5, 313.5) um. The IR maps add the two levels,
placing the engine's drop in each of the eight copies on top of the
top's drop at that copy, and scale both to 1.25 times peak power
(project checks, section 9.3). From runs 017 and 025 they read 1.84% on
VDD and 1.92% on VSS, both inside engine 3, within the 3% of the
requirement. The maps are part of the hand-off.

11 Hand-off views
=================

``make handoff`` writes the views of the 1.2 top and of release 1.0's
engine into ``build/handoff``, with the IR maps from the last whole
sign-off runs of both, whatever their verdict. ``make handoff-1.0`` and
``make handoff-1.1`` write those of the earlier releases into
``build/handoff-1.0`` and ``build/handoff-1.1`` in the same way. ``make
signoff`` rebuilds every release, signs off the engine and the 1.2 top
and writes the three hand-offs. The files of each hand-off are listed
below.

=====================================  =========================================  ==================
File                                   Contents                                   Corner or mode
=====================================  =========================================  ==================
``svx_top.gds``                        layout, engines merged in from their GDS   none
``svx_top.lef``                        abstract, signal pins, M9 supply pins,     none
                                       M1 to M9 obstructed
``svx_top_slow.lib``                   timing model                               SS, 0.63 V, 100 C
``svx_top_typical.lib``                timing model                               TT, 0.70 V, 25 C
``svx_top_fast.lib``                   timing model                               FF, 0.77 V, 0 C
``svx_top.func.sdc``                   resolved constraints                       func
``svx_top.shift.sdc``                  resolved constraints                       shift
``svx_top.bist.sdc``                   resolved constraints, equal to func        bist
``svx_top.v``                          routed netlist, engines as instances       none
``svx_top.spef``                       parasitics of the routed top               one RC set
``svx_engine/``                        the same views of the engine (GDS, LEF,    as for the top
                                       three Liberty views, resolved
                                       constraints of each mode, netlist, SPEF)
``ir_maps/``                           drop of both levels at 1.25 times peak     none
                                       power, CSV and picture per rail, summary
``SHA256SUMS``                         checksums of every other file              none
=====================================  =========================================  ==================

The SRAM macros are empty cells in both GDS files, because the kit has
no layout for them. The Liberty views are written from the constraints
without their port drivers and with zero input transition, so the chip
times its own drivers and wires. The top's bist mode is its functional
mode, which is why the two constraint files are equal. The parasitics
come from the kit's extraction rules, one set for every corner, with
the cut resistances that the routed database holds (run 021). To time
the block flat, the engine's SPEF is read once for each of the eight
instances (project checks, section 8.1). The IR maps are missing when
no whole sign-off run is present.

12 Estimates
============

Some figures are estimates. The table gives each, with its reason.

==============================  ================================================
Figure                          Reason
==============================  ================================================
timing of paths through an      The SRAM views are typical only. Their delays
SRAM, at every corner           carry a derate of 10% instead of the 5% of the
                                standard cells, in the engine's views and so in
                                the top's.
power (section 9)               The SRAM power is the typical-only views' own
                                power at the peak workload, which exceeds the
                                specification's 4 mW and 2.5 mW a macro, so the
                                figures are on the high side. Glitches are not
                                counted, because the activity comes from a
                                simulation without cell delays.
static drop and IR maps         They rest on the power above. The top's result
(section 10)                    gives one drop per engine, at the instance's
                                centre, which the maps add over the whole
                                engine.
DRC                             The deck runs on a sample of 10 um windows, 36
                                or a fifth of the die's windows, whichever is
                                more. The engine of run 017 passed three draws
                                of 36 of its 72 windows (the default,
                                ``--seed 2`` and ``--seed 3``), and the top of
                                run 025 the default draw of 173 of 864, which
                                cross every engine. An earlier engine draw (run
                                014) missed the M4.W.3 markers that the top's
                                draw found inside the engines (run 016). Rules
                                that the kit's stock blocks also break are not
                                judged.
LVS                             The kit has no LVS deck. The GDS's metal and
                                vias are traced to the cells' pins, and no
                                device is extracted.
==============================  ================================================

The sign-off does not judge current density, so the M8 and M9 straps
have no electromigration figure.

13 Six-engine derivative
========================

13.1 Block
----------

The derivative ``svx_top6`` is delivered as one hard block of its own
and released as 2.1, at the core clock of section 4. It holds six
copies of the grade's engine partition ``svx_engine_1125`` (section 14),
with that level's LEF, GDS, Liberty views and sign-off, and so 24 SRAM
macros. Its function is that of the specification at six engines
(section 13 there), including the refusal of a BIST start on the edge
that takes any access, and every request word carries the event's tag.
Release 2.1 keeps release 2.0's outline, pins and bumps and replaces
it. Release 2.0 placed release 1.0's engine, which sends each request
with the tag of the track that first wrote its merge entry. The chip
sees the differences below against release 1.2.

==========================  ======================  ==========================
Item                        Release 1.2             Release 2.1
==========================  ======================  ==========================
outline                     233.010 x 359.910 um    233.010 x 270.270 um
engines, SRAM macros        8, 32                   6, 24
bumps over the outline      35 (5 x 7)              25 (5 x 5)
``scan_in``, ``scan_out``   36 each                 28 each
IDCODE                      0x1535_8001             0x1535_6001
``ID`` register             0x5356_0001             0x5356_0002
module width in phi         1,024 units             2,048 units, bin 5 partial
sustained rate              2 tracks per cycle      1.5 tracks per cycle
engine partition            release 1.0's           ``svx_engine_1125``
request ``tag`` field       the tag of the track    the event's tag
                            that first wrote the
                            entry
hand-off folder             as in section 11        ``build/handoff-2.1``
==========================  ======================  ==========================

The port budgets (section 6), the clocks and their uncertainty (section
4), the resets (section 5) and the hit bus (section 7) are unchanged.
The interface specification, section 5, lists every difference at the
ports and registers.

13.2 Pins
---------

The pins keep the edges and layers of section 2.2, but the die has
three engine rows and so two channels on each side. The track pins,
about 260 on M4 and M6, enter the west edge at the mouth of the lower
west channel, between y = 84.366 and 96.000 um. The request pins leave the
east edge at the mouth of the lower east channel, over the same span.
``hit_in`` enters the north edge and ``hit_out`` leaves the south edge
over the spine. The clocks, resets, register port, TAP, ``test_mode``,
``scan_en`` and the 28 scan bits are on the south edge. The pin
coordinates are those of the derivative's own hand-off LEF. Release 2.1
places every one of its 1,213 signal pins from release 2.0's routed
DEF, to the database unit, so either release fits the same slot. As in
section 2.1, the LEF obstructs M1 to M9 over the whole outline.

13.3 Bumps
----------

The bump array keeps the pitch, the origin at the block's lower-left
corner and the VDD and VSS pattern of section 3.1. Over the shorter
outline it forms five columns and five rows, 25 bumps in all (13 VDD
and 12 VSS), as below. The highest row stands about 45 um below the
north edge.

==========  ======  ======  =======  =======  =======
Row (y)     x 25    x 75    x 125    x 175    x 225
==========  ======  ======  =======  =======  =======
4 (225 um)  VDD     VSS     VDD      VSS      VDD
3 (175 um)  VSS     VDD     VSS      VDD      VSS
2 (125 um)  VDD     VSS     VDD      VSS      VDD
1 (75 um)   VSS     VDD     VSS      VDD      VSS
0 (25 um)   VDD     VSS     VDD      VSS      VDD
==========  ======  ======  =======  =======  =======

The landing on M9 is that of section 3.2. The block must be fed at every
one of the 25 bumps, and the drop limits are those of section 10.

13.4 Software
-------------

Software loads engine e with ``sector_start`` B(e), ``sector_width``
the size of sector e, ``sector_index`` e and ``bin_shift`` 11. The
specification, section 13.3, gives the resulting configuration entry 0
of each engine. A module is then 2,048 phi units wide. Bins 0 to 4 of a
sector are whole and bin 5 holds its last 682 or 683 units, so the
geometry entries of bins 0 to 5 are loaded, 24 of each layer's 32. The
requests carry ``sector`` 0 to 5, and each names a module twice as wide
in phi as at eight engines.

The table window reaches engines 0 to 5, and an access to engine 6 or 7
gets SLVERR. The ``BIST`` register and ``MBIST_STATUS`` keep the
eight-engine layout with the bits of engines 6 and 7 at 0, so a test
for the end of BIST must look at the ``done`` bits of engines 0 to 5
only.

13.5 Test access
----------------

The TAP, its instructions and memory BIST are those of section 8, with
the IDCODE above. Scan has 28 chains, engine e on bits 4e to 4e+3 with
the engine's chains of section 8.2, and the top's own four chains on
bits 24 to 27.

13.6 Measured figures
---------------------

The measured figures of this document (cell counts, clock means and
reference registers, port paths of the flat check, scan chain lengths
of the top, power, static drop and IR maps) belong to the eight-engine
top. Those of release 2.1 are given in the README, section 6, with the
run that measured them. Its hand-off holds the views of section 14.4
for ``svx_top6`` and for the grade's engine that it places.

14 1.125 GHz grade
==================

14.1 Block
----------

The grade ``svx_top_1125`` is the eight-engine block closed at a core
clock of 1.125 GHz and released as 3.1. It holds eight copies of the
grade's engine ``svx_engine_1125`` (macro ``svx_engine``), and both
levels are laid out again. Its function is that of release 1.2, cycle
for cycle, including the refusal of a BIST start on the edge that takes
any access, except that every request word of an event carries the
event's tag (specification, sections 2.2 and 3.7). Release 1.2 sent a
request with the tag of the track that first wrote its entry, which
differs only where a track's tag differs from the event's. The chip
sees the differences below.

=========================  ======================  ========================
Item                       Release 1.2             Release 3.1
=========================  ======================  ========================
``clk`` period             0.941176 ns             0.888888 ns
``axi_clk`` period         1.882352 ns             1.777776 ns
reset and scan port bound  941.176 ps              888.888 ps
Liberty views              release 1.2's           the grade's own
peak power                 189.0 mW, measured      201.2 mW, measured
request ``tag`` field      the tag of the track    the event's tag
                           that first wrote the
                           entry
hand-off folder            as in section 11        ``build/handoff-3.1``
=========================  ======================  ========================

14.2 Clocks and port timing
---------------------------

``axi_clk`` is still ``clk`` divided by two outside the block, with
rising edges aligned at the block's pins, and ``tck`` stays at 20 ns.
The uncertainty of 28 ps for setup and 8 ps for hold is unchanged
(section 4). Every register on a port path must lie within 5% of the
new period (44.4 ps) of the mean arrival (specification, section 14.5).

The port budgets outside the block keep their values in picoseconds,
so the time inside the block shrinks with the period. The table below
gives both, on the terms of section 6.

=======================  ===========  ============  ===========  ===========
Ports                    Clock        Outside (ps)  Inside, 1.2  Inside, 3.1
=======================  ===========  ============  ===========  ===========
``trk*``                 ``clk``      470           471 ps       419 ps
``req*``                 ``clk``      380           561 ps       509 ps
``hit_in``, ``hit_out``  ``clk``      420           521 ps       469 ps
``s_axi_*``              ``axi_clk``  940           942 ps       838 ps
=======================  ===========  ============  ===========  ===========

The TAP and shift-mode budgets of section 6 are unchanged. The Liberty
views at SS, TT and FF (corners of section 11) are written from the
grade's own routed layout, and the chip must time the block with them.
The clock means and reference registers of section 4 were measured on
release 1.2 and do not apply to the grade.

One clock buffer of the top's input stage, ``input_skew11496``, which
clocks eight of the distributor's track registers, is the LVT flavour of
the buffer that the clock tree stage placed (run 032). It has the same
footprint and pins, so no cell, wire or pin moved; it delays those
registers' clock by about 6.5 ps, to 40.7 ps from the mean at SS,
within the 44.4 ps limit, and the grade's Liberty views include it.

14.3 Power and drop
-------------------

The grade's peak power is 201.2 mW in the sign-off of run 032 (top
with eight engines), against the 189.0 mW of release 1.2, and so above
200 mW as estimated, because dynamic power grows with the clock and the
added SLVT cells leak more (specification, section 14.7). The drop
limits of section 10 stay, 1.9% for the top and 0.5% for the engine at
peak power. The block must be fed at every bump as in section 3.3. The
hand-off carries the grade's own IR maps.

14.4 Hand-off views
-------------------

The hand-off of release 3.1 is written into ``build/handoff-3.1``. It
holds the views of section 11 under the grade's names, as below.

=============================  ==========================================
File                           Contents
=============================  ==========================================
``svx_top_1125.gds``           layout, engines merged in
``svx_top_1125.lef``           abstract
``svx_top_1125_slow.lib``      timing model, SS
``svx_top_1125_typical.lib``   timing model, TT
``svx_top_1125_fast.lib``      timing model, FF
``svx_top_1125.func.sdc``      resolved constraints, func
``svx_top_1125.shift.sdc``     resolved constraints, shift
``svx_top_1125.bist.sdc``      resolved constraints, bist
``svx_top_1125.v``             routed netlist, engines as instances
``svx_top_1125.spef``          parasitics of the routed top
``svx_engine_1125/``           the engine's views, listed below
``ir_maps/``                   drop of both levels at 1.25 times peak
                               power
``SHA256SUMS``                 checksums of every other file
=============================  ==========================================

The folder ``svx_engine_1125`` holds the engine's views below.

================================  =======================================
File                              Contents
================================  =======================================
``svx_engine_1125.gds``           layout
``svx_engine_1125.lef``           abstract
``svx_engine_1125_slow.lib``      timing model, SS
``svx_engine_1125_typical.lib``   timing model, TT
``svx_engine_1125_fast.lib``      timing model, FF
``svx_engine_1125.func.sdc``      resolved constraints, func
``svx_engine_1125.shift.sdc``     resolved constraints, shift
``svx_engine_1125.bist.sdc``      resolved constraints, bist
``svx_engine_1125.v``             routed netlist
``svx_engine_1125.spef``          parasitics
================================  =======================================

Only the file names carry the grade. Inside the files the macros and
modules keep the names ``svx_top`` and ``svx_engine``, and the Liberty
libraries keep the names of the earlier releases' views
(``svx_top_slow``, ``svx_engine_slow`` and so on). A chip flow must
therefore load the views of one grade only, never of both.

14.5 What stays
---------------

The grade keeps the items below from release 1.2.

=========================  =================================================
Item                       Release 3.1
=========================  =================================================
outline                    233.010 x 359.910 um, engine 87.264 x 78.030 um
signal pins                names, layers and positions of release 1.0
                           (section 2.2)
bumps and supply pins      the array, landing and M9 pins of section 3
registers                  as in the specification, section 7.2, with
                           ``ID`` 0x5356_0001
IDCODE                     0x1535_8001
scan                       36 chains on ``scan_in[35:0]`` and
                           ``scan_out[35:0]``, shifted on ``tck`` at 20 ns
TAP and memory BIST        as in section 8, with BIST at core clock
=========================  =================================================

A BIST run keeps its 1,282 clk cycles, about 1.14 us at 1.125 GHz.

Sections 1 to 12 keep the figures of release 1.2. Their measured
figures (cell counts, timing, clock means, chain lengths, power, drop
and IR maps) do not apply to the grade.
