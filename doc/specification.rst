.. ====================================================================
.. specification.rst: dorchester-svx road extender specification
.. ====================================================================

###############################################
dorchester-svx secondary-vertex road extender
###############################################

1 Design
========

The road extender takes fitted inner-layer tracks on two 128-bit
valid/ready streams, extrapolates each track through four outer layers
and returns, for every event, the detector modules to read out with
their strip and z ranges. It is built in ASAP7 for a core clock of
1.0625 GHz (period 0.941176 ns).

The block has two levels. The partition ``svx_engine`` is hardened once
and placed ``NUM_ENGINES`` times (8). The top ``svx_top`` holds the input
stage and distributor, the two request mergers, the latency monitor, the
320-bit hit-bus pipeline, the AXI4-Lite register file with its table
window, the memory BIST sequencer and a TAP.

Each engine owns one phi sector of 360/``NUM_ENGINES`` degrees and
processes one layer of one track per cycle, so one track every four
cycles. At eight engines the sustained rate is two tracks per cycle.

A derivative with six engines is built from the same RTL and is
described in section 13. A grade of the eight-engine block closed at
1.125 GHz is described in section 14.

The parameters below are fixed in the package ``svx_pkg``.

============================  =========  =======================================
Parameter                     Value      Meaning
============================  =========  =======================================
``NUM_ENGINES``               8          engines, one per sector (6 in the
                                         derivative, section 13)
``NUM_LAYERS``                4          outer layers
``MODULES``                   128        modules per engine, 32 per layer
``LATENCY_LIMIT``             20         cycles from acceptance to last commit
============================  =========  =======================================

2 Data formats
==============

2.1 Fixed-point scales
----------------------

Angles use a full circle of 65,536 units. Every other field is a two's
complement integer in the units below.

=================  ======  ==========================  ======================
Quantity           Bits    Unit                        Range
=================  ======  ==========================  ======================
phi0, phi          16      2 pi / 65536 rad            full circle, wraps
curvature (1/2R)   16 s    2^-26 per mm                +-4.9e-4 per mm
d0                 16 s    2^-10 mm                    +-32 mm
z0, z              16 s    2^-5 mm                     +-1024 mm
cot theta          16 s    2^-12                       +-8
strip, z strip     11      one strip of the module     0 to 2047
=================  ======  ==========================  ======================

2.2 Track word
--------------

The track word is 128 bits wide. Bits not listed are reserved and
ignored.

=========  =============  ==================================================
Bits       Field          Meaning
=========  =============  ==================================================
0          ``kind``       1 track, 0 empty
1          ``last``       last word of the event on this stream
9:2        ``tag``        event tag
25:10      ``curv``       curvature, signed
41:26      ``phi0``       azimuth at the beam line
57:42      ``d0``         impact parameter, signed
73:58      ``z0``         z at the point of closest approach, signed
89:74      ``cot``        cot theta, signed
=========  =============  ==================================================

An event ends on a stream with the word that has ``last`` set. A stream
with no track in an event sends one word with ``kind`` 0 and ``last`` 1.
A word with ``kind`` 0 and ``last`` 0 is accepted and discarded. Both
streams carry the same event sequence in tag order. Each event's tag is
one more, modulo 256, than the tag of the event before it. The event's
tag, as used in requests, is the tag of the last word of stream 0. A
last word of stream 1 whose tag differs sets ``STATUS.tag_mismatch``.

2.3 Request word
----------------

The request word is 64 bits wide.

=========  =============  ==================================================
Bits       Field          Meaning
=========  =============  ==================================================
0          ``last``       last word of the event on this port
1          ``empty``      the word carries no request
9:2        ``tag``        event tag
12:10      ``sector``     the engine's ``sector_index`` (section 3.1)
19:13      ``module``     module: layer in 19:18, index in 17:13
30:20      ``strip_lo``   first strip
41:31      ``strip_hi``   last strip
52:42      ``z_lo``       first z strip
63:53      ``z_hi``       last z strip
=========  =============  ==================================================

An engine sends the same format to its merger. There ``last`` marks the
engine's final word for the event, and a word with ``empty`` and ``last``
set means that the engine has no request for the event.

2.4 Merge entry
---------------

A merge entry is the low 59 bits of a 64-bit merge-state word: ``tag``
(7:0), ``module`` (14:8), ``strip_lo`` (25:15), ``strip_hi`` (36:26),
``z_lo`` (47:37) and ``z_hi`` (58:48). Bits 63:59 are written 0.

3 Engine function
=================

3.1 Configuration
-----------------

Each engine holds nine 64-bit configuration entries, loaded through the
table window (section 7.3). All are 0 after a core reset. Every bit of
an entry reads back as written, the bits that no field uses included.

=======  =========  =================  =====================================
Entry    Bits       Field              Meaning
=======  =========  =================  =====================================
0        15:0       ``sector_start``   first phi of the sector
0        31:16      ``sector_width``   phi units in the sector
0        34:32      ``sector_index``   sector field of the requests
0        39:36      ``bin_shift``      log2 of the phi width of a module
1+L      15:0       ``ka``             phi per curvature, layer L
1+L      31:16      ``kb``             phi per d0
1+L      47:32      ``kc``             phi per curvature times d0
1+L      63:48      ``kd``             z per cot theta
5+L      15:0       ``ke``             z per curvature squared times cot
5+L      31:16      ``kw``             window per unit of abs(d0)
5+L      47:32      ``zspan``          half z length of the layer, unsigned
=======  =========  =================  =====================================

The constants ``ka`` to ``ke`` are signed. For a layer at radius r (mm)
they are the coefficients of the expansion in section 3.2, rounded to
the scales shown there.

3.2 Helix expansion
-------------------

The second-order products are formed once per track from the top eight
bits of each operand. ``>>>`` is an arithmetic shift, which rounds toward
minus infinity, and every product is exact before the shift.

.. code-block:: text

   c8    = curv[15:8]              (signed 8)
   d8    = d0[15:8]                (signed 8)
   t8    = cot[15:8]               (signed 8)
   p_cc  = c8 * c8                 (unsigned, at most 16384)
   p_cd  = c8 * d8                 (signed 16)
   p_cct = {0, p_cc[14:8]} * t8    (signed 16)

For layer L the track's phi and z at the layer radius are:

.. code-block:: text

   phi_L = (phi0 + (ka*curv >>> 12) + (kb*d0 >>> 16) + (kc*p_cd >>> 16)) mod 65536
   z_L   =  z0   + (kd*cot  >>> 12) + (ke*p_cct >>> 16)        (signed 19, no wrap)

