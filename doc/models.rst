.. ====================================================================
.. models.rst: formal and reference models of the road extender
.. ====================================================================

######################################
dorchester-svx models
######################################

1 Models
========

Three models stand beside the RTL. Two are written in Murphi and checked
exhaustively with the explicit-state checker rumur. They cover the
protocols where a corner case is hard to reach in simulation: the
messages between the distributor, the engines and a merger, and the
engine's merge pipeline with its write in flight. The third is a
bit-exact Python model of the whole block at transaction level, meant
as the reference of the testbench.

The files are listed below.

=====================================  =====================================
File                                   Contents
=====================================  =====================================
``model/murphi/svx_messages.m``        distributor, engines and merger
``model/murphi/svx_merge_pipeline.m``  one engine's merge pipeline by cycle
``model/murphi/run.sh``                checks both models and every variant
``model/svx_model.py``                 transaction-level reference model
``model/test_svx_model.py``            hand-computed cases for the above
=====================================  =====================================

``run.sh`` needs the ``rumur`` package and a C compiler and installs
nothing. It builds each model with four threads, then builds every
broken variant (section 4) with one thread. It exits nonzero if a model
reports an error or a variant does not fail. The Python tests run with
``python3 -m pytest model``.

Both Murphi models keep tags relative to a reference event that moves
on as events start or end. Every tag in the state steps down by one
when it moves, so two states that differ only by a tag offset are
stored once. A trace therefore shows relative tags.

2 Message model
===============

2.1 Contents
------------

``svx_messages.m`` holds two track streams, the distributor, two engines
with two modules each, one merger with its request port, and the
reader of that port. Tags are two bits wide, the smallest size at which
tags are reused while old entries and words can still be in flight.

Each stream sends any sequence of words. A word goes to engine 0,
engine 1 or both (a shared track), names one module per engine, and
may carry ``last``. A stream that has no track sends one empty word with
``last``. The streams choose their words independently, so events have
unequal lengths on the two streams.

The distributor keeps the open flag and bank count of each stream and
the number of events by which one stream leads. With the open flags,
that lead stands for the latest tags of the framing state. Admission follows the specification, section 4.3,
with the reading given in section 2.5. The end-of-event strobe goes to
both engines once both streams have dispatched the last word of the
event. It carries the tag of stream 0.

Each engine holds one track with its bank and tag, the touched bits and
entry tags of both banks, and a queue of two strobes. An update commits
at any time after dispatch. A drain starts once no track of its bank is
left, emits the touched modules in module order, and releases the bank
with its final word. The drain hands each word straight to the merger.

The merger passes engine 0 and then engine 1 for each event, in strobe
order. It holds one request back, so that ``last`` can go on the final
request of the port. An event with no request on the port gives one
word with ``last`` and ``empty``.

A core reset can fire at any step. It clears every engine, the merger
and the distributor, except the framing state of the streams and of the
port. Each stream then drops the words of the cut events as in the
specification, section 8.2, and the port sends its closing word if an
event was open on it.

2.2 Checks
----------

Every property is an assertion on a message or an invariant on the
state. A message that its receiver does not expect (a third strobe, a
second strobe for a pending bank, a release of a bank not owed, a second
last word in one bank) fails an assertion.

The checks are listed below.

===========  ==============================================================
Group        Property
===========  ==============================================================
ownership    Every item of a bank in an engine (work, touched entries,
             strobes) carries one tag. A bank the distributor holds free
             is empty in every engine. A stream that opens a bank finds it
             empty, and a joining stream finds it held for its own event.
data         Every request names a module that a track of its event
             reached in that engine, and every such module is requested
             exactly once. Every word of an event carries its tag.
order        Events leave the port in strobe order, which is tag order.
             Requests leave in engine order and then module order. An
             event has exactly one last word, an empty word never follows
             a request, and after a reset the closing word comes before
             any new event.
framing      The events opened by one stream exceed the events ended by
             the other by at most two.
deadlock     From every state, quiescence is reachable without a reset.
===========  ==============================================================

The deadlock check uses a frozen mode. The rule that enters it clears
``run``, and from then on no reset fires and the streams send only last
words, so every path ends. A path that ends in a state that is not
quiescent is flagged by the checker's deadlock detection.

Five covers confirm that the model reaches the cases it is meant to
reach: a second strobe queued at an engine, three events owed to the
port, a resync drop of two events, an event joined while ``run`` is 0,
and a closing word after a reset. A cover that is never hit is an error.

2.3 Results
-----------

The run below was made on the project machine with four threads.

====================  ==========  ============  =========
Model                 States      Rules fired   Time (s)
====================  ==========  ============  =========
``svx_messages.m``    4,000,958   27,871,494    84
====================  ==========  ============  =========

