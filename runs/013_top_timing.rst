.. ====================================================================
.. 013_top_timing.rst: top setup and hold closure
.. ====================================================================

#####################################
Run 013: top setup and hold closure
#####################################

1 Starting point
================

Sign-off's slack check on the top of run 011 failed setup at SS on 6 of
7,720 endpoints and hold in shift mode at SS on one::

    fail setup/func/SS: -0.023049 ns (at least 0), trk0_data[32] to u_distributor.ready_q[1]$_DFF_P_/D; 6 of 7720 endpoints miss
    fail hold/shift/SS: -0.004893 ns (at least 0), s_axi_wdata[13] to u_axi_slave.reg_wdata[13]$_DFFE_PP_/D

The other setup misses were the scan inputs of engines 3 and 7
(-12.4 ps and -9.9 ps) and two AXI paths into the register file.

2 Causes and fixes
==================

Table 1 gives each cause and its fix, in the order they were made. Each
step was judged on the flow's report after routing before the next.

=============================  ===============================  ===========================================
Miss                           Cause                            Fix
=============================  ===============================  ===========================================
scan inputs of the north       the functional constraints gave  the tester holds scan_in static outside
engines, -12.4 ps              the scan ports the track         shift mode and scan_en deselects every
                               streams' 470 ps budget, over     chain head, so the ports are bounded to one
                               300 um from the south edge       core period like the resets (commit
                                                                aa9bdca); the scan check proves that each
                                                                scan_in reaches one SI pin only
track ready, -23.0 ps          125 ps of buffers fanned each    the sector is the top three bits of phi0,
                               phi0 bit out to 32 margin        and one comparison of the 13-bit offset
                               comparators                      with each threshold remains per stream
                                                                (commit e2ba16c, after RTL freeze, for this
                                                                report)
AXI paths into the register    hold repair padded ends that     hold repair pads only the ends under its
file, -31.1 ps after routing   already met hold, 9,900 hold     margin (commits 249353c, f82707f)
                               buffers in all, several on the
                               shared start of these paths
shift-mode hold at the AXI     left after the detailed route    a repair stage on the routed database
write data, -7.4 ps; 55 slew                                    repairs slew, hold (to 10 ps) and setup,
or load misses                                                  relegalizes only new and resized cells and
                                                                routes their nets again (commit 43f478f)
=============================  ===============================  ===========================================

3 Results
=========

Table 2 gives the flow's figures on the routed top after each step, at
SS for setup and over every mode and corner for hold.

===================================  ==========  ========  =========
Layout                               Setup (ps)  TNS (ps)  Hold (ps)
===================================  ==========  ========  =========
run 011                              -30.8       -145.6    -3.8
scan bound, sector RTL, engine of    -31.1       -167.1    +7.0
run 012
hold repair on missed ends only      +30.4       0         -4.5
M8 and M9 grid of run 014, routed    +21.8       0         -7.4
after the repair stage (hold 5 ps)   +10.1       0         +5.7
after the repair stage (hold 10 ps)  +8.3        0         +10.1
===================================  ==========  ========  =========

On the layout of the second row the database held 4,120 hold buffers,
1,507 of them from the last hold repair at global route, which found 94
ends under its margin of 5 ps. With ends that meet the margin left
alone, the same repair added 145 (a trial from the same clock tree
database). The counts of about 9,900 and 4,615 in two commit messages
counted lines of the DEF, about three for each buffer.

Sign-off's slack and electrical checks on the layout repaired with a
hold margin of 5 ps passed::

    PASS  electrical   19 of 19 items passed, 239 s
    figures: period_ns=0.94118 setup_slack_ns=0.014502 hold_slack_ns=0.001812

Only the two pending rows of the top's setup failed there, because
nothing failed under them any more, and the rows were removed.
