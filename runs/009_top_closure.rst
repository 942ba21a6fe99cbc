.. ====================================================================
.. 009_top_closure.rst: top timing closure after the first route
.. ====================================================================

###################################
Run 009: top closure after routing
###################################

1 Cause
=======

Run 007 routed the top at -61.8 ps setup, and sign-off read -64.0 ps.
The request path between engines is gone with the new request merger,
which serves one engine at a time and gives each engine a ready from
its own registers. Four faults of run 007 were left to the layout.

The ready decision of the input stage starts at a track port. Its input
delay counts from the late arrival at the reference register, while
``u_distributor.ready_q`` captures at its early arrival, so the 5%
derates on about 490 ps of tree put the two clocks 59 ps apart although
both registers sit near the mean arrival.

The path from ``u_register_file.reg_response`` into
``u_axi_slave.read_response`` carried 15 hold buffers, 550 ps at SS.
They were put in for shift mode. The tck tree took the AXI clock mux as
one of its sinks and fed it through a branch of its own, 184 ps at FF,
while the core clock mux takes tck at the port:

.. code-block:: text

   154.5 ^ clkbuf_7_0__f_tck/Y (BUFx4_ASAP7_75t_R)
   184.4 ^ clkbuf_leaf_0_tck/Y (BUFx4_ASAP7_75t_R)
   195.6 ^ u_axi_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
   444.5 ^ u_axi_slave.read_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

In shift mode every path from a core register into the AXI slave then
had to be padded by about 200 ps at FF.

``scan_en`` and ``test_mode`` are constant in every mode, so timing
computes no slew on their nets and repair leaves them alone. In run 007
the branch of ``scan_en`` to engines 3 and 7 ran 316 um from a BUFx3.

The bump column at x = 225 um lay 3.4 um inside the die, so its VSS
landings reached 4.6 um past the east edge.

2 Fix
=====

2.1 Die width
-------------

The floorplan now derives the die width from the bump landings as well
as from the engines. With a spine of 48 um the die would end at
228.36 um, the last bump column stands at x = 225 um, and its landings
reach 8 um east of it. The spine takes the difference.

==================  ===================  ===================
Item                Run 007              Run 009
==================  ===================  ===================
spine               48.006 um            52.650 um
die                 228.366 x 359.910    233.010 x 359.910
core                81,557 um2           83,223 um2
east landing edge   233.000 um           233.000 um
==================  ===================  ===================

The feed points of the drop analysis are unchanged, because the bumps
keep their places. The generator now stops when a point lies outside
the die. It refused the DEF of run 007 (24 points outside) and accepts
the new one.

2.2 Test clock into the AXI mux
-------------------------------

After the tree is built, the AXI mux takes tck from the port net, as the
core mux does, and the two buffers of the branch that fed it are
removed. axi_clk keeps its delay chain of run 007 (11 BUFx4 cells at
31.4 ps) for functional mode. Hold repair after the tree added 2,134
buffers and hold repair on the global routes 1,201, against 8,146 in
all in run 007.

2.3 Input stage clock
---------------------

After the tree, every register that a track port reaches with less
than 10 ps of setup slack at SS moves from its leaf net to a buffer
behind it. The buffer is of the slowest flavour that keeps the latest
register within 25 ps of the mean at SS, and a leaf whose registers
launch paths with less than 45 ps of slack stays as it is.

.. code-block:: text

   input stage: 9 registers of clknet_leaf_20__03931_ behind BUFx4f_ASAP7_75t_SL, 18.9 ps later, 20.4 ps past the mean at SS
   input stage at slow: 18 registers, 5 buffers, 20.2 to 24.2 ps from the mean of 506.8 ps
   input stage at fast: 18 registers, 5 buffers, 9.5 to 11.1 ps from the mean of 283.1 ps

The limit of 25 ps keeps these registers inside the 30 ps that the
clocks check allows. The gap between the reference register and
``ready_q`` fell from 59 ps to 40 ps.

2.4 Nets into the engines
-------------------------

After repair on the global routes, every net into an engine whose loads
lie more than 100 um from its driver gets a chain of BUFx4f repeaters,
one for each 100 um, on the line from the driver to the loads. The step
was tried on the layout of run 007, where it split the 316 um branch of
``scan_en`` into three parts. In this layout no net into an engine
reaches that far, and no repeater was placed.

2.5 Routing
-----------

The first global route of this netlist left one M3 edge over the
adjusted capacity, by one track, beside the north east corner of engine
1 at the mouth of the middle west channel. The M3 adjustment was
lowered from 0.15 to 0.10, the value of M5 to M7, and the global route
then ended without overflow. The route stage now stops on every marker
of the detailed router, since no bump landing lies outside the die.

3 Results
=========

The layout is built from the netlist with the core resets held in test
mode (10,229 cells, 2.6% SLVT) and from the engine of run 008. The
table gives the figures at the end of each stage. Setup is the worst
slack at SS and hold the worst at FF, over all three modes. Placement
is timed with ideal clocks at SS alone, the clock tree and global
route by estimates, and the final row by extraction. Area is the
design area against the 83,223 um2 core.

