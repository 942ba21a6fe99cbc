.. ====================================================================
.. 004_top_spine_fences.rst: hit-bus fences kept to the spine's centre
.. ====================================================================

######################################
Run 004: hit-bus fences in the bundle
######################################

1 Cause
=======

Runs 002 and 003 show two sources of horizontal demand at the mouth of
the middle west channel. The track words leave the channel there, and
the cells at the west edge of the spine, beside the engines' pins,
took the tracks they need to turn. In run 002 the hit-bus flops lay
loose at the spine's middle and north end, because the scan swap had
dropped them from their fences, and their wires added to both spots.
The fences as written spanned the whole spine, so that once they held
again the middle stage would have filled the mouth itself.

2 Fix
=====

All changes of this run are kept in the flow:

* the scan swap keeps each flop in the group of its fence;
* each hit stage is fenced into the 26 um bundle between the spine's
  inner power columns, 40 um high, at the north end, the middle and the
  south end, which leaves the outer 11 um of the spine on each side to
  the engines' pins and the channel traffic;
* cells that placement and repair leave inside a fence join its group
  before legalization;
* repair runs a second time on the legal placement.

The input stage is not fenced (run 003). The placer spreads the word
registers along the channel and keeps the ready, take and mask
registers at the spine's west edge, 20 um below the mouth. Global routing of the placement then
leaves two overflowing edges:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   worst slack max 24.6
   worst slack min -6.4

3 Ready path
============

The worst path of the top is still the ready decision. It meets timing
at placement, but only by 2.6% of the period:

.. code-block:: text

               470.0  470.0 v input external delay
     1    6.5   18.6  488.6 v trk0_data[31] (in)
     1    8.9   31.4  520.0 v max_length11134/Y (BUFx6f_ASAP7_75t_SL)
     6   12.2   31.6  551.5 v rebuffer523/Y (BUFx6f_ASAP7_75t_SL)
    11    9.1   32.9  584.5 v fanout11150/Y (BUFx12f_ASAP7_75t_SL)
     3    1.7   28.5  613.0 v _14136_/Y (AO22x2_ASAP7_75t_SL)
     ...
     1    0.7   18.7  863.8 ^ remap11844/Y (AO31x2_ASAP7_75t_SL)
                      888.4   data required time
                       24.6   slack (MET)

The table splits the 393.8 ps from the pin to the register.

========================================  ========  =======
Part                                      Delay     Share
========================================  ========  =======
pin, 100 um of wire and three buffers     114.5 ps  29%
phi comparison and arbitration, 11 gates  279.3 ps  71%
========================================  ========  =======

The logic alone takes two thirds of the 418 ps that the port budget
leaves, and the wire cannot be shortened further without the fence of
run 003, which overflows the channel. The clock tree and routing will
take part of the 24.6 ps. Registering the port words before the phi
comparison, so that ready is decided from registered data, would take
this path off the port budget. That is a change of the RTL and was not
made.

4 Results
=========

The table compares the earlier top placement with this run.

==========================  ===================  ===================
Item                        Earlier placement    Run 004
==========================  ===================  ===================
die                         256.014 x 359.910    228.366 x 359.910
WNS, slow corner            -329.3 ps            +24.6 ps
TNS                         -13,983.4 ps         0
worst hold, ideal clock     not recorded         -6.4 ps
overflowing gcell edges     515 (938 tracks)     2 (2 tracks)
movable cell area           2,738 um2            2,690 um2
==========================  ===================  ===================

The floorplan check passes on the placed DEF with the engine's LEF.
The whole die shows the placement density, and the middle shows the
cells at the channel mouths.

.. image:: ../doc/images/svx_top_place.png

.. image:: ../doc/images/svx_top_place_middle.png

5 Open points
=============

The first legalization still moves a cell up to 49.6 um, which the
second repair round recovers. Hold is by ideal clocks and is left to
the clock tree stage. Placement was not taken further than global
routing, and the early sign-off check was not run, because the
configurations of both levels do not exist yet.
