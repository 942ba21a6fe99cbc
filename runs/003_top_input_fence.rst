.. ====================================================================
.. 003_top_input_fence.rst: input stage fenced in the west channel
.. ====================================================================

#####################################
Run 003: input stage in the channel
#####################################

1 Change
========

The cells on paths from the track pins to registers were found by a
walk forward from ``trk0_*`` and ``trk1_*`` through combinational cells,
and fenced into the middle west channel by the pins. From this run on,
the scan swap keeps every flop in the group of its fence, and the hit
stages are fenced into the 26 um bundle at the spine's centre. Four
variants were placed.

The first fence held the whole cone (1,327 cells, 214.8 um2) over the
whole channel. Legalization keeps every cell outside a group out of its
fence, so the inverters behind the word registers and the repair
buffers in the channel were pushed up to 87 um away:

.. code-block:: text

   max displacement           87.1 u
        2   15.8  193.3  163.4  163.4 v u_distributor.word_q[106]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        1   30.0  483.9  281.0  444.4 ^ _11626_/Y (INVx1_ASAP7_75t_R)
                               -333.0   slack (VIOLATED)

Cells that placement and repair leave inside a fence now join its group
before legalization. That gave -152.3 ps, so a second round of repair
now follows legalization. With the fence cut to the 50 um that its
cells need at 45% and this second round, timing was met, but the
channel itself overflowed along its length:

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 313% near (47.9, 171.0) um.
   With 8246 tracks over 115% and 985 gcell edges short of free tracks ...

The last variant fenced only the logic behind the ready, take, mask and
event registers (975 cells, 142.9 um2, 33 um), and left the word
registers free. The worst path gained 23 ps over run 004, but the
channel still overflowed, with 789 edges short and up to 231% near
(30.8, 171.0).

2 Cause
=======

Nothing crosses an engine column horizontally, so every horizontal wire
between the west pins and the spine runs in the 11.6 um of the channel.
The raw words fill a share of those tracks whichever way the input
stage is placed. A fenced logic block adds its own wiring, which in a
strip 10.5 um high runs mostly horizontally, and the tracks run out.

3 Results
=========

The table gives the two variants that met timing.

==========================  ===================  ===================
Item                        Whole cone, 50 um    Decision, 33 um
==========================  ===================  ===================
WNS, slow corner            +28.2 ps             +47.6 ps
TNS                         0                    0
worst hold, ideal clock     -7.1 ps              -6.8 ps
gcell edges short           985                  789
movable cell area           2,750 um2            2,722 um2
==========================  ===================  ===================

The input fence was dropped. The fence inheritance in the scan swap,
the adoption of cells inside fences and the second repair round were
kept.
