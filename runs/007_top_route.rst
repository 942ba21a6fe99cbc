.. ====================================================================
.. 007_top_route.rst: top clock trees, routing and GDS
.. ====================================================================

#########################################
Run 007: top clock trees, routing and GDS
#########################################

1 Cause
=======

The top stood at placement (run 004), built from the views of the
placed engine. The engine is now routed (run 005), and its LEF and its
Liberty views at SS, TT and FF in ``build/pd/svx_engine/routed`` replace
the placed ones from the floorplan on. The top then needs its clock
trees, routing, GDS and the feed points of its drop analysis.

2 Flow
======

2.1 Placement on the routed views
---------------------------------

The engine's outline (87.264 x 78.030 um) and pins are unchanged, so the
die and the engine places stay as in run 004. The vias between the M6
and M7 straps now stand at a cut pitch of 0.34 um by 0.08 um, in the
top grid and the engine grid alike, and the M8 to M9 vias keep their
pitch of 0.114 um. The engine's feed points come out unchanged.

The routed views give a longer clock-to-output than the placed ones,
and the worst path at placement moved from the track inputs to a
request path between two engines:

.. code-block:: text

   worst slack max -7.9
   worst slack min -5.9
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

2.2 Clock trees
---------------

Every signal port gets a BUFx2 of its own (263 inputs and 530
outputs), and ``test_mode`` and ``scan_en``, which are under case
analysis, get theirs by ``insert_buffer``. The stage stops if any port
is left without one after repair.

Three trees are built with a skew bound of 25 ps: clk behind its test
mux (2,646 sinks, the eight engine clock pins among them), axi_clk
behind its own mux (93 registers) and tck (103 sinks). The tree
builder balances the engine pins by the insertion delay in their views,
so the engine pins are reached at 235 to 290 ps and the spine's
registers at about 490 ps at SS.

The axi_clk tree came out 350 ps shorter than the clk tree, although
the two clocks are synchronous, and hold from the AXI slave into the
hit-bus scan chain missed by 342 ps. The stage therefore puts a chain
of BUFx4 cells behind the axi_clk mux, sized from the delay of its
second cell, until the mean arrivals at SS agree:

.. code-block:: text

   axi_clk delay: 11 buffers of 31.4 ps, mean arrival 476.0 ps against 486.7 ps of clk at SS

The mode constraints are read again with the tree marked as built, and
setup and hold are repaired in six scenes (three modes at SS and FF)
with a margin of 5 ps.

2.3 Global route
----------------

Signals and clocks route on M2 to M7, M8 and M9 carry only the supply,
and the detailed route stops at M7. With adjustments of 0.20 on M2,
0.15 on M3 and M4 and 0.10 on M5 to M7 the global route ends without
overflow, using 14% of the tracks:

.. code-block:: text

   Total          5700389        814952           14.30%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (93.5, 172.1) (95.8, 174.4) um: 117% of what detailed routing can fill; 1.1% of the die is above 100%.
   global route overflow: 0 edges

A first run repaired the design rules on the global routes as the
engine does. The router then put 9,388 buffers on nets that run into
or over the engines, for sharper edges that no limit asks for, and
setup fell from -92.9 to -134.6 ps and hold from -38.2 to -25.9 ps
after repair. The stage now repairs only setup and hold there. Hold
repair on the global routes added 4,704 buffers, most of them on the
track inputs and the scan paths between registers whose clock
arrives later than the mean.

2.4 Detailed route
------------------

The detailed route is free of signal faults after six rounds, in
2 minutes 20 seconds on 4 threads. Three markers remain, all on M9:

.. code-block:: text

   Violations left: 3 Outside Die on M9.
     1 at ( 228.37 67.00 ) - ( 233.00 83.00 ): pins or wires hemmed in by obstructions or supply wires
   router violations: 0, bump landings past the die edge: 3

The bump column at x = 225 um lies 3.4 um inside the die's east edge,
so the VSS landings under it reach 4.6 um past the edge, and so do two
of the three columns of feed points that the drop analysis puts on
each of these landings. The route stage counts these markers apart
and stops on any other.

2.5 GDS
-------

The GDS is merged from the final DEF, the kit's cells of the three
flavours and the engine's own GDS. The engine's copies of the standard
cells are skipped, so no cell gets its shapes twice. The SRAMs inside
the engines are the only empty cells, and the 1,229 port shapes are
copied to datatype 0.

3 Results
=========

The table gives the figures at the end of each stage. Setup is the
worst slack at SS and hold the worst at FF, over all three modes.
Placement is timed with ideal clocks at SS alone, the clock tree and
global route by estimates, and the final row by extraction. Area is the
design area with the eight engines (54,472 um2) against the
81,557 um2 core.

