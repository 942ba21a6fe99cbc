.. ====================================================================
.. interface.rst: ports, registers and ordering of svx_top
.. ====================================================================

##########################################
dorchester-svx interface specification
##########################################

1 Ports
=======

The top ``svx_top`` has the ports below. Every input is driven by a
BUFx2_ASAP7_75t_R and every output loaded with 10 fF in every mode. The
delays are those of the specification limits, counted from the mean
clock arrival at the block's registers.

==========================  =====  ======  ========  ===========  ==========
Port                        Dir.   Width   Edge      Clock        Delay (ps)
==========================  =====  ======  ========  ===========  ==========
``clk``                     in     1       south     -            -
``rst_n``                   in     1       south     async        -
``trk0_data``               in     128     west      clk          470
``trk0_valid``              in     1       west      clk          470
``trk0_ready``              out    1       west      clk          470
``trk1_data``               in     128     west      clk          470
``trk1_valid``              in     1       west      clk          470
``trk1_ready``              out    1       west      clk          470
``req0_data``               out    64      east      clk          380
``req0_valid``              out    1       east      clk          380
``req0_ready``              in     1       east      clk          380
``req1_data``               out    64      east      clk          380
``req1_valid``              out    1       east      clk          380
``req1_ready``              in     1       east      clk          380
``hit_in``                  in     320     north     clk          420
``hit_out``                 out    320     south     clk          420
``axi_clk``                 in     1       south     -            -
``axi_rst_n``               in     1       south     async        -
``s_axi_*``                 both   -       south     axi_clk      940
``tck``                     in     1       south     -            -
``tms``, ``tdi``, ``tdo``   both   1       south     tck          -
``trst_n``                  in     1       south     async        -
``test_mode``, ``scan_en``  in     1       south     static, tck  -
``scan_in``, ``scan_out``   both   36      south     tck (shift)  -
==========================  =====  ======  ========  ===========  ==========

The AXI4-Lite signals are AWADDR (16), AWVALID, AWREADY, WDATA (32),
WSTRB (4), WVALID, WREADY, BRESP (2), BVALID, BREADY, ARADDR (16),
ARVALID, ARREADY, RDATA (32), RRESP (2), RVALID and RREADY, each with
the prefix ``s_axi_`` and in lower case. AWPROT and ARPROT are not
implemented.

2 Handshakes
============

Every stream port is valid/ready. A word moves on a rising edge of clk
at which both are high. ``trk*_ready`` and ``req*_valid`` are register
outputs. A request word, once valid, is held unchanged until it is
taken. A track word may be changed or withdrawn while ready is low.

The hit bus has no handshake. ``hit_out`` on edge n+3 equals ``hit_in``
sampled on edge n.

3 Ordering and collisions
=========================

Requests of different sources can meet on one engine, one module, one
register or one memory. The outcome of each case is given below, or it
is stated that the order is free.

============================  ==============================================
Case                          Outcome
============================  ==============================================
both streams send a track     The older word is served first. Words taken on
to one engine                 the same edge are served stream 0 first. The
                              later one waits at most 7 cycles, and its
                              latency stays within 20 cycles.
a shared track                It takes a slot in both engines, in either
                              order, and each engine maps only the windows
                              in its own sector. A waiting shared track
                              holds its claim on an engine against younger
                              words.
tracks of one event on one    The entry is the union (minimum of the lows,
module, any order             maximum of the highs) of every window kept for
                              the module. The result does not depend on the
                              order, and a track's update of a module made
                              four cycles after another's is included.
tracks of different events    Kept apart by bank. An event's requests never
on one module                 include a window of another event, and an
                              entry left by an earlier event, a reset or
                              power-up is never merged.
table access while ``run``    SLVERR, no effect. Tables are changed only
is 1 or the block is busy     while the block is idle.
AXI write and read of one     One access at a time. A read and a write
register together             presented together complete in either order,
                              each as a whole.
``CONTROL.run`` cleared in    Both streams finish the event that either has
traffic                       opened, and stop at its end. Every request of
                              that event is sent.
BIST start during traffic     Refused, ``bist_rejected`` is set, and traffic
                              is unaffected.
