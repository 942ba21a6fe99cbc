.. ====================================================================
.. 021_hold_extraction.rst: via resistance in the clk to axi_clk hold
.. ====================================================================

###############################################################
Run 021: via resistance behind the clk to axi_clk hold readings
###############################################################

1 Cause
=======

The repair stage pads hold to 10 ps, because flat timing once read the
path from ``u_reset_control.core_sync_delay_n`` (clk) to
``u_reset_control.axi_view_n`` (axi_clk) at -0.8 ps at SS, about 6 ps
below the stage's own reading. That flat check did not read the
sign-off's parasitics. It read the top and engine SPEF that
``scripts/check_database_views.tcl`` extracts from the router's
databases.

That script reads the database and then sources the platform's
``setRC.tcl`` before it extracts. No Liberty file is read in its
session, so the session's resistance unit is the ohm, while every
flow stage has read the ASAP7 libraries first and works in kilohms.
The via lines of ``setRC.tcl`` (``-resistance 1.72E-02`` for V1 and so
on) therefore set the cut layers to 0.0172 ohm instead of 17.2 ohm.
The router's extraction takes wire resistance from the rules file and
via resistance from the database's cut layers, so the wires stay right
and the vias lose almost all their resistance. Table 1 gives the cut
resistances that each extraction used.

======  ===================  ===================  ==============
Layer   Database of run 016  Views script         Sign-off
======  ===================  ===================  ==============
V1-V3   17.2 ohm             0.0172 ohm           17.2 ohm
V4-V5   11.8 ohm             0.0118 ohm           11.8 ohm
V6-V7   8.2 ohm              0.0082 ohm           8.2 ohm
V8      6.3 ohm              0.0063 ohm           6.3 ohm
V9      0                    0                    6.3 ohm
======  ===================  ===================  ==============

Every flow stage calls ``set_parasitic_layers`` after its libraries, so
the databases of both levels hold the kit's values, and the repair
stage extracts with them. The sign-off sets the same values on V1 to
V8 before its own extraction. Signals and clocks stop at M7, so V9 does
not matter. Over the whole top the views script's SPEF holds 10.39 Mohm
of resistance, against 14.41 Mohm in the router's and 14.57 Mohm in the
sign-off's, with the same capacitance as the router's (78.6 pF).

The launch side of this path runs through ten clock tree nets on M4 to
M7, from ``clkbuf_0__03692_`` to ``clkbuf_leaf_19__03692_``, each with
via stacks at its buffers. The capture side is the axi_clk delay chain
of eleven BUFx4 cells with short nets, and then only two tree nets.
Without via resistance the clk latency at the launch register falls by
13.5 ps, the data path by 0.5 ps and the axi_clk latency at the
capture register by 2.9 ps, so hold falls by 11.1 ps on the layout of
run 016. The layout repaired to 5 ps, on which 6 ps was read, was not
kept.

The flat check has read the sign-off's SPEF since commit 823fe8b, and
that SPEF carries the cut resistances. On this path it now reads 2.2 ps
more hold than the repair stage. That rest comes from OpenROAD's
extraction against the router's, which differ by up to 14% in the
capacitance of single nets.

The other candidates were each measured and found not to matter on
this path.

* The sign-off's SS, TT and FF SPEF files are the same file, byte for
  byte, and the router extracts one model of the rules for both of its
  scenes. Neither side scales parasitics by corner.
* Both sides read the same constraints with 5% early and late derates
  on cells and nets. The SRAM derate of 10% is not on this path.
* Clock reconvergence pessimism is 0, because clk and axi_clk are
  created on separate ports and share no pin.
* OpenSTA with the engine's slow Liberty view read the same slack to
  0.01 ps as OpenSTA with the eight engine netlists and their SPEF. An
  engine SPEF with or without via resistance made no difference either.
* The router's timer and OpenSTA differ by 0.56 ps on the same SPEF, in
  the capture latency.
* The repair stage's extraction handed directly to the timer and the
  same extraction written as SPEF and read back give the same slack.

2 Readings
==========

All readings are of the run 016 top at SS in functional mode, with
propagated clocks and 8 ps of hold uncertainty. The OpenSTA runs link
the top's sign-off netlist with the run 016 engine's netlist and read
the router's extraction of that engine on each copy, as the flat check
does with the engine's sign-off SPEF. Table 2 gives the parts of the
path in each reading.

==============================  ========  ========  ========  =======  ========
Reading                         Launch    Data      Capture   Hold     Slack
                                latency   (ps)      latency   time     (ps)
                                (ps)                (ps)      (ps)
==============================  ========  ========  ========  =======  ========
repair stage, router            443.10    145.99    536.44    1.86     +42.79
router, cuts of views script    429.59    145.56    533.62    1.87     +31.66
OpenSTA flat, router's SPEF     443.15    145.99    537.06    1.85     +42.23
OpenSTA flat, views script      429.67    145.51    534.19    1.86     +31.13
OpenSTA flat, sign-off SS.spef  446.31    143.83    535.74    1.93     +44.47
==============================  ========  ========  ========  =======  ========

The second row is the repair stage's session with the cut layers set
as the views script leaves them, and it reproduces the fourth row to
within the timers' difference. Table 3 splits the path delays of the
three OpenSTA runs into wire and cell delay.

====================  ==============  =============  ============
Part (ps)             Router's SPEF   Views script   Sign-off
====================  ==============  =============  ============
launch clock wires    54.33           42.09          56.68
launch clock cells    386.62          385.40         387.41
data wires            2.57            1.89           3.01
data cells            143.42          143.64         140.84
capture clock wires   7.62            4.63           8.23
capture clock cells   525.92          526.11         524.11
====================  ==============  =============  ============