2.4 Left out
------------

The model leaves out the following:

* cycle timing, the valid/ready handshakes, the input registers and the
  arbitration between waiting words (a word is taken and dispatched in
  one step), and so the latency and the fairness of that arbitration;
* more than one track per engine. The holding register and the pipeline
  are one slot, because with two slots the model had passed 15 million
  states after five minutes without finishing;
* the engines' request output registers, the second merger and any back
  pressure on the port;
* dropped windows, ranges and layers (a track names one module per
  engine), empty words without ``last``, and tag mismatches;
* clearing ``run`` in normal operation and setting it again. Clearing
  ``run`` is covered by the frozen mode, and ``run`` is set after every
  reset.

2.5 Decisions
-------------

The specification leaves the following points open. The model decides
them as below, and the variants in section 4 show what the other choice
does.

* A bank is taken when the first stream opens an event in it. The
  stream that joins the event later is admitted without the release
  condition, because that bank is held by the very event it joins. The
  literal reading, with both conditions on both streams, deadlocks
  (variant M4).
* After a core reset, neither stream opens an event until both streams
  have finished their drop. Otherwise a stream can open new events while
  the other drops, and in this model, which counts events rather than
  tags, every further reset adds two events of distance (variant M5).
  The RTL is less strict. It works out each stream's drop from the
  latest tags and from a saturating count of the events that the other
  stream opened, so a stream may open its next event while the other
  still drops, and a second reset during a drop still brings both
  inputs to the same event while the tags follow the specification,
  section 2.2. The testbench's ``test=protocol`` run
  resets twice, the second time while one input drops, and checks
  this.
* The drop of a stream is the newest event opened by either stream
  less the events this stream had ended. It is at most two events. The
  latest tags of the two streams can differ by two, so they are compared
  as a signed difference of the 8-bit tags.
* The port framing counts an event as open once a word without ``last``
  has been sent. The closing word carries the latest tag of the port.
* The merger holds one request back to place ``last``. It learns that a
  request was the last of the port only from the empty word of a later
  engine (variant M7).
* An engine releases its bank when it hands the final word of the drain
  to the merger.

3 Merge pipeline model
======================

3.1 Contents
------------

``svx_merge_pipeline.m`` follows one engine's merge pipeline edge by
edge, with the stages of the specification, section 5.2. A layer enters
at the module map output (I+3). The read of its bank entry is sampled at
I+4, the update is formed at I+7 and commits at I+8. Layers enter at
least four edges apart, as the issue stage gives them.

The state holds both banks of two modules, their touched bits, the
pipeline registers, the strobe queue, and up to two open events, one
per bank. Tracks of the two open events can alternate in the pipeline,
as they do when the streams are one event apart. Tags are two bits
wide and ranges take two values, so a range is (0, 0), (0, 1) or (1, 1).

A write that commits on the edge at which a read of the same bank and
module is sampled makes the read data undefined. The model keeps no
value for it. Where an update would use such data, the checker picks
every possible value. The write in flight is captured on the read edge
together with the result of its address compare, since neither address
changes before the update.

The update takes the write in flight when module and bank match. An
entry is live when its touched bit is set at the update stage, which
already includes the commit of the write in flight. The drain reads the
first touched module of its bank on each edge, once no layer of that
bank is left in the pipeline, and clears the touched bit as it reads.
The bank is released on the edge after the last read.

A core reset can fire on any edge. The memory keeps its contents and
the touched bits clear, so a later event with a reused tag can meet
entries of an earlier one. The write on the reset edge may land or not,
and both are explored.

3.2 Checks
----------

The checks are listed below.

===========  ==============================================================
Group        Property
===========  ==============================================================
data         Every drained entry equals the union of the windows of its
             event for that module and carries the event's tag. The drain
             never reads undefined data, never drains a module that no
             window of the event reached, and leaves no such module out.
stale        An update merges only with data written by its own event in
             the same bank.
deadlock     From every state, quiescence is reachable without a reset.
===========  ==============================================================

The deadlock check uses a frozen mode in which no reset fires and no
layer or event starts. Only a quiescent state may leave that mode, so a
state that settles elsewhere is flagged as a deadlock.

Five covers confirm that the model reaches a dead entry with the tag of
the event reading it, a write in flight to the other bank, a write in
flight forwarded to a live entry, a drain beside a commit to the other
bank, and a reset on a commit edge.

3.3 Results
-----------

The run below was made on the project machine with four threads.

==========================  ==========  ============  =========
Model                       States      Rules fired   Time (s)
==========================  ==========  ============  =========
``svx_merge_pipeline.m``    4,339,260   18,128,438    60
==========================  ==========  ============  =========