=========================  ========  ==========  ========  ========  ===  ==========  ===========
Stage                      Setup     TNS         Hold      Overflow  DRC  Area        Utilization
=========================  ========  ==========  ========  ========  ===  ==========  ===========
placement (run 004)        +24.6 ps  0           -6.4 ps   2 edges   n/a  57,279 um2  70%
placement, routed views    -7.9 ps   -7.9 ps     -5.9 ps   1 edge    n/a  57,189 um2  70%
clock tree                 -92.5 ps  -1,989 ps   +5.7 ps   n/a       n/a  57,339 um2  70%
global route, unrepaired   -92.9 ps  -3,618 ps   -38.2 ps  0         n/a  57,339 um2  70%
global route, repaired     -92.9 ps  -3,752 ps   +2.9 ps   0         n/a  57,721 um2  71%
detailed route, extracted  -61.8 ps  -2,566 ps   +6.7 ps   0         0    57,721 um2  71%
=========================  ========  ==========  ========  ========  ===  ==========  ===========

The DRC column counts signal faults. The three bump landings past the
die edge are not in it. The signal wiring is 468,527 um long with
279,792 vias, and the routed top holds 8,146 hold buffers, 268 clock
buffers and 793 port buffers.

.. image:: ../doc/images/svx_top_route.png

4 Worst paths
=============

Three groups of paths miss setup at SS. The table gives the flow's
extracted slack and that of sign-off.

==============================================  ========  ========  =========================
Path                                            Flow      Sign-off  Cause
==============================================  ========  ========  =========================
``g_engine[4]/req_valid`` to ``g_engine[7]``    -61.8 ps  -63.3 ps  merger scan over 270 um
``/req_ready``
``trk0_data[28]`` to ``u_distributor``          -61.1 ps  -64.0 ps  register clocked 59 ps
``.ready_q[1]``                                                     before the mean
``u_register_file.reg_response`` to             -31.5 ps  -21.2 ps  crossing into axi_clk
``u_axi_slave.read_response[1]``
==============================================  ========  ========  =========================

The request mergers decide each engine's ready from the valid and
request words of the engines before it in the same cycle. Engine 4 sits
at the south end of the east column and engine 7 at its north end, so
the path runs from one engine's clock-to-output (448 ps in the SS view)
through 263 ps of wire and arbitration into the other's 269 ps of input
setup. The engine budgets (470 ps out, 329 ps in) add up to more than
the period for such a path, so it cannot be closed in the layout.
Registering the engines' request words in the merger before the scan
would take it off the port budgets.

The ready decision is the path of run 004. Its logic is unchanged, but
the register is clocked 59 ps before the mean arrival, on a branch of
the clk tree that ends earlier than the register file's gated branch:

.. code-block:: text

                514.9 ^ u_register_file.response_data[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                470.0  984.9 v input external delay
                      1413.1   data arrival time
                1397.6 ^ u_distributor.ready_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                       -61.1   slack (VIOLATED)

5 Sign-off
==========

A scratch configuration outside the repository, which adds the
``[files]`` section, the feed points and their ``[[rebuilt]]`` entry to
``signoff/svx_top.toml``, was run with ``--only
slack,electrical,clocks,routing``:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 405 s
           fail slew/func/SS: 52 pins over; worst g_engine[7].u_engine/scan_en 0.4793 ns (at most 0.3199), g_engine[3].u_engine/scan_en 0.4788 ns (at most 0.3199)
   FAIL  slack        61 of 63 items passed, 405 s
           fail setup/func/SS: -0.063967 ns (at least 0), trk0_data[28] to u_distributor.ready_q[1]$_DFF_P_/D; 86 of 7720 endpoints miss, by 1.51 ns in all
   PASS  routing      6 of 6 items passed, 452 s
   PASS  clocks       27 of 27 items passed, 1025 s
   SIGNOFF FAIL svx_top (not signed off): 2 passed; failed: slack, electrical; ...

The table gives the sign-off figures of that run.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack at SS          -64.0 ps (functional and BIST modes)
hold slack at FF           +7.1 ps (every mode)
mean clk arrival           488 ps (SS), 357 ps (TT), 281 ps (FF)
mean axi_clk arrival       476 ps (SS), 332 ps (TT), 249 ps (FF)
clock slew                 27.7 ps
wire length                468,528 um
=========================  ==========================================

The slew faults are on the long ``scan_en`` nets into the engines,
whose input pins allow 320 ps. Design-rule repair on the global routes
would have buffered them, but was taken out for the reason given in
section 2.3.

6 Open points
=============

The slew of the nets into the engines must be repaired after the
global route without the buffers over the engines, for example by
repair_design on those nets alone. The layout was not rebuilt for it.

The request path between engines cannot meet the period with the
present budgets, and the ready decision needs its register clocked at
the mean or its logic shortened.

The bump landings past the die edge need a floorplan decision: either
the landings and the feed points of the last column are clipped at the
die edge, or the die grows by 4.6 um. Both the floorplan and the feed
point generator must follow it. The sign-off routing check did not
count them, and the DRC deck was not run.

The flow repairs hold with 8,146 buffers, most of them for registers
on port paths that are clocked later than the mean. Equivalence of the
routed netlist, drop, power, DRC and LVS of the top were not run.