Table 4 compares the nets of the path that carry more than 1 fF. Each
cell gives the capacitance (fF), the resistance from the driver to the
pin on the path (ohm) and OpenSTA's wire delay at that pin (ps).

=========================  =====================  =====================  =====================
Net                        Router's SPEF          Views script           Sign-off
=========================  =====================  =====================  =====================
clknet_0__03692_           11.90 / 1353 / 8.68    11.90 / 1187 / 7.80    12.95 / 1360 / 9.38
clknet_2_0_0__03692_       10.82 / 1158 / 6.92    10.82 / 991 / 6.10     11.05 / 1164 / 7.59
clknet_3_0_0__03692_       21.35 / 1362 / 9.40    21.35 / 1179 / 7.79    21.93 / 1369 / 9.75
clknet_4_0__f__03692_      16.37 / 765 / 4.93     16.37 / 598 / 3.41     16.68 / 772 / 4.96
clknet_5_0_0__03692_       2.67 / 549 / 1.48      2.67 / 398 / 1.10      2.41 / 555 / 1.44
clknet_6_0_0__03692_       25.57 / 1183 / 8.41    25.57 / 953 / 6.34     25.27 / 1192 / 8.63
clknet_7_0__f__03692_      20.31 / 1029 / 7.27    20.31 / 846 / 5.48     19.95 / 1037 / 7.63
clknet_leaf_8__03692_      17.39 / 631 / 5.40     17.39 / 464 / 3.44     17.01 / 638 / 5.50
clknet_9_1__f__03692_      8.32 / 221 / 1.32      8.32 / 93 / 0.36       7.71 / 226 / 1.30
clknet_leaf_19__03692_     3.24 / 351 / 0.40      3.24 / 247 / 0.24      2.78 / 353 / 0.37
net6676 (data)             5.49 / 644 / 2.44      5.49 / 500 / 1.86      5.15 / 649 / 2.88
_03690_ (capture)          4.83 / 918 / 3.47      4.83 / 744 / 2.75      4.55 / 926 / 4.02
clknet_0__03690_           9.30 / 380 / 2.21      9.30 / 230 / 1.10      9.64 / 385 / 2.27
clknet_leaf_1__03690_      3.08 / 342 / 1.14      3.08 / 204 / 0.61      2.71 / 347 / 1.13
=========================  =====================  =====================  =====================

In the views script every net of Table 4 keeps its capacitance and
loses 100 to 230 ohm, which is its share of vias. The twelve nets of the axi_clk
delay chain hold 0.05 to 0.32 fF each and add under 1 ps in every
reading.

OpenSTA's report on the sign-off's SPEF gives these lines for the two
registers and the slack::

          27.55    0.37  446.31 ^ u_reset_control.core_sync_delay_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         590.14   data arrival time
          23.09    1.13  535.74 ^ u_reset_control.axi_view_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          44.47   slack (MET)

On the views script's SPEF the same lines read::

          28.63    0.24  429.67 ^ u_reset_control.core_sync_delay_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         575.18   data arrival time
          23.04    0.61  534.19 ^ u_reset_control.axi_view_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          31.13   slack (MET)

The design's worst hold at SS in the repair stage's session is another
clk to axi_clk path, into ``u_axi_slave.read_data[21]`` at its scan
input. It reads +13.57 ps there, +2.14 ps with the cuts of the views
script, and +16.33 ps in the flat check on the sign-off's SPEF. At FF
the path of this record reads +36.61 ps in the repair stage and
+25.64 ps with the views script's cuts.

3 Proposed fix
==============

No change to the flow's extraction is needed, because its cut
resistances are already the sign-off's. The fix belongs in
``scripts/check_database_views.tcl``, whose extraction block reads::

    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
      set platform_dir $::env(FLOW_HOME)/platforms/asap7
      source $platform_dir/setRC.tcl
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $::env(CHECK_SPEF)
    }

The line ``source $platform_dir/setRC.tcl`` should be removed. The
database already holds the cut resistances, and the other values of
``setRC.tcl`` serve estimates only. Without that line the script's
extraction of the run 016 top gave the router's resistance and
capacitance on every net of the path (Table 4, first column), and
14.41 Mohm in all. This SPEF also goes into the hand-off
(``svx_top.spef`` and ``svx_engine/svx_engine.spef``) and into the
clock skew checks of both levels, which all read the vias at almost
0 ohm today. The flat check itself is not affected, since it reads the
sign-off's SPEF.

The comment above ``hold_margin`` in ``flow/top/eco.tcl`` gives the
6 ps as a gap between extractions. It should instead say that the gap
came from the views script's missing via resistance. The margin was
left at 10 ps. Sign-off read +7.3 ps of hold on run 016 (shift mode,
FF) with it, and no layout was built with a smaller margin.

4 Not checked
=============

The layout repaired to 5 ps was not kept, so the -0.8 ps and the 6 ps
were not reproduced. The mechanism was measured on run 016 alone. The
engine's sign-off SPEF that the flat check of run 016 read had been
replaced by a newer engine run before it could be copied, so the
engine was read from the router's extraction of the run 016 engine,
once with and once without via resistance. No SPEF was written with
the proposed change to the views script beyond the top of run 016, and
the skew checks and the hand-off were not run again. The 2.2 ps between
the router's and the sign-off's extraction was traced to net
capacitance but not further. Flat timing at FF was not run.