The terms are the expansion of phi(r) = phi0 + asin(r/(2R) + d0/r) and
z(r) = z0 + s(r) cot theta to second order, with the path length s taken
as r + r^3/(24 R^2).

3.3 Window
----------

The scattering table is read at address ``{L, cbin}``, where ``cbin`` is
bits 14:10 of abs(curv), saturated to 31. Its entry gives ``ms_phi``
(15:0) and ``ms_z`` (31:16), both unsigned. The window half-widths are:

.. code-block:: text

   dterm = kw * abs(d0) >> 16                   (kw taken as unsigned)
   w_phi = min(ms_phi + dterm, 65535)
   w_z   = min(ms_z + dterm, 65535)

abs(-32768) is 32768.

3.4 Module map
--------------

A window is mapped to the one module that holds its centre.

.. code-block:: text

   dphi  = (phi_L - sector_start) mod 65536
   pbin  = dphi >> bin_shift
   keep  = dphi < sector_width  and  pbin < 8  and  -zspan <= z_L < zspan
   zbin  = 3 if z_L >= zspan/2, 2 if z_L >= 0, 1 if z_L >= -(zspan/2), else 0
   module = {L, pbin[2:0], zbin}

``zspan/2`` rounds down. A window with ``keep`` 0 is dropped: it makes no
merge update, and its track still counts as done (section 4).

3.5 Range
---------

The geometry table is read at ``module``. Its entry gives ``phi_lo``
(15:0, unsigned), ``z_lo`` (31:16, signed), ``phi_scale`` (47:32) and
``z_scale`` (63:48), both unsigned with 8 fractional bits.

.. code-block:: text

   sc       = ((phi_L - phi_lo) mod 65536) * phi_scale >> 8
   sw       = w_phi * phi_scale >> 8
   zc       = (z_L - z_lo) * z_scale >>> 8
   zw       = w_z * z_scale >> 8
   strip_lo = clip(sc - sw),  strip_hi = clip(sc + sw)
   z_lo     = clip(zc - zw),  z_hi     = clip(zc + zw)

``clip`` limits a value to 0 to 2047, the edges of the centre module. The
part of a window that lies in a neighbouring module is not requested,
because a second module per layer would halve the engine's rate at the
widest windows.

3.6 Merge
---------

Each engine keeps two merge banks (1R1W macros) and, for each bank, a
128-bit touched vector in flip-flops. A bank entry is live only while
its touched bit is set. An update for ``module`` in bank b with new
ranges does the following:

* if the entry is live, it is replaced by the union: the minimum of the
  two ``lo`` fields and the maximum of the two ``hi`` fields, for strips
  and z alike;
* otherwise it is written with the new ranges and the module;
* the touched bit is set on the edge at which the write commits.

Updates to one engine are applied in the order of its tracks and, within
a track, of its layers. The result is therefore the union of every
window that the engine kept for a module in the event, whatever the
order. Section 5.3 gives the pipeline that achieves this at one update a
cycle.

3.7 Drain
---------

The distributor sends every engine an end-of-event strobe with the
event's bank and tag (section 4.4). Once no track of that bank is left
in the engine's pipeline, the engine reads the bank in module order,
skipping modules whose touched bit is clear. It sends one request per
touched module, with the strobe's tag, the entry's module and ranges and
the configured ``sector_index``. Every word of the event therefore
carries the event's tag (section 2.2). The last request of the event has
``last`` set. An engine with no touched module sends one word with
``last`` and ``empty`` set and the strobe's tag. The touched bits are
cleared as the entries are read, and the bank is then released to the
distributor. Strobes are served in the order received. A second strobe
that arrives while the first is drained waits.

4 Input stage and distributor
=============================

4.1 Sectors and sharing
-----------------------

The sector of a track is ``floor(phi0 * NUM_ENGINES / 65536)``. Sector
s begins at ``B(s) = ceil(s * 65536 / NUM_ENGINES)`` and is
size(s) = B(s+1) - B(s) units wide. A track of sector s lies at the
offset d = phi0 - B(s) in its sector. ``SECTOR_MARGIN`` m may take any
value from 0 to 65,535, and the track goes to the engines below:

* engine s, always;
* engine s-1 (mod ``NUM_ENGINES``), when d < m;
* engine s+1 (mod ``NUM_ENGINES``), when d >= size(s) - m.

Both comparisons are made on integers without wrap. With m at 0 no
track is shared. A margin above half a sector shares the tracks in the
middle of a sector with both neighbours, and a margin of a sector's size
or more shares every track of the sector with both. Each engine that
takes a track maps only the windows that fall in its own sector
(section 3.4).

At eight engines every sector is 8,192 units wide, so the sector is
phi0[15:13] and the offset phi0[12:0]. The distributor registers two
thresholds from ``MARGIN``, m for the lower neighbour and 8192 - m for
the upper, and holds the second at 0 when m exceeds 8,192. No offset
reaches 8,192, so a margin of 8,192 or more sends every track to all
three engines. Section 13.2 gives the six-engine distributor and the
edge from which a new margin applies.

4.2 Acceptance
--------------

Each stream has one input register. ``trk*_ready`` is a register output,
so a word is taken on a rising edge of clk at which ``valid`` and
``ready`` are both high. Ready is high in a cycle only if the word that
the input register then holds (or the word taken on the edge that began
the cycle) leaves the register on the next edge. A stream therefore
never takes a word that would have to wait for an engine in its input
register, and the decision is made from all of ``phi0``, the margin
thresholds and the engines' slot state in parallel.

A word leaves the input register when every engine it needs has taken
it into its holding register (section 5.1). An empty word needs no
engine and leaves on the next edge. Each engine takes at most one track
per edge. Where two waiting words want one engine, the older word is
served first, and words taken on the same edge are served stream 0
first. An engine is thus reserved for the oldest waiting shared track.

4.3 Events and admission
------------------------

Each stream counts its events. The bank of a word is the low bit of its
stream's count, so the two streams' n-th events use the same bank. After
a stream takes a word with ``last`` set, its ready stays low until both
of these hold:

* event k-2, where k is the event the stream would open next, has ended
  and every engine has released its bank (the bank that event k will
  use);
* ``CONTROL.run`` is 1, or the other stream has already opened that
  event.

So a stream runs at most one event ahead of the other, and no word of
an open event waits for a bank. A word opens an event when it is the
first word after a ``last`` word, or the first after admission starts.

Note that the condition names event k-2 and not the bank as such. A
stream that joins an event the other stream has already opened would
otherwise wait for a bank that the open event itself holds.

