.. ====================================================================
.. 020_top_repair_buffers.rst: where the top's repair buffers are
.. ====================================================================

###########################################
Run 020: where the top's repair buffers are
###########################################

1 Cause
=======

The top's own logic is 9,497 cells at synthesis. It was recorded that
setup repair at the global route adds about 7,500 buffers to it. The
layout of run 016 was compared with the synthesized netlist, cell by
cell, with ``scripts/report_repair_buffers.py``. Each added buffer or
inverter is followed back through the added cells to its original
driver, and it is classed by the synthesized net that its tree
replaced. Hold buffers are told apart by the name that the router
gives them.

The buffers are added at placement, not at the global route. Table 1
gives the buffers and inverters that each stage holds beyond the
netlist and those that the stage itself added.

==============  ==========  =============  ==========  ===========  ===========
Stage           Components  Added, in all  This stage  Hold repair  Clock tree
==============  ==========  =============  ==========  ===========  ===========
2_scan          14,072      0              0           0            0
3_place         23,154      9,046          9,046       19           0
4_cts           26,043      11,919         2,947       1,879        227
5_global_route  26,258      12,127         211         2,088        227
6_final         118,334     12,484         357         2,113        227
==============  ==========  =============  ==========  ===========  ===========

The components of each DEF add up as the floorplan's 14,072 (the
netlist's cells with taps and end caps) less the cells that repair
removed, plus the added buffers and the 127 to 320 cells of rebuilt
logic. The global route
added 209 hold buffers and two others, and its setup repair only
resized cells::

    [INFO RSZ-0051] Resized 3529 instances: 2380 up, 0 up match, 112 down, 1037 VT
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO RSZ-0032] Inserted 90 hold buffers.

Most of the 9,046 come from timing-driven global placement, which keeps
its own repair passes, and the repairs after it added 729 and removed
833::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 742.895 um^2 (+61.19%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 19.362 um^2 (+0.99%)
    [INFO RSZ-0038] Inserted 173 buffers in 96 nets.
    [INFO RSZ-0059] Removed 833 buffers.
    [INFO RSZ-0040] Inserted 556 buffers.

At the clock tree stage 227 buffers went into the trees, 1,860 into
hold repair and 860 onto data nets, of which 835 are the port buffers.

2 Buffers by net class
======================

Table 2 gives the added buffers and inverters of each class at the
end of each stage, and the nets whose trees hold them at the global
route. Lengths are half perimeters of the driver and every pin that it
reaches through added buffers, at the global route's places.

==============  ======  ======  ======  ======  =====  =======  ======
Class           Place   Tree    Global  Final   Nets   HPWL     HPWL
                                route                  median   max
==============  ======  ======  ======  ======  =====  =======  ======
hit bus         2,728   3,294   3,294   3,294   2,034  64.3 um  220 um
distributor     2,617   2,618   2,620   2,719   529    103 um   341 um
request merger  1,329   1,413   1,409   1,562   728    76.5 um  182 um
AXI and test    2,246   2,381   2,382   2,462   766    76.2 um  464 um
other           107     107     107     107     98     6.4 um   198 um
clock tree      0       227     227     227     4      121 um   463 um
hold repair     19      1,879   2,088   2,113   633    6.9 um   322 um
total           9,046   11,919  12,127  12,484  4,792
==============  ======  ======  ======  ======  =====  =======  ======

The count follows the length of the nets. At placement every net that
reaches more than 50 um from its driver carries a buffer, and the
classes hold one buffer for every 33 to 44 um of half perimeter. Table
3 gives the largest groups at placement.

========================================  =====  =======  =============
Nets                                      Nets   Buffers  Reach median
========================================  =====  =======  =============
hit bus stages, north to south            1,791  2,728    73 um
track words to all eight engines          176    2,020    212 um
(``trk_word0``, ``trk_word1``)
table write bus to all eight engines      73     749      310 um
(``tbl_wdata``, ``tbl_index``,
``tbl_select``)
engine request data into the merger       374    681      91 um
scan enable from the south edge           1      227      367 um
scan inputs and outputs of the engines    62     280      145 to 188 um
========================================  =====  =======  =============

These distances are those of the floorplan. The hit bus enters at the
north edge and leaves at the south edge, 356 um of wire for each of its
320 bits, about 8.5 buffers a bit. The track words and the table write
bus each reach the whole height of both engine columns from one driver.
The test ports stand on the south edge and serve the north engines too.

The registers stand where their loads are. The word registers are at
the spine's middle (y 144 to 184 um), the hit stages in their fences,
and the request merger of the east engines in the middle east channel.
The table write registers are the exception, at y 33 to 58 um beside
the AXI slave, so that their bus reaches 320 um to engines 3 and 7.

3 Placement trials
==================

Two changes of ``flow/top/place.tcl`` were run from the snapshot's
``2_scan.odb`` with the snapshot's engine views, in a folder of their
own. The first discards the repairs of timing-driven global placement
(``-keep_resize_below_overflow 0``), so that repair runs only on the
finished placement. The second fences the 74 table write registers into
the spine's west strip at its middle (x 94.5 to 103 um, y 150 to
200 um). A third trial added ``-max_wire_length 300`` to the first
repair, after which the repair still found 2,171 long wires against
2,125. Table 4 gives the placement's figures, at the slow corner with
ideal clocks.

