.. ====================================================================
.. 002_top_repair.rst: top placement with repair and new engine views
.. ====================================================================

###################################
Run 002: top placement with repair
###################################

1 Cause
=======

The earlier top placement missed setup by 329.3 ps on the path from
``trk1_data[27]`` to ``u_distributor.ready_q[1]``. About 300 ps of it
was the 101 um from the west pins to the input stage at the spine,
through five buffers that split a fanout of 22, and 413 ps was the phi
comparison and arbitration behind them. That placement had no timing
repair, and 515 gcell edges overflowed at the mouth of the middle west
channel.

2 Change
========

This run reads the engine's views from run 001, so the die is 27.6 um
narrower and the channels 14 um shorter. The views are written from
copies of the engine constraints without ``set_driving_cell``, one
corner per session. Placement repairs design rules and setup before
detailed placement, as in run 001.

Setup repair closed the track paths from the pins:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -216.118 |    -8345.2 |    100 | u_distributor.ready_q\[1\]$_DFF_P_/D
       final |     889 |   17615 |      716 |      0 |    31 |    +0.0% |    0.786 |        0.0 |      0 | scan_out[31]

The congestion stayed at the west edge of the spine beside the channel
mouth, and a second spot appeared at the north end where the hit bus
enters:

.. code-block:: text

   [INFO GRT-9010] 635 gcell edges exceed the adjusted capacity by 847 tracks; all have free tracks.

The floorplan DEF holds the three hit-bus fences, but the scan DEF holds
none. The scan swap destroys each flop and creates its twin, and the
twin did not inherit the flop's group. The hit-bus stages were
therefore placed freely in this run and in the earlier one.

3 Results
=========

The table compares the earlier top placement with this run.

==========================  ===================  ===================
Item                        Earlier placement    Run 002
==========================  ===================  ===================
die                         256.014 x 359.910    228.366 x 359.910
WNS, slow corner            -329.3 ps            +0.7 ps
TNS                         -13,983.4 ps         0
worst hold, ideal clock     not recorded         -3.0 ps
overflowing gcell edges     515 (938 tracks)     635 (847 tracks)
movable cell area           2,738 um2            2,669 um2
==========================  ===================  ===================

4 Open points
=============

The run was kept for the record only. The fence loss is mended in the
scan swap from run 003 on.