4.4 End of event
----------------

Once the last words of an event on both streams have left their input
registers, the distributor sends the end-of-event strobe with the bank
and the tag to every engine. It counts the event in ``EVENTS``.

4.5 Run enable
--------------

``CONTROL.run`` acts only between events. Clearing it lets both streams
finish the event that either has opened, and then holds both readies
low. Setting it lets the next event open. A core reset clears it. While
it is 0 the streams still drop the words of cut events (section 8.2).

4.6 Rules settled by the protocol models
----------------------------------------

The protocol models (the message model and the merge-pipeline model)
settled the rules below, which the sections above already state in
their final form.

=====================================  =====================================
Rule                                   Failing case without it
=====================================  =====================================
admission waits for event k-2 and      a stream joining an open event waits
its release, not for the bank          for its own bank, so both streams
                                       stop
the end strobe needs the last words    a track of stream 1 that arrives
of both streams                        after stream 0's last word lands in
                                       the next event
the drain waits for every stage of     the final update of an event, still
its bank, the write stage included     in the write stage, is lost
the write in flight matches module     the last track of event n merges into
and bank                               the first of event n+1 on one module
liveness is the touched bit only       an entry whose tag equals a BIST
                                       pattern or a reused tag is merged
two end strobes can wait in an engine  a second strobe during a drain is lost
                                       and both streams stop
a merger holds one word back           the last flag cannot be set on a
                                       port's final request
a request port's framing survives a    an event cut by the reset is never
core reset alone                       closed on the port
both inputs drop to the newest event   the inputs resume one event apart
either had opened                      and merge two events into one
=====================================  =====================================

Each failing case is a directed testbench case.

5 Engine pipeline
=================

5.1 Holding and issue
---------------------

An engine has a holding register for one track and an issue stage that
issues layers 0 to 3 of a track on four consecutive edges. The holding
register moves into the issue stage, with the second-order products,
on the edge after the current track's layer 3 issues, or on the next
edge when the issue stage is idle. The engine takes a track only on an
edge after which its holding register moves on the very next edge, so a
track never waits in the holding register. It waits instead in the
top's input register, where the age order of section 4.2 applies, which
keeps the worst case to the 20 cycles of section 5.4. The issue stage
never stalls.

The engine gives the distributor three register outputs, valid for the
next edge: whether it can take a track then, and whether it could take
one on the edge after that if it takes a track on the next edge or not.

5.2 Stages
----------

Edges are counted from the edge I_L that loads the issue stage with
layer L of a track.

=====  ==========================================  =====================
Edge   Stage                                       Registered result
=====  ==========================================  =====================
I      issue; scattering read starts               track, layer
I+1    helix, first stage                          products
I+2    helix, second stage; window                 phi_L, z_L, w_phi, w_z
I+3    module map                                  module, keep
I+4    geometry and merge read sampled             read address
I+5    range, first stage; read data registered    merge data, in-flight write
I+6    range, second stage                         strip and z ranges
I+7    merge update                                write data
I+8    commit                                      bank entry, touched bit
=====  ==========================================  =====================

5.3 Write in flight
-------------------

A bank samples the merge read address at I+4, exactly four edges before
the update commits. Updates of one layer are four edges apart, so the
previous track's update of the same layer commits on the very edge at
which the read address is sampled. The 1R1W macro's read data is then
undefined. That write is the write in flight: its address, bank and data
are captured on that edge beside the read, and the update takes them in
place of the read data when module and bank match. Exactly one write can
meet a read. Writes that commit at I+5 to I+7 belong to other layers and
so to other modules.

5.4 Latency
-----------

The latency of a track runs from the edge that takes it at the top's
port to the edge that commits its layer-3 update (or would commit it,
for a dropped window). The worst legal case is below.

=========================================================  ======
Part                                                       Cycles
=========================================================  ======
input register to the engine's holding register            1
wait for the engine (3 for its current track, 4 for an
older track of the other stream)                           7
per-track products, holding register to layer-0 issue      1
issue of layer 3 after layer 0                             3
layer 3 from issue to commit (section 5.2)                 8
total                                                      20
=========================================================  ======

The latency monitor stamps each accepted track and computes, at each
layer-3 commit, the difference in cycles. It keeps the largest value,
saturating at 255, and a sticky flag for a value above 20
(``LATENCY``, section 7.2).

6 Request mergers
=================

Merger A takes engines 0 to ``NUM_ENGINES``/2 - 1 (rounded up) onto
``req0``, and merger B the rest onto ``req1``. For each event, in the
order of the end-of-event strobes, a merger passes its engines' words in
sector order, each engine's in module order, one word per cycle. It sets
``last`` only on its final word of the event. An event with no request
on a port gives one word with ``last`` and ``empty`` set and the event's
tag. ``req*_valid`` stays high until the word is taken.

A merger serves one engine at a time, and the ready it gives that
engine depends on its own registers alone, so no path runs from one
engine's request word to another engine's ready. An engine with no
request for the event costs the port one cycle.

7 Register port
===============

7.1 Protocol
------------

The register port is an AXI4-Lite slave on ``axi_clk`` with a 16-bit
address and 32-bit data. ``axi_clk`` is clk divided by two with rising
edges aligned. One access is served at a time, from its address
handshake to its response handshake, so no access is taken while a
response waits for BREADY or RREADY. A write needs AWVALID and WVALID
together. AWREADY with WREADY, or ARREADY, is high for one cycle,
starting on the ``axi_clk`` edge after the valid signals are seen. Where
a read and a write wait together, either may go first. Responses are
OKAY or SLVERR.

========================================  ==================================
Case                                      Response
========================================  ==================================
address not mapped                        SLVERR, read data 0
write to a read-only register             SLVERR, no effect
WSTRB other than 4'hF                     SLVERR, no effect
table access while not allowed (7.3)      SLVERR, no effect, read data 0
core reset seen by the AXI side (8.2)     SLVERR, read data 0, for an access
                                          whose response is not yet valid.
                                          A response already valid is kept.
========================================  ==================================

Address bits 1:0 are ignored.

7.2 Registers
-------------

All registers are on clk and return to the values shown on a core reset.
An AXI reset alone leaves them unchanged.

=======  ===============  ====  =======  ====================================
Offset   Name             Acc.  Reset    Fields
=======  ===============  ====  =======  ====================================
0x0000   ``ID``           RO    const    0x5356_0001
0x0004   ``CONTROL``      RW    0        0 ``run``
0x0008   ``STATUS``       RO    0x2      0 ``run``, 1 ``idle``, 2
                                         ``tag_mismatch`` (sticky), 3
                                         ``bist_running``, 4
                                         ``bist_rejected`` (sticky)