BIST start and a table        Set by the edge on which the start arrives
access                        (specification, section 9.2). For a read or a
                              high-half write that the table window allows,
                              BIST runs and the access gets SLVERR before
                              the edge that takes it (H+2), while BIST still
                              runs. From H+2 to H+8 the start is refused and
                              the access completes with OKAY. Later, both
                              complete, and BIST then overwrites the entry.
                              No order ends with OKAY and wrong data from
                              the access.
BIST start and any other      A start on the edge that takes the access
access                        (H+2) is refused, and the access completes as
                              it would alone. Before H+2, BIST runs and the
                              access is taken while BIST runs. After H+2,
                              BIST runs unless the access set ``run``.
BIST start and a write of     A start before H+2 runs BIST, and the write
``CONTROL.run`` with 1        gets SLVERR while BIST runs, so ``run`` stays
                              0. From H+2 on, the write completes with OKAY
                              and the start is refused. BIST never runs
                              with ``run`` set. Releases 1.0 and 1.1 let a
                              start on H+2 run BIST with ``run`` set.
BIST start and a busy         Every access refuses a start on its H+2, so a
register port                 start may be refused while software polls
                              (specification, section 9.2). The tester
                              keeps the port quiet or confirms the start in
                              ``MBIST_STATUS``.
``run`` set while BIST runs   SLVERR, ``run`` stays 0.
core reset against traffic    Specification, section 8.2: work in flight is
                              discarded, open request events are closed by
                              one ``last`` and ``empty`` word, and both
                              inputs resume at the same event while the
                              tags follow the specification, section 2.2.
AXI reset against traffic     The AXI access in flight is dropped. Track and
                              request traffic continues unchanged.
TAP reset against BIST        BIST continues to its end.
============================  ==============================================

4 Register summary
==================

The registers, the table window and the TAP instructions are listed in
the specification, sections 7.2, 7.3 and 9.1. A register read returns
the value after every earlier write on the port has taken effect.

5 Six-engine derivative
=======================

The derivative ``svx_top6`` (release 2.1) is ``svx_top`` with six
engines (specification, section 13). The differences seen at its ports
and registers are listed below.

=========================  =============================  =============================
Item                       ``svx_top`` (1.0 to 1.2)       ``svx_top6`` (2.1)
=========================  =============================  =============================
``scan_in``, ``scan_out``  36 bits, top chains on 32 to   28 bits, top chains on 24 to
                           35                             27
IDCODE                     0x1535_8001                    0x1535_6001
``ID`` register            0x5356_0001                    0x5356_0002
table window engines       0 to 7                         0 to 5, engine numbers 6 and
                                                          7 get SLVERR, read data 0
``BIST`` register          ``done`` 7:0, ``fail`` 15:8    same layout, bits 7:6 and
                                                          15:14 read 0
``MBIST_STATUS``           18 bits, ``done`` 8:1,         same layout, bits 8:7 and
                           ``fail`` 16:9                  16:15 read 0
``MARGIN``                 every value defined            every value defined
                           (specification, section 4.1;
                           earlier texts called a
                           margin above half a sector
                           undefined)
request ``sector`` field   0 to 7                         0 to 5
request ``module``         1,024 phi units wide, 32       2,048 phi units wide, 24
                           entries a layer                entries a layer, the last bin
                                                          of a sector 682 or 683 units
engines on ``req0``,       0 to 3, 4 to 7                 0 to 2, 3 to 5
``req1``
request ``tag`` field      the tag of the track that      the event's tag on every
                           first wrote the entry (the     word (specification, section
                           grade, release 3.1, sends      2.2)
                           the event's tag)
sustained rate             2 tracks per cycle             1.5 tracks per cycle, both
                                                          streams back-pressured at
                                                          full load
=========================  =============================  =============================

Every other port keeps its name, width, direction, edge and budget, and
the handshakes, ordering rules (section 3), register map and TAP
instructions are unchanged. A BIST start on the edge that takes any
access is refused as in release 1.2. The pins lie on the same edges,
but the track and request pins stand at the lower channels of the
shorter die (integration data, section 13). Release 2.1 keeps every pin
of release 2.0, which sent the tag of the track that first wrote the
entry and which release 2.1 replaces.
