.. ====================================================================
.. 005_engine_route.rst: engine clock tree, routing, GDS and views
.. ====================================================================

##############################################
Run 005: engine clock tree, routing and GDS
##############################################

1 Cause
=======

The engine stood at placement (run 001), timed at the slow corner with
ideal clocks, and the top still read views of that placement. The
engine had no clock tree, its ports had no buffers, and nothing had been
routed. The routed database, GDS and timing views at three corners are
what the top and the sign-off need.

2 Flow
======

2.1 Clock tree
--------------

The clock tree stage puts a BUFx2 on each of the 415 signal ports,
because sign-off wants a buffer at every port and the placement left
them on logic gates. The clock pins of
the four SRAMs are disconnected before the tree is built. Afterwards
each SRAM gets a buffer of its own, fed from the net that feeds the leaf
buffer nearest its pins, so the SRAMs hang on the register tree and not
on a macro tree of their own. The tree is built with a skew bound of
25 ps. The gated branch of ``u_config.u_config_gate.u_icg`` (577
registers) got its own buffers, and the stage stops if a clock gate
drives its registers directly.

.. code-block:: text

   [INFO CTS-0018]     Created 157 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 5.
   [INFO CTS-0901]  Latency 195.0 - 201.5 ps, skew 6.6 ps, largest slew at a register 37.6 ps, wire 3580 um

The mode constraints are then read again with the tree marked as built,
so the port budgets count from the mean register arrival. Setup and
hold are repaired in six scenes at once: the functional, shift and BIST
modes, each at the slow (SS) and fast (FF) corner, with the typical SRAM
views in both. The hold margin is 5 ps. Hold repair added 326 buffers
at this stage and 233 more on the global routes.

2.2 Global route
----------------

Signals route on M2 to M6 and the clock on M4 to M6, with M1 reached
only for pin access. A first global route with adjustments of 0.20 on
M2 to M5 and 0.30 on M6 left two edges over capacity, both at the west
edges of the merge banks where the port wires pass over them on M5 and
M6. With 0.10 on M5 and M6 one M3 edge at the south-west corner of the
upper bank stayed over by one track. The die uses about a quarter of its
tracks, so the adjustments are now 0.20 on M2, 0.15 on M3 and M4 and
0.10 on M5 and M6, and the global route ends without overflow:

.. code-block:: text

   Total           795535        194148           24.40%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (38.8, 55.9) (41.0, 58.1) um: 114% of what detailed routing can fill; 0.8% of the die is above 100%.
   global route overflow: 0 edges

The router accepts edges over the adjusted capacity while real tracks
remain, and the database still held three markers of the placement's
trial route. The stage therefore clears those markers, counts the new
ones and stops on any.

Setup and hold are repaired again on the global routes, and the stage
stops before the detailed route if setup is below -10 ps or hold below
-2 ps. Fill and decap cells of all three threshold flavours go in before
the detailed route. The kit has no metal fill rules and no antenna
rules, so there is no metal fill, and the antenna check has nothing to
find.

2.3 Detailed route
------------------

The first detailed route did not close. All 327 markers stood at the
west edge of the two merge banks:

.. code-block:: text

   Violations left: 116 Metal Spacing on M4, 87 Lef58SpacingEndOfLine on M4, 52 Short on M4, 40 Lef58EolKeepOut on M4, ...
     18 at ( 73.37 4.33 ) - ( 73.43 5.58 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 327 violations are left after 5 rounds; this layout does not close.

The bank pins are 24 nm squares on M4 at the macro's west edge, and the
bank's own M4 supply bars start 24 nm east of them. The router entered
the pins by a via from the M5 track at the pin's east edge, and the M4
enclosure of that via reached the supply bars. An M5 routing
obstruction over the first 120 nm of each bank leaves the pins to be
entered on M4 from the west. With it the route is clean after five
iterations, in 9 s of wall time on 4 threads. The stage now stops if
any marker is left.

2.4 GDS and views
-----------------

The GDS is streamed from the final DEF with the kit's layer map, and
the standard cells are taken from the kit's GDS of the R, L and SL
flavours. The kit has no layout for ``fakeram7_128x64`` and
``fakeregfile_128x64``, which stay empty cells and are the only cells
allowed to. The 452 port shapes, which the DEF reader puts on datatype
251, are copied to datatype 0, where the DRC deck reads metal.

The engine's LEF and a Liberty view for each of SS, TT and FF are
written from the routed database with extracted parasitics, each corner
in a session of its own, from copies of the constraints without
``set_driving_cell``. They lie in ``build/pd/svx_engine/routed``. The
clock-to-output of ``req_valid`` at the smallest load reads 381 ps in
the SS view, 256 ps in the TT view and 186 ps in the FF view.

3 Results
=========

The table gives the figures at the end of each stage. Setup is the worst
slack at SS and hold the worst at FF, over all three modes. Placement is
timed with ideal clocks at SS alone, the clock tree and global route by
estimates, and the final row by extraction. Area counts every cell but
fill, with taps and macros, against the 6,632 um2 core.

=========================  =========  =====  ========  ========  ===  =========  ===========
Stage                      Setup      TNS    Hold      Overflow  DRC  Area       Utilization
=========================  =========  =====  ========  ========  ===  =========  ===========
placement (run 001)        +38.5 ps   0      +0.9 ps   3 edges   n/a  3,951 um2  60%
clock tree                 +23.2 ps   0      +6.7 ps   n/a       n/a  4,034 um2  61%
global route, repaired     +14.5 ps   0      +8.4 ps   0         n/a  4,054 um2  61%
detailed route, extracted  +19.8 ps   0      +8.3 ps   0         0    4,054 um2  61%
=========================  =========  =====  ========  ========  ===  =========  ===========

The routed engine contains 19,558 instances besides 1,126 taps and
20,563 fill and decap cells, among them 161 clock buffers, 415 port
buffers and 559 hold buffers. The signal wiring is 111 mm long.

The worst setup path runs from ``u_helix.product_p_cct_high[0]``
through 23 cells of the helix sum to ``u_helix.helix_z[19]`` and is
logic bound. The worst hold path is a scan path, from the QN of
``u_range.partial_zc_high[0]`` straight into the SI of
``u_range.partial_zc_high[10]``, timed alike in the functional and shift
modes:

.. code-block:: text

   u_helix.helix_z[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1062.83 1043.03   19.80 (MET)
   u_range.partial_zc_high[10]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  108.94  117.23    8.29 (MET)

The sign-off configuration of the engine has no ``[files]`` section and
no ``[[mode]]`` entries yet, so its own run of slack, electrical, clocks
and routing could not start:

.. code-block:: text

   ERROR routing      0 of 1 items passed, 0 s
           error run: the configuration has no files.odb (the routed database; files.def serves too)
   ERROR slack        0 of 1 items passed, 0 s
           error run: each [[mode]] needs a name of its own and its sdc files
   SIGNOFF FAIL svx_engine (not signed off): 0 passed; failed: routing, slack, clocks, electrical; ...

A scratch configuration outside the repository, which includes that
file and adds the three modes and the files below, passed all four
groups on the same layout:

.. code-block:: toml

   [files]
   synth = "build/synth/svx_engine/svx_engine.v"
   def   = "build/pd/svx_engine/6_final.def"
   gds   = "build/pd/svx_engine/6_final.gds"

The sign-off figures of that run are in the table below.

=======================  ==========================================
Figure                   Value
=======================  ==========================================
setup slack at SS        +26.9 ps (functional and BIST modes)
hold slack at FF         +8.3 ps (every mode)
hold slack at TT         +12.5 ps
mean clock latency, SS   184 ps
clock skew               11.0 ps
port skew                5.6 ps
clock slew               25.0 ps
router violations        0
wire length              111,254 um
=======================  ==========================================

The flow's own extracted figures (+19.8 ps setup, +8.3 ps hold) lie
within 7 ps of these. A second run of the scratch configuration read the
GDS and the placement:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 8 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  lvs          7 of 7 items passed, 57 s
   PASS  drc          3 of 3 items passed, 512 s
           note: the deck ran on 36 of the die's 72 windows; --seed draws others

.. image:: ../doc/images/svx_engine_route.png

4 Open points
=============

The SRAM clock pins are clocked later than the registers. At SS the
late latency at ``u_bank0.u_macro/rclk`` is 243 ps, against a register
mean of 184 ps, because each SRAM's buffer drives 25 fF a clock pin.
Setup and hold are met with it, and sign-off does not count macros in
its clock checks. A stronger SRAM buffer would bring them closer.

Equivalence of the routed netlist, the macro views, drop and power were
not run, and the DRC deck read half of the die's windows. The top has not yet been built from the routed
views in ``build/pd/svx_engine/routed``, and its clock tree must allow
for their latency.