0x000C   ``LATENCY``      RW    0        7:0 ``max``, 8 ``over``; a write
                                         clears both, and layer-3 commits
                                         from edge H+4 of the write on
                                         count again (section 9.2)
0x0010   ``MARGIN``       RW    0        15:0 ``SECTOR_MARGIN``
0x0014   ``TRACKS``       RO    0        tracks taken, 32-bit, wraps, not
                                         counting words dropped after a
                                         core reset
0x0018   ``EVENTS``       RO    0        events ended, 32-bit, wraps
0x001C   ``REQUESTS``     RO    0        non-empty request words sent
0x0020   ``BIST``         RO    0        7:0 ``done``, 15:8 ``fail``
0x8000+  table window     RW    -        section 7.3
=======  ===============  ====  =======  ====================================

Bits that the table does not list read 0, and writes to them have no
effect.

``idle`` is 1 when no track, event or drain is in flight anywhere and
both streams are between events. Request words that a merger holds for
a stalled port do not count as in flight, and a stream that still drops
the words of a cut event (section 8.2) is between events. A write of
``run`` 1 while BIST runs gets SLVERR. ``STATUS.tag_mismatch`` and
``bist_rejected`` clear on a core reset only.

7.3 Table window
----------------

Addresses 0x8000 to 0xFFFC reach every engine's tables. Bits 14:12 give
the engine, 11:10 the table (0 geometry, 1 scattering, 2 configuration),
9:3 the entry and bit 2 the half (0 bits 31:0, 1 bits 63:32). An engine
number of ``NUM_ENGINES`` or more, or table 3, is not mapped.

The window has one staging register, shared by every engine and
table. A write of the low half of an entry is held there. A write of
the high half of any entry writes the whole entry, with the staged low
half, and leaves the staging register unchanged. A read reads the entry
and returns the half addressed. Configuration entries above 8 read 0
and ignore writes.

Table access is allowed only while ``run`` is 0, ``idle`` is 1 and BIST
is not running. An access in progress holds off a BIST start, as section
9.2 gives. BIST overwrites the geometry and scattering tables, so
software loads them after BIST.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

=========  ==========  ===========  =======================================
Clock      Port        Period       Reaches
=========  ==========  ===========  =======================================
clk        clk         0.941176 ns  engines, distributor, mergers, hit bus,
                                    registers, BIST
axi_clk    axi_clk     1.882352 ns  AXI4-Lite slave only, synchronous to clk
tck        tck         20 ns        TAP in every mode, every register in
                                    shift mode through a test clock mux
=========  ==========  ===========  =======================================

8.2 Resets
----------

Three resets are inputs: ``rst_n`` (core), ``axi_rst_n`` and ``trst_n``.
Every scanned flip-flop resets synchronously.

``rst_n`` passes a two-stage synchronizer on clk. The core reset asserts
and releases only on clk edges shared with ``axi_clk``, and the AXI side
sees it one edge ahead of the core, so that the AXI ready outputs are low
for the whole core reset.

``axi_rst_n`` passes a two-stage synchronizer on ``axi_clk`` that
asserts at once and releases on the second ``axi_clk`` edge after the
pin rises. Its output resets the AXI slave and gates every AXI handshake
output.

``trst_n`` clears the TAP's own flip-flops asynchronously, as IEEE
1149.1 requires. These flip-flops are not scanned.

The framing state is the open flag and latest tag of each track input
and of each request port. It is cleared only while both synchronized
resets are asserted together, as at power-up.

The table below gives what each reset alone does.

==================  ========================================================
Reset alone         Effect
==================  ========================================================
``rst_n``           Tracks, events and drains in flight are discarded.
                    Registers return to their reset values, so ``run`` is 0.
                    Geometry and scattering tables are kept. Merge entries are dead
                    because the touched vectors are cleared. Each request
                    port with an event open sends one word with ``last``
                    and ``empty`` set and that event's tag before any new
                    event. Both track inputs then drop words up to and
                    including the last word of the newest event that
                    either input had opened, so that they resume at the
                    same event. Tags are compared modulo 256: the newer
                    of the two latest tags t0 and t1 is t0 when t0 - t1
                    is 1 or 2, else t1. The rule relies on the tags of
                    section 2.2, so a core reset after a tag mismatch
                    can leave the inputs up to two events apart, until a
                    later core reset between events. A stream that has
                    sent nothing since the framing state was cleared
                    drops as many events as the other had opened. An
                    AXI access whose response is not yet valid
                    completes with SLVERR (section 7.1). A geometry or
                    scattering write that the register file has taken is
                    still written. Configuration entries and the staged
                    low half return to 0. BIST stops, its ``done``,
                    ``fail`` and ``bist_rejected`` clear, and a start
                    that arrives during the reset is dropped.
``axi_rst_n``       The AXI transaction in flight is dropped. The core, its
                    registers and the framing state keep running. An
                    access that the register file has taken still has
                    its effect (a write of ``CONTROL.run`` or of a table
                    entry), with no response.
``trst_n``          The TAP goes to Test-Logic-Reset with IDCODE selected. A
                    running BIST continues.
==================  ========================================================

The ports stop and start accepting transfers as below. Edge 0 is the
first rising edge of the port's clock at which the pin is seen low (for
a release, high). The synchronizer, the alignment to an edge shared
with ``axi_clk`` and the output register account for the edges.

==========================  =======================  ======================
Port                        Stops accepting          Accepts again
==========================  =======================  ======================
``trk*`` (core reset)       ready low from clk edge  ready rises only after
                            6 at the latest          the core reset
                                                     releases
``req*`` (core reset)       valid low from clk edge  closing word, then new
                            6 at the latest          events
AXI ready and valid         at once (asynchronous    first access taken on
(AXI reset)                 assertion)               ``axi_clk`` edge 4 at
                                                     the latest
AXI ready (core reset)      one ``axi_clk`` edge     one ``axi_clk`` edge
                            before the core          before the core
==========================  =======================  ======================

8.3 Modes
---------

======  ==========================================  ========================
Mode    Case analysis                               Clocks
======  ==========================================  ========================
func    ``test_mode`` 0, ``scan_en`` 0              clk, axi_clk, tck
shift   ``test_mode`` 1, ``scan_en`` 1, clock-gate  tck at every register
        test enables 1
bist    ``test_mode`` 0, ``scan_en`` 0,             clk, axi_clk, tck
        ``bist_select`` 1
======  ==========================================  ========================