3.4 Left out
------------

The model leaves out the following:

* layers 1 to 3. Their updates commit at I+5 to I+7, always to other
  modules because the module holds the layer, so they cannot meet the
  read of layer 0;
* the holding register, the issue stage and the stages before I+3. A
  strobe therefore reaches the engine only after the last layer of its
  event has entered the module map. Work in those stages is covered by
  the message model;
* the strip and z ranges as separate fields (one range stands for both),
  the tables, the request output and the merger;
* the ranges of a dead entry. A dead entry keeps its tag, but its ranges
  are dropped from the state because nothing may read them, and the
  stale check fires before a merge could use them.

3.5 Decisions
-------------

The model decides the following points:

* The touched bit is read at the update stage (I+7), not with the read
  data at I+4. At I+7 it already holds the commit of the write in
  flight.
* The in-flight match compares the bank as well as the module. With two
  events open in one engine, a write to bank 0 and a read of bank 1 for
  the same module meet on one edge (variant P2).
* The drain does not read a bank on the edge of its last commit. It
  waits until the write stage holds no update of that bank (variant
  P3).
* A strobe that arrives during a drain waits in a queue of two
  (variant P5).
* Entries are live by their touched bit alone, never by a tag compare
  (variant P4).

4 Broken variants
=================

Each model has a constant ``BROKEN``. The value 0 is the design, and any
other value selects one broken variant. ``run.sh`` checks that every
variant fails with its own message. Each counterexample below is a
scenario that the testbench should reproduce on the RTL.

The variants of the message model are listed below. The sizes are from
single-thread runs.

=====  ==============================  ==========================  ========
Name   Change                          Check that fails            States
=====  ==============================  ==========================  ========
M1     bank opened before every        ownership: bank opened      269
       engine released it              while an engine holds it
M2     strobe after the last word of   ownership: free bank held   3,753
       stream 0 alone                  by no engine
M3     drain not waiting for the work  ownership: free bank held   1,232
       of its bank                     by no engine
M4     joining stream also waits for   deadlock                    442
       the bank release
M5     admission not waiting for the   framing: at most two        4,278
       other stream's drop             events apart
M6     resync drop of the open event   ownership: joined a bank    265
       only                            that no event holds
M7     merger without the held word    order: empty word after     5,633
                                       requests
M8     port framing lost on a core     order: new event before     293,401
       reset                           the closing word
M9     shared track sent to its own    data: window of the event   26,042
       engine only                     never requested
=====  ==============================  ==========================  ========

The scenarios for the testbench are as follows:

* M1: stream 0 sends event 0 with one track, then two empty events,
  while stream 1 sends nothing. Stream 0 must not take a word of event 2
  before event 0 has ended and drained.
* M2: stream 0 ends event 0 with an empty word at once, and stream 1
  sends a track for engine 0 afterwards. The strobe must wait for the
  last word of stream 1, and the track must be requested in event 0.
* M3: stream 0 sends a shared track as its last word, and stream 1 ends
  the event with an empty word right after. The requests of both engines
  must include the track.
* M4: stream 0 ends event 0 before stream 1 sends its first word, once
  with ``CONTROL.run`` held at 1 and once with ``run`` cleared after the
  last word of stream 0. Stream 1 must be accepted, and the event must
  end.
* M5: stream 0 ends event 0, a core reset follows before stream 1 sends
  any word, and ``run`` is set again. Stream 1 must drop event 0. The
  model's rule also holds stream 0 back until that drop is done, which
  the RTL does not (see section 2.5), so the testbench counts and
  reports this case and checks only that both inputs resume at the
  same event.
* M6: stream 0 ends event 0 with a track, and a core reset follows
  before stream 1 sends any word. Both streams must resume at event 1,
  with the words of event 0 on stream 1 dropped.
* M7: an event has one request in engine 0 and none elsewhere on the
  port. The port must give one word with ``last`` and no empty word.
* M8: a core reset falls after the first request word of an event and
  before its last. The first word on that port after the reset must be
  ``last`` and ``empty`` with the tag of the cut event.
* M9: a track within ``SECTOR_MARGIN`` of a boundary whose windows fall
  in both sectors must give requests from both engines.

The variants of the merge pipeline model are listed below.

=====  ==============================  ==========================  ========
Name   Change                          Check that fails            States
=====  ==============================  ==========================  ========
P1     write in flight not forwarded   data: drained entry         48,538
                                       differs from the union
P2     in-flight match on the module   stale: merged an entry not  13,229
       alone                           written by this event
P3     drain not waiting for the       data: window never drained  1,567
       write stage