=========================  ========  ==========  ========  ========  ===  ==========  ===========
Stage                      Setup     TNS         Hold      Overflow  DRC  Area        Utilization
=========================  ========  ==========  ========  ========  ===  ==========  ===========
placement                  +4.8 ps   0           -7.0 ps   2 edges   n/a  57,290 um2  69%
clock tree                 -81.6 ps  -2,117 ps   +8.5 ps   n/a       n/a  57,421 um2  69%
global route, unrepaired   -80.6 ps  -2,246 ps   +1.0 ps   0         n/a  57,421 um2  69%
global route, repaired     -34.7 ps  -185 ps     +7.4 ps   0         n/a  57,607 um2  69%
detailed route, extracted  -18.9 ps  -46.7 ps    +4.9 ps   0         0    57,607 um2  69%
=========================  ========  ==========  ========  ========  ===  ==========  ===========

The signal wiring is 446,658 um long with 250,655 vias. The
incremental global route after repair left five edges over the
adjusted capacity, each with free tracks, and the detailed route
cleared them.

The table compares the routed top with run 007.

==============================  =============  =============
Item                            Run 007        Run 009
==============================  =============  =============
setup at SS, extracted          -61.8 ps       -18.9 ps
TNS                             -2,566 ps      -46.7 ps
hold at FF                      +6.7 ps        +4.9 ps
reg_response into AXI slave     -31.5 ps       +357.4 ps
hold buffers                    8,146          3,335
router markers                  3              0
==============================  =============  =============

.. image:: ../doc/images/svx_top_route.png

4 Worst paths
=============

Five endpoints miss setup at SS in sign-off. The table gives the flow's
extracted slack and that of sign-off.

==============================================  ========  ========  ==========================
Path                                            Flow      Sign-off  Cause
==============================================  ========  ========  ==========================
``scan_in[31]`` to ``g_engine[7]``              -9.1 ps   -25.7 ps  engine clocked 280 ps
                                                                    early, 300 um from the pin
``trk0_data[32]`` to ``u_distributor``          -18.9 ps  -24.9 ps  eleven gates after the
``.ready_q[1]``                                                     port
``scan_in[15]`` to ``g_engine[3]``              n/a       -15.5 ps  as ``scan_in[31]``
``trk1_valid`` to ``u_distributor``             n/a       -15.5 ps  track port
``.word_q[116]``
``trk1_data[27]`` to ``u_distributor``          n/a       -2.3 ps   track port
``.mask_q[9]``
==============================================  ========  ========  ==========================

The scan ports take the track budget of 470 ps in functional mode. The
engines' clock pins are reached about 280 ps before the top's mean
arrival, because the tree balances their insertion delay, and the scan
pins lie on the south edge, so the scan inputs of the engines at the
north end cannot meet that budget by wire alone.

5 Sign-off
==========

Sign-off was run with ``--only
slack,electrical,clocks,routing,placement,grid,macros`` on the final
DEF and GDS, with the committed feed points, which the generator
rebuilt unchanged:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  macros       7 of 7 items passed, 268 s
   PASS  electrical   19 of 19 items passed, 340 s
   FAIL  slack        61 of 63 items passed, 340 s
           fail setup/func/SS: -0.025741 ns (at least 0), scan_in[31] to g_engine[7].u_engine/scan_in[3]; 5 of 7720 endpoints miss, by 0.08393 ns in all
           fail setup/bist/SS: -0.025741 ns (at least 0), scan_in[31] to g_engine[7].u_engine/scan_in[3]; 5 of 7720 endpoints miss, by 0.08393 ns in all
   PASS  routing      6 of 6 items passed, 405 s
   PASS  clocks       27 of 27 items passed, 998 s
   SIGNOFF FAIL svx_top (not signed off): 6 passed; failed: slack; ...

The table gives the sign-off figures against run 007.

=========================  ==============  ==============
Figure                     Run 007         Run 009
=========================  ==============  ==============
setup slack at SS          -64.0 ps        -25.7 ps
failing endpoints          86              5
hold slack at FF           +7.1 ps         +4.2 ps
slew faults                52 pins         0
die area                   82,192 um2      83,863 um2
wire length                468,528 um      446,660 um
=========================  ==============  ==============

6 Open points
=============

Sign-off still fails setup at SS by up to 25.7 ps on five endpoints.
The scan paths of the north engines could be closed by placing each
engine's scan pins on the edge nearest to it, or by a functional budget
of the scan ports that follows the engines' clock, which is a change of
the constraints. The ready and word paths need either more of the clock
window than 25 ps or fewer gates after the port.

Sign-off reads these paths 6 to 17 ps worse than the flow's extraction.
The global route of this run ended at -34.7 ps, not within the 10 ps
aimed for. A first pass of the same flow on the netlist before the
reset change ended at -10.6 ps there and -6.5 ps after routing, with
-1.3 ps of hold. Its sign-off was stopped when the netlist changed
under it, so only this layout was judged.

The repeater step placed nothing here, so the slew of ``scan_en`` into
the engines rests on the buffers that placement put in, and its return
path (a leaf with no buffer that fits) has not run. Equivalence of the
routed netlist, drop, power, DRC and LVS of the top were not run.