The engine's functional mode leaves ``bist_select`` free, because the
BIST sequencer changes it while the clock runs. Both selections of the
SRAM ports and the switch between them are therefore timed there. The
bist mode holds it at 1 and times the March C- controller alone.

9 Test
======

9.1 TAP
-------

The TAP controller, the 4-bit instruction register, whose capture value
is 0101, and the BYPASS and IDCODE registers follow IEEE 1149.1. The
TAP has no boundary-scan register and no SAMPLE/PRELOAD or EXTEST
instruction, so it is not a boundary-scan port. TDO changes on the
falling edge of tck.

============  =======  ======  ============================================
Instruction   Code     DR      Function
============  =======  ======  ============================================
IDCODE        0001     32      0x1535_8001; selected after Test-Logic-Reset
MBIST         1000     1       Update-DR with 1 starts BIST in every engine
MBIST_STATUS  1001     18      0 running, 8:1 done, 16:9 fail, 17 rejected
BYPASS        1111     1       every other code too
============  =======  ======  ============================================

9.2 Memory BIST
---------------

Each engine runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) on its four macros at core clock, with all-zero and
all-one words. The sequencer starts every engine at once. While BIST
runs the track readies are low, but for the words of cut events that a
stream still drops (section 8.2). ``done`` and ``fail`` clear when BIST
starts. ``done`` rises per engine at the end, and ``fail`` with it if
any read differed.

The start from the TAP passes a two-stage synchronizer on clk. It
arrives at the sequencer on the third rising edge of clk after the
rising edge of tck that leaves Update-DR, or on the fourth when the
synchronizer's first stage misses that edge. A start that arrives while
``run`` is 1, while ``idle`` is 0, while BIST runs, while a table access
is in progress or on the edge on which the register file takes any
access is refused. A refused start sets ``bist_rejected`` and has no
other effect.

A table access in this section is a read, or a write of the high half,
that section 7.3 allows. The edges of an access are counted on clk from
the rising edge H of ``axi_clk`` at which its address handshake
completes (ARVALID with ARREADY, or AWVALID and WVALID with AWREADY and
WREADY), which is also a rising edge of clk. The register file takes
every access on edge H+2. A table access is in progress on edges H+3 to
H+8, and its response is valid from edge H+10.

Every other access is answered on the edge that takes it, and its
response is valid from edge H+4. These are register reads and writes,
a write of the low half of a table entry, which only stages its data, a
read or write of an entry above 8 of the configuration table, and an
access that the register file refuses with SLVERR (section 7.1). Each
refuses a start that arrives on H+2, and no start on a later edge. The
sequencer decodes no address on that edge. Release 1.1 decoded address
bit 15 there, because the full table decode arrives too late in the clk
period, and release 1.2 only rewires that gate. A write with WSTRB other than 4'hF is refused by the AXI port at
once (section 7.1), with its response valid from edge H. It never
reaches the register file and refuses no start.

The table below gives the result of a start by the edge on which it
arrives, where nothing else refuses it.

==============  ======================================  ======================================
Start arrives   Table access                            Other access
==============  ======================================  ======================================
before H+2      BIST runs. The access is taken while    BIST runs. The access is taken while
                BIST runs and is refused with SLVERR    BIST runs. An access to the table
                (section 7.3). BIST runs for about      window and a write of ``CONTROL.run``
                1,285 edges, and a start that arrives   with 1 are refused with SLVERR and have
                so early that BIST has ended by H+2     no effect. Any other access completes
                leaves the access to complete with      as usual. As for a table access, this
                OKAY.                                   holds while BIST still runs on H+2.
H+2             The start is refused and sets           The start is refused and sets
                ``bist_rejected``. The access           ``bist_rejected``. The access completes
                completes with OKAY and reads or        as it would without the start.
                writes the entry.
H+3 to H+8      As on H+2.                              BIST runs, and the register file has
                                                        already answered. After a write of
                                                        ``CONTROL.run`` with 1 that completed
                                                        with OKAY, ``run`` refuses the start.
after H+8       BIST runs. The access has already       As on H+3 to H+8.
                read or written the entry, and
                completes with OKAY. BIST then
                overwrites the geometry and
                scattering entries (section 7.3),
                and the configuration entries are
                kept.
==============  ======================================  ======================================

Release 1.0 let a start that arrived on H+2 of any access run. A table
access then completed with OKAY while a read of the geometry or
scattering table returned undefined data and a write to either was
lost. Release 1.1 refused that start for accesses to the table window
only, so a start that arrived on the edge that took a write of
``CONTROL.run`` with 1 still ran BIST with ``run`` set (design review,
finding L6). Release 1.2 refuses a start on H+2 of every access, which
closes that case.

The tester that starts BIST through the TAP cannot see the edge on
which the start arrives. Every access that the register file takes
refuses a start on one edge, so a start may be refused while the
register port is in use. A ``STATUS`` poll at full rate, one read every
10 clk edges, refuses about one start in ten. The tester keeps the
register port quiet while it starts BIST, or confirms the start in
``MBIST_STATUS`` (``running``, or ``done`` once BIST has ended) and
starts again. A start refused on H+2 of a ``STATUS`` read does not show
in that read, whose data was taken on H+2, and shows in the next one.
``bist_rejected`` is sticky, so it cannot show whether a second start
was refused too. Every order of a start and an access has one of the
results above, and the access responses with ``bist_rejected`` tell
which result a table access got.

9.3 Scan
--------

Scan is full, but for the TAP's own flip-flops and the AXI reset
synchronizer. The top has four chains of its own and each engine four,
36 in all on ``scan_in[35:0]`` and ``scan_out[35:0]``. Engine e uses
bits 4e to 4e+3, and the top bits 32 to 35.

The scan ports are timed against tck in shift mode only. Outside shift
mode the tester must hold ``scan_in`` static, and ``scan_out`` carries
no meaning. Each ``scan_in`` bit reaches only the ``SI`` pin of its
chain's first flop, which ``scan_en`` at 0 deselects, so the functional
constraints bound the scan ports to one core period like the resets
and give them no clocked budget.

10 Hit bus
==========

``hit_out`` is ``hit_in`` delayed by exactly three clk cycles, through
three register stages with no reset and no enable.

11 Floorplan
============

11.1 Engine
-----------

The engine is a rectangle with its port edge on the east side (west
side for the mirrored copies). The port edge carries the track
broadcast inputs and the request outputs, so the merge banks sit near
it with a routing gap, their pins facing the datapath. The scattering
table sits by the issue logic and the geometry table midway. Macros lie
flush with the north and south edges, because rows under 14 um beside a
macro get no taps.