====================================  ==========  =======  ========  =======
Placement                             Components  Buffers  Setup     Hold
====================================  ==========  =======  ========  =======
run 016 flow, run again               23,154      9,046    +54.1 ps  -6.5 ps
placement repairs discarded           23,168      9,081    +56.4 ps  -5.7 ps
same, ``-max_wire_length 300``        23,124      n/a      +65.5 ps  -5.7 ps
table write registers at the middle   23,349      9,242    +33.2 ps  -6.2 ps
====================================  ==========  =======  ========  =======

With the placement repairs discarded, repair on the finished placement
put back 4,762 buffers for slew, load and 2,125 long wires, and setup
repair 4,518 more, so the buffers are demanded by the placed nets and
are not left over from an early placement. The fence cut the reach of
the table bus to about 180 um, but the tree still spans both columns
and the registers' inputs come from the AXI slave at the south edge.
It cost 195 cells, and setup lost 20.9 ps on a path within the
register file (``events[1]`` to ``events[31]``), whose logic the fence
drew apart. No trial cut the count by more than 0.2%, and
``flow/top/place.tcl`` is left as it was. No floorplan change is
proposed for the count, because the lengths in Table 3 follow from the
pin edges and from buses that serve all eight engines.

The one lever left is the repeater spacing. With the libraries' limit
of 320 ps and the platform's wire values, slew alone does not need a
buffer every 40 um. The repair's own cures of nets into or over the
engines and of long wires set that spacing, and the router's options
for them belong in the hook file. They were not tried here.

4 Unchecked
===========

The trials were taken to placement only. The clock tree and the global
route were not run on them, so the tree's figures of Table 4 are
missing. The third trial's DEF was overwritten before it was reported.
The classes come from rules on the netlist. A net is classed by the
blocks of the registers and ports that drive it, or by those that it
reaches where the drivers belong to several blocks, so a net on the
boundary of two blocks may fall in either. Ten added tie cells have no
driver and count as other. The hold class trusts the router's names of
hold buffers. Pin places come from the kit's cell LEFs and the engine's
LEF of run 016.

The report of run 016 was made with::

    python3 scripts/report_repair_buffers.py --netlist build/synth/svx_top/svx_top.v \
      --kit-lefs --lef SNAPSHOT/svx_engine/routed/svx_engine.lef SNAPSHOT/svx_top

A DEF of another design, or one whose registers are not the netlist's,
stops the report with exit code 1::

    report_repair_buffers: .../svx_engine/3_place.def: design svx_engine, netlist svx_top