P4     entry live when its tag         stale: merged an entry not  629
       matches, touched bits unused    written by this event
P5     strobe lost when it arrives     deadlock                    24,812
       during a drain
=====  ==============================  ==========================  ========

The scenarios for the testbench are as follows:

* P1: two tracks enter one engine back to back (the second four cycles
  after the first) and hit the same module in one layer, the second
  window inside the first. The request must equal the union and hold no
  undefined bit.
* P2: with the streams one event apart, an engine gets the last track of
  event n and, four cycles later, the first track of event n+1 on the
  same module. The request of event n+1 must hold only its own window.
* P3: the strobe of an event reaches the engine while the final update
  of the event is in the write stage. The request must include it.
* P4: after BIST, every merge entry holds the last pattern that BIST
  wrote. An event whose tag equals the tag field of that pattern (0 for
  zeros, 255 for ones) and whose window on a module differs from the
  ranges of the pattern must give the window's own ranges. The same
  holds after a core reset for an event that reuses the tag of a cut
  event.
* P5: two events end on consecutive cycles, the first with requests so
  that its drain runs when the second strobe arrives. Both events must
  leave the ports, and a third event must be admitted.

5 Reference model
=================

5.1 Interface
-------------

``svx_model.py`` uses the standard library only. ``RoadExtender`` takes
the tables of the eight engines and the margin. Its ``run`` method takes
the two streams as lists of 128-bit track words and returns the request
words of ``req0`` and ``req1`` in order, with the counts of events,
tracks and non-empty requests, and the tag mismatch flag. Functions for
each step of the specification, sections 2 to 4 and 6, are public, with
packing helpers for every word and table entry and the table window
address.

The steps and their functions are listed below.

===================  ===========================  =============
Step                 Function                     Specification
===================  ===========================  =============
word packing         ``pack_track`` and others    2.2 to 2.4
configuration        ``config_from_entries``      3.1
helix                ``products``, ``helix``      3.2
window               ``window``                   3.3
module map           ``module_map``               3.4
range                ``track_range``              3.5
merge                ``merge``                    3.6
drain                ``drain``                    3.7
sharing              ``engines_for``              4.1
merger               ``merger``                   6
table window         ``table_address``            7.3
===================  ===========================  =============

The model has no cycles, so it neither stalls nor resets. An event
ends once both streams have sent its last word, and a trailing event
that one stream never ends gives no words.

5.2 Decisions
-------------

The model decides the following points:

* ``z_L`` is kept to 19 bits. A wrapped value lies beyond 221,184 units
  and so outside every ``zspan``, so the wrap never changes a result.
* Every request of an event carries the event's tag, the tag of the
  last word of stream 0 (specification, section 2.2), whatever the tags
  of its tracks.
* The empty words of an engine and of a port carry only ``last``,
  ``empty`` and the tag. Every other field is 0.
* A merger takes its engines in index order, and the ``sector`` field
  is the configured ``sector_index``.
* The track count includes every track word of an ended event once,
  shared or not.

5.3 Tests
---------

``test_svx_model.py`` holds 46 cases. Twenty-six cover the steps at
eight engines, most of them with expected values worked out by hand
from the formulas. There is at least one case for each formula, and
cases for the merge union, an empty event, a shared and an unshared
track, the drain order, the last and empty words, event order with a
discarded word, a tag mismatch, and the requests of an event whose
tracks carry other tags than its own. Thirteen cover six engines and
the BIST status layout at both sizes (specification, section 13). The
other seven cover a BIST start against an access as release 1.2 gives it in
the specification, section 9.2: the arrival edge after the start's
synchronizer, the result on every edge from H to H+10 for a table
access and for each other kind of access (the start, the access's
response and ``run`` after it), and the refusal on H+2 alone by every
access that is answered at once. Changing the row of the write of
``run`` 1 to release 1.1's result makes one case fail, and giving a
request its entry's tag in place of the event's makes
``test_requests_carry_event_tag`` fail. Each of twelve deliberate
changes to the model (floor against truncation, the
saturation of ``cbin``, the rounding of ``zspan/2``, the module order,
the last flag, the sharing bound and others) made at least one case
fail. Reading ``p_cc[15:8]`` in place of ``{0, p_cc[14:8]}`` is not
caught, because ``p_cc`` never exceeds 16,384 and the two are equal.

6 Open points
=============

The field ``bin_shift`` was three bits wide when the models were
written, which let eight phi bins span only 1,024 units of an
8,192-unit sector. The specification has since widened it to bits 39:36,
and the reference model reads four bits, with a test of a full 45-degree
sector in bins of 1,024 units. The Murphi models do not carry the
field.