The table below gives the sizes the outline is derived from. The cell
area is that of the first synthesis with scan flip-flops.

=================================  ==========================================
Item                               Value
=================================  ==========================================
macros                             2 x 16.72 x 21.60 um plus 2 x 8.36 x 33.60
                                   um, 1,285 um2
cell area with scan flip-flops     2,546 um2 at synthesis
starting utilization               53% of the row area after macros and halos
outline                            87.264 x 78.030 um (1,596 sites by 285
                                   rows of core)
routing layers                     M1 to M6 (signals from M2, clock from M4)
supply pins                        the M6 straps of VDD and VSS, 0.544 um
                                   wide
=================================  ==========================================

The floorplan script derives the outline from the netlist's cell area,
counting every flip-flop at the area of its scan version, and keeps the
285-row height so both merge banks stack on the port edge.

11.2 Top
--------

The top is a rectangle. The engines stand in two columns of four, the
east column mirrored about the y axis, so every port edge faces a
centre spine. Plain channels between engines are at most 12 um wide.
ASAP7's M7 is vertical and M6 horizontal, and over an engine the top
has only M7, so nothing crosses a column horizontally except in the
channels. The track inputs enter on the west edge and run through the
middle west channel to the input stage at the spine's middle. The
request outputs leave through the middle east channel. The hit bus
enters over the spine's north end and leaves over its south end, with
its three stages at the north end, the middle and the south end. The
register file, TAP, BIST sequencer and test clock muxes sit at the south
end by their pins.

At its middle the spine carries about 1,250 vertical wires: the hit bus
(320), the track broadcast (2 x 88 payload plus controls per engine
row), four engines' requests and the table and control signals. At half
of the M3, M5 and M7 tracks this needs about 40 um, and a spine of 48 um
leaves room for the power columns. The die width is then set by the bump
array: the last bump column stands at x = 225 um and its landing reaches
233.0 um, so the spine widens to 52.65 um and the die is 233.010 x
359.910 um. The hit-bus stages are fenced into 26 x 40 um bands between
the spine's inner power columns.

11.3 Clock distribution
-----------------------

clk enters at the south end and is distributed up the spine to the
eight engines' clock pins and to the spine's registers. Sign-off holds
every register on a port path within 5% of the period of the mean clock
arrival at every corner. Those registers lie from the north end to the
south end of the die, so the tree balances the hit bus's first and last
stages, the input stage and the request registers against one another
and against the engines' insertion delay. The SRAM clock pins hang on
the register tree. Each tree root has a test clock mux that selects tck
in shift mode.

12 Power grid
=============

The bump array has a 50 um pitch over the whole footprint, with centres
at 25 um plus multiples of 50 um from the die's lower-left corner. VDD
bumps sit where the row and column indices sum to an even number and
VSS bumps where they sum to an odd number, so each rail's nearest bumps
are 70.7 um apart.

The top's M9 (vertical) and M8 (horizontal) straps of each net run at a
pitch well below the bump pitch, so that the two layers of a net cross
many times between bumps. The two layers carry nothing but the supply
and cover most of the die with straps of 2 um, the largest width that
the rules allow on either. Under each bump column two VDD straps of M9
lie west of the bump centres and two VSS straps east of them, the inner
ones 0.7 um from the centre and each pair 1 um apart, repeated at a
pitch of 12.5 um, and each bump lands on the two straps of its net. M8
straps run at a pair pitch of 6 um. M7 carries power only in vertical columns at fixed x positions,
and every via stack from M8 down to M6 sits on one, so the stacks take
no M7 track outside the columns. Over the spine the columns sit at the
edges of the hit-bus bundle. Each engine has ten pairs of columns, and
one pair runs over its merge banks, because the banks draw the densest
current (4 mW in 281 um2). The engine's grid is M1 and M2 rails, M5 straps (also across
the macros' M4 supply pins) and M6 straps, and its supply pins are its
M6 straps. The M6 strap pitch is set so that every M7 column crosses
straps of both nets. The vias from the M5 straps to the macros' M4
supply bars, which are 0.096 um high, have M4 enclosures 0.072 um high,
because the rules forbid an M4 shape whose height is an even multiple of
the 24 nm minimum, and they keep 64 nm from the end of each signal pin
at the macro's pin edge.

Static drop is linear in current, so the requirement of 3% at 1.25
times peak power is 2.4% at peak power. The levels' drops add, and the
limit is shared out as below.

===========  ====================  ==========================================
Level        Limit at peak power   Fed from
===========  ====================  ==========================================
svx_top      1.9%                  points over each bump's pad footprint on
                                   its M9 strap, generated from the outline
svx_engine   0.5%                  the points on its M6 straps where the
                                   top's via stacks land
===========  ====================  ==========================================

Memory power is 2.5 mW per 1RW and 4 mW per 1R1W macro at full rate.
The sign-off counts each SRAM at its view's own Liberty power at the
peak workload, about 3.0 mW a 1RW and 5.8 mW a 1R1W macro, with nothing
added. That is more than the figures above, so the power and the drop
figures that rest on it are estimates on the high side. Timing and power
that depend on a macro rest on typical-only Liberty and are estimates.

13 Six-engine derivative
========================

13.1 Function
-------------

The derivative ``svx_top6`` is the module ``svx_top`` elaborated with
the macro ``SVX_SIX_ENGINES`` defined, which sets ``NUM_ENGINES`` to 6.
It is released as 2.1 and runs at the core clock of section 1. It
places the engine partition of the 1.125 GHz grade (``svx_engine_1125``,
section 14) six times, with that level's LEF, GDS, Liberty views and
sign-off unchanged. That engine keeps release 1.0's outline and pins.
The sections above hold for it with ``NUM_ENGINES`` at 6, and this
section gives what differs.

Each engine owns a sector of 60 degrees and takes one track every four
cycles (0.25 tracks per engine and cycle), so the sustained rate is 1.5
tracks per cycle. The two streams can offer two tracks per cycle, and at
that load both are back-pressured through ``trk*_ready``.

A BIST start that arrives on the edge on which the register file takes
any access is refused (section 9.2), as in release 1.2, and the
derivative has this refusal in its RTL. Every request word carries the
event's tag (sections 2.2 and 3.7). Release 2.0 of the derivative
placed release 1.0's engine, which sends each request with the tag of
the track that first wrote its merge entry, and release 2.1 replaces
it.

No cycle is added to any path. The worst-case latency is the 20 cycles
of section 5.4, made up of the same parts.

13.2 Sectors and sharing
------------------------

Sector s begins at ``B(s) = ceil(s * 65536 / 6)`` (section 4.1), so the
sectors are 10,922 or 10,923 units wide. The table below gives them.

======  ==========  ==========  ======
Sector  First phi   Last phi    Size
======  ==========  ==========  ======
0       0           10922       10,923
1       10923       21845       10,923
2       21846       32767       10,922
3       32768       43690       10,923
4       43691       54613       10,923
5       54614       65535       10,922
======  ==========  ==========  ======

The sharing rule of section 4.1 is defined for every ``SECTOR_MARGIN``
m from 0 to 65,535. A track of sector s whose offset in the sector is
d = phi0 - B(s) goes to the engines below, where size(s) is
B(s+1) - B(s):

* engine s, always;
* engine s-1 (mod 6), when d < m;
* engine s+1 (mod 6), when d >= size(s) - m.

A margin of a sector's size or more therefore shares every track of
that sector with both neighbours. As at eight engines, each engine maps
only the windows in its own sector (section 3.4).

At six engines the sector is not a bit field of phi0, so the
distributor compares phi0 with one window per engine instead. Engine e
takes the tracks with phi0 in ``[B(e) - m1, B(e+1) + m2)`` modulo
65,536, where m1 is the margin clamped at the size of sector e-1 and m2
the margin clamped at the size of sector e+1. Because of the clamp a
window spans at most three sectors and never wraps onto itself, and the
tracks it holds are exactly those that the rule gives engine e. The
bounds are formed from ``MARGIN`` and registered, so each compare on
the track pins has a register on its other side.

The register file takes a ``MARGIN`` write on edge H+2 (section 9.2),
and the bounds follow on edge H+3. A track taken on edge H+4 or later
is therefore shared by the new margin, and a track taken earlier by the
old one. The eight-engine distributor registers its margin thresholds
in the same way and has the same timing.

13.3 Module map
---------------

Every engine is loaded with ``bin_shift`` 11, so a module is 2,048 phi
units wide. Bins 0 to 4 of a sector are whole, and bin 5 holds the last
682 or 683 units of the sector. Of each layer's 32 module entries the
24 of bins 0 to 5 are used, and those of bins 6 and 7 are never read.

A request therefore names a module twice as wide in phi as at eight
engines, where ``bin_shift`` is 10. This is the cost of six engines
with the engine's fixed 128-entry tables. Modules of 1,024 units would
need 11 bins a sector and 44 entries a layer, and so 256-entry tables
and another engine partition.

Engine e is loaded with ``sector_start`` B(e), ``sector_width`` the size
of sector e, ``sector_index`` e and ``bin_shift`` 11 (section 3.1).
Configuration entry 0 of each engine then reads as below.

======  =======================  ===========
Engine  Entry 0                  Bin 5 width
======  =======================  ===========
0       0x0000_00B0_2AAB_0000    683
1       0x0000_00B1_2AAB_2AAB    683
2       0x0000_00B2_2AAA_5556    682
3       0x0000_00B3_2AAB_8000    683
4       0x0000_00B4_2AAB_AAAB    683
5       0x0000_00B5_2AAA_D556    682
======  =======================  ===========

13.4 Mergers and table window
-----------------------------

Merger A takes engines 0 to 2 onto ``req0``, and merger B engines 3 to
5 onto ``req1`` (section 6). The ``sector`` field of a request is the
engine's ``sector_index``, 0 to 5 as loaded.

The table window reaches engines 0 to 5. An engine number of 6 or 7,
like table 3, is not mapped, and the access gets SLVERR with read data
0 and has no effect (sections 7.1 and 7.3).

13.5 Test and identification
----------------------------

The six engines hold 24 SRAM macros, which BIST tests at once as in
section 9.2. The ``MBIST_STATUS`` data register of the TAP and the
``BIST`` register keep their eight-engine layouts, and the ``done`` and
``fail`` bits of engines 6 and 7 read 0. A tester that decodes the
18-bit layout of section 9.1 thus finds each engine at its usual bits.
The table below gives both layouts at six engines.

================  ======  ==========================================
Register          Bits    Field
================  ======  ==========================================
``MBIST_STATUS``  0       ``running``
``MBIST_STATUS``  6:1     ``done`` of engines 0 to 5
``MBIST_STATUS``  8:7     0 (``done`` of engines 6 and 7)
``MBIST_STATUS``  14:9    ``fail`` of engines 0 to 5
``MBIST_STATUS``  16:15   0 (``fail`` of engines 6 and 7)
``MBIST_STATUS``  17      ``bist_rejected``
``BIST``          5:0     ``done`` of engines 0 to 5
``BIST``          7:6     0
``BIST``          13:8    ``fail`` of engines 0 to 5
``BIST``          15:14   0
================  ======  ==========================================

The derivative identifies itself as below.

==============================  ==============  ==============
Identifier                      ``svx_top``     ``svx_top6``
==============================  ==============  ==============
IDCODE (section 9.1)            0x1535_8001     0x1535_6001
IDCODE part number              0x5358          0x5356
``ID`` register (section 7.2)   0x5356_0001     0x5356_0002
==============================  ==============  ==============

Scan keeps four chains for each engine and four for the top, 28 in all
on ``scan_in[27:0]`` and ``scan_out[27:0]``. Engine e uses bits 4e to
4e+3, and the top bits 24 to 27. The rest of section 9.3 holds.

13.6 Floorplan
--------------

The engines stand in two columns of three around the spine, the east
column mirrored about the y axis, as in section 11.2. The edge margins
of 2.916 um, the engine pitch of 89.664 um (channels of 11.634 um) and
the spine of 52.650 um are those of the eight-engine top. The spine's
width is set, as there, by the bump column at x = 225 um. The outline
is derived below.

======  ===============================================  ====================
Size    Derivation                                       Value
======  ===============================================  ====================
width   2.916 + 87.264 + 52.650 + 87.264 + 2.916 um      233.010 um (4,315
                                                         sites)
height  6.336 + 2 x 89.664 + 78.030 + 6.5 um, rounded    270.270 um (1,001
        up to the 0.270 um row grid                      rows)
area    233.010 x 270.270 um                             62,976 um2
======  ===============================================  ====================

Both track streams enter on the west edge through the lower west
channel, about 260 wires on M4 and M6. Stream 1's ready and the engine
grants are decided from the pins of both streams in the same cycle
(section 4.2), so both input registers, the ready flip-flops and the
engines' take registers stand together at the channel's mouth. The
requests leave through the lower east channel, and both mergers sit by
its mouth. The hit bus enters over the spine's north end and leaves over
its south end, with its three stages at the north end, the middle and
the south end. The register port, TAP, scan ports, clocks and resets
are at the south edge. clk reaches the six engines' clock pins up the
spine under the balance rule of section 11.3.

The layout holds no spare cell. A later metal-only change can use only
the cells already placed, and a change that adds cells puts them in
fill and decap sites.

13.7 Power grid
---------------

The bump array keeps its origin at the die's lower-left corner (section
12), so 5 x 5 = 25 bumps fall on the outline. Their rows stand at
y = 25 to 225 um, and the highest row lies about 45 um below the north
edge. A bump is VDD where its row and column indices sum to an even
number, which gives 13 VDD and 12 VSS bumps. M8 and M9 carry power
only, with the straps and landing of section 12, and the M7 power
columns are placed as at eight engines, ten pairs over each engine.

The peak power is 152.5 mW in the sign-off of release 2.1 (run 033),
of which the six engines take 142.8 mW and the top's own logic the
rest, on 0.063 mm2. The upper edge
of the north engines lies beyond the highest bump row and is the part
of the die farthest from a bump. The drop limits are those of section
12: 1.9% for the top at peak power, and 3% for both levels together at
1.25 times peak power. The measured drops are given with the
derivative's sign-off in the targets table of the README (section 6).

14 1.125 GHz grade
==================

14.1 Levels and names
---------------------

The grade is the eight-engine block closed at a core clock of
1.125 GHz and released as 3.1. Both levels are laid out again, so the
grade is a new set of masks for the engine and the top. Its levels are
listed below. The top is elaborated with ``NUM_ENGINES`` at 8 and holds
eight copies of the engine macro.

===================  ==============  ==============
Level                Module          Macro
===================  ==============  ==============
``svx_engine_1125``  ``svx_engine``  ``svx_engine``
``svx_top_1125``     ``svx_top``     ``svx_top``
===================  ==============  ==============

14.2 Clocks
-----------

The clocks of the grade are given below.

=========  ==========  ===========  =======================================
Clock      Port        Period       Note
=========  ==========  ===========  =======================================
clk        clk         0.888888 ns  1.125 GHz, rounded down
axi_clk    axi_clk     1.777776 ns  clk divided by two outside the block,
                                    rising edges aligned
tck        tck         20 ns        unchanged
=========  ==========  ===========  =======================================

The clk period is rounded down because the rate of 2 tracks per cycle
must read at least 2.25 tracks per ns. 2 / 0.888888 ns gives 2.2500023,
where 2 / 0.888889 ns would give 2.2499997. The clock uncertainty stays
28 ps for setup and 8 ps for hold. It stands for the jitter of the clock
source and the variation of the tree, which are not a share of the
period.

14.3 Port delays
----------------

The port delays stay those of release 1.0 in picoseconds, because each
stands for time outside the block that does not shrink with this
block's clock. They are listed below.

=======================  ==========  ======  ==================================
Ports                    Clock       Delay   Outside the block
=======================  ==========  ======  ==================================
``trk*``                 clk         470 ps  wire across the die and the
                                             neighbour's own clock-to-output
``req*``                 clk         380 ps  wire across the die and the
                                             neighbour's own clock-to-output
``hit_in``, ``hit_out``  clk         420 ps  wire across the die and the
                                             neighbour's own clock-to-output
``s_axi_*``              axi_clk     940 ps  the AXI master's clock-to-output
                                             and its wire to the south pins
=======================  ==========  ======  ==================================

14.4 Budgets
------------

The time left inside the block at SS is the period less the port delay
and the 28 ps setup uncertainty, with the register port taken against
``axi_clk``. Between registers it is the clk period less 28 ps. The
table below gives it for both grades.

============================================  ==========  =========  ======
Path                                          1.0625 GHz  1.125 GHz  Loss
============================================  ==========  =========  ======
track pins to the ready and input registers   443 ps      391 ps     52 ps
register to request pins                      533 ps      481 ps     52 ps
ready register to track ready pins            443 ps      391 ps     52 ps
hit bus in and out                            493 ps      441 ps     52 ps
register port in and out                      914 ps      810 ps     104 ps
register to register                          913 ps      861 ps     52 ps
============================================  ==========  =========  ======

The register port loses twice as much as the other groups because its
period is twice as long and its delay is unchanged.

14.5 Port-register skew
-----------------------

Every register on a port path must lie within 5% of the clk period of
the mean clock arrival at every corner (section 11.3). In the grade this
is 44.4 ps, against 47.1 ps at 1.0625 GHz.

14.6 What stays
---------------

The grade keeps every item below from the earlier eight-engine
releases.

=============================  ============================================
Item                           In the grade
=============================  ============================================
function                       release 1.2, cycle for cycle, but every
                               request word carries the event's tag
                               (section 3.7)
BIST start on the edge that    refused (section 9.2), in the RTL and not
takes any access               by a layout change
latency                        20 cycles (section 5.4)
merge update                   one a cycle (section 5.2)
rate                           2 tracks per cycle
``ID``, IDCODE                 0x5356_0001, 0x1535_8001
outline                        top 233.010 x 359.910 um, engine 87.264 x
                               78.030 um
pins                           release 1.0's positions at both levels
bump array, power pins         release 1.0's (section 12)
grid scripts, fences           release 1.0's (sections 11 and 12)
scan                           36 chains (section 9.3), shift on tck at
                               20 ns
memory BIST                    at core clock, so the bist mode is timed
                               at 1.125 GHz
spare cells                    none
=============================  ============================================

The layout places every pin from release 1.0's routed DEF, so the chip
can take either grade in the same slot. Releases 1.0 to 1.2 send each
request with the tag of the track that first wrote its merge entry and
do not meet section 2.2, and release 3.1 replaces them.

14.7 Power and drop estimate
----------------------------

Release 1.0 has a peak power of 189 mW, which scales with the clock to
200.1 mW. The SLVT cells added to close the grade's timing leak more,
so its peak lies above 200 mW. The drop limits of section 12 stay, 1.9%
of the supply for the top and 0.5% for the engine at peak power. The
estimate below scales release 1.0's drops by the clock.

===================  ====================  ===========  ====================
Level                Limit at peak power   Release 1.0  Grade, estimated
===================  ====================  ===========  ====================
``svx_top_1125``     1.9%                  1.32%        about 1.40%
``svx_engine_1125``  0.5%                  0.22%        about 0.23%
===================  ====================  ===========  ====================

At 1.25 times peak power the two levels add to about 2.04%, against
the 3% of the requirement. These are estimates and not measured
figures.
