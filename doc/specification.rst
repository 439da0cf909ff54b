Specification
=============

KERAVA-PFE is the compressed-page fault fill engine of a CXL memory-expander
controller.  A demand read that misses to a compressed 4 KB page arrives on
the request port.  The engine fetches the compressed page from DRAM,
decodes it in one of its decoder lanes, writes the 64 decoded lines to a
DRAM staging area, and returns every waiting demand line on the fill port
in the order in which the demands were accepted.  It is one flat level,
``kerava_pfe``, on ASAP7, with a core clock in fast mode of 1.4 GHz in
the DDR5-5600 grade and 1.6 GHz in the DDR5-6400 grade (see Speed
grades), and of 1.0 GHz in alternate mode.

The external ports, packet layouts and handshakes are given in the
interface specification, which this document does not repeat.  Every
valid/ready port there has a ready latency of two cycles.  ``LANES`` is
the number of decoder lanes, and it is 4.  The plan takes the count from
4 to 8 whose synthesis comes nearest 80,000 cells, and four lanes gave
78,494 cells (run trial-full-4, see Floorplan).  The matcher's memories
hold entries for eight lanes whatever ``LANES`` is, so ``LANES`` lies
between 4 and 8, and elaboration fails outside that range.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - Request intake
     - ``pfe_intake``
     - registers each request, queues up to six, splits demand and
       configuration packets, gives each demand its fill slot in arrival
       order, finds the lane that holds its page, starts a new page in a
       free lane or holds it as a lane's next page, runs each lane's
       switch to its next page, holds the configuration registers
   * - Page fetch
     - ``pfe_fetch``
     - issues one read request per 64-byte beat, round-robin over lanes,
       a lane's next page after its current page, registers read data at
       the pins and again at the die centre, marks the first beat of each
       page, passes each beat to its lane, returns credits
   * - Decoder lane
     - ``pfe_lane``
     - two landing registers, the compressed-input FIFO, token parser,
       literal and match copy into the 4 KB window, line assembly, replay
       of a decoded line from the window, the next page's start and input
   * - Lane crossbar
     - ``pfe_xbar``
     - two registered stages from the lanes' outputs to one flit a cycle,
       a quad stage that takes one of four lanes and a row stage that takes
       one of the two quads
   * - Staging writer
     - ``pfe_stage``
     - forms the staging write from a decoded line and its frame
   * - Line matcher
     - ``pfe_matcher``
     - records which fill slots wait for which (lane, line), decides wait or
       replay, and names the slots that each finished line completes
   * - Fill reorder buffer
     - ``pfe_rob``
     - head-of-order bypass, line store by fill slot, in-order fill output
   * - Clock switch
     - ``pfe_clock_switch``
     - glitch-free MCLK and LCLK switch, test clock override, select
       synchronizers, quiesce sequencing
   * - Top
     - ``kerava_pfe``
     - instances, reset synchronizers

Every port is registered at the block edge, in the unit that uses it, with
no logic between pin and flop except the reset gate of the eight control
outputs (Resets).  Read data passes three registers on its
way in: the pin flops, a centre register in fetch, and the lane's landing
register.  A demand's line leaves through the crossbar, then either the
head bypass straight to the fill register or the reorder buffer.  The
crossbar pads the lanes to two quads, so with four lanes the second quad
has no lane.

Fetch to lanes
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``start_valid``
     - out
     - ``LANES``
     - one-cycle pulse that hands a page to a lane, which holds it until
       it starts it
   * - ``start_clen``, ``start_frame``
     - out
     - 13, 40
     - page length and staging frame, valid with the pulse
   * - ``beat_valid``
     - out
     - ``LANES``
     - one-hot pulse, a beat for that lane
   * - ``beat_data``, ``beat_error``
     - out
     - 512, 1
     - beat and its error, valid with the pulse (the error is
       ``rdat_error`` or a tag that is not the one expected)
   * - ``beat_first``
     - out
     - 1
     - the beat is the first of its page, valid with the pulse
   * - ``lane_credit``
     - in
     - ``LANES``
     - pulse, a landing register's credit (becomes ``rdat_credit``)
   * - ``lane_space``
     - in
     - ``LANES``
     - pulse, one received beat has left the landing registers and FIFO
   * - ``lane_ended``
     - in
     - ``LANES``
     - level, the lane's current page has ended
   * - ``lane_phase``
     - in
     - ``LANES``
     - level, toggles in each cycle in which the lane starts a page

Fetch issues a lane's beats in order and keeps at most ten outstanding per
lane (issued less ``lane_space``, with a pulse counted in the cycle it
arrives), counting the beats of both of the lane's pages.  It holds one
next page per lane as a beat count, passes its ``clen`` and ``frame`` to
the lane at once, and issues its beats once every beat of the current page
is issued, or once the current page has ended with beats still to issue.
The page's address is read from intake's ``next_caddr`` as that issue
begins.  Intake rewrites a lane's ``next_caddr`` only after the lane has
started the page, and fetch begins a page before its lane can start it,
which fetch asserts.  A page with a ``clen`` of 0 or above 4352 has no
beats.  Fetch keeps a phase per lane that toggles with each page whose
issue it begins, so ``lane_ended`` stops the issue only while
``lane_phase`` equals it, that is, while fetch issues the page that the
lane is decoding.

Beat numbers restart at 0 with each page, as the tag's beat field is the
beat within the page.  Fetch expects the tag of each arriving beat from
the lane's request order.  When it begins a page with beats, it records
how many beats it issued for the last page with beats, and the arrival
after that many of that page's beats is the new page's beat 0, which it
marks with ``beat_first``.  It begins a page only after the first beat of
the last page with beats has arrived, so at most one such boundary is open
per lane.  A page without beats toggles fetch's phase like any other, but
opens no boundary and leaves the count as it was, so it never holds up
the page after it.

Demand path to fetch and lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``fetch_valid``, ``fetch_ready``
     - out, in
     - 1, 1
     - hand a page to a lane, as its page or as its next page
   * - ``fetch_lane``, ``fetch_clen``, ``fetch_frame``
     - out
     - 3, 13, 40
     - lane and page fields
   * - ``next_caddr``
     - out
     - ``LANES`` x 46
     - level, ``caddr`` of the page last handed to each lane
   * - ``fetch_caddr``
     - out
     - 46
     - ``caddr`` with the page fields, left open at the top, as fetch reads
       ``next_caddr``
   * - ``replay_valid``, ``replay_ready``
     - out, in
     - ``LANES``
     - replay request to a lane
   * - ``replay_line``
     - out
     - 6
     - line to replay, common to all lanes
   * - ``lane_idle``
     - in
     - ``LANES``
     - level, the lane holds no next page, and it has no page or its page
       has ended and nothing is left inside the lane
   * - ``fetch_idle``
     - in
     - ``LANES``
     - level, fetch holds no next page for the lane, every beat requested
       has returned and been credited, and no more will be requested
   * - ``start_phase``
     - out
     - ``LANES``
     - level, toggles when the lane may start the page that it holds
   * - ``switch_phase``
     - out
     - ``LANES``
     - level, toggles when the demand path takes the lane's held page as
       its current page
   * - ``lane_ended``, ``lane_phase``
     - in
     - ``LANES``
     - as in Fetch to lanes
   * - ``replay_queued``
     - in, from the matcher
     - ``LANES``
     - level, the matcher holds a replay request for the lane that it has
       not yet passed on

Crossbar output
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``x_valid``
     - out
     - 1
     - a flit, which the demand path always takes
   * - ``x_kind``
     - out
     - 2
     - 0 decoded line, 1 replayed line, 2 page end good, 3 page end in error
   * - ``x_lane``, ``x_line``
     - out
     - 3, 6
     - lane and line
   * - ``x_data``
     - out
     - 512
     - line data
   * - ``x_status``
     - out
     - 4
     - for kind 3: 1 decode error, 2 read-data error
   * - ``head_valid``, ``head_lane``, ``head_line``
     - in
     - 1, 3, 6
     - the oldest waiting demand's line, which goes first at every merge

A lane's flits leave the crossbar in the order in which the lane emitted
them.  Only decoded lines wait on ``stg_ready``.  A lane's end flit follows
every decoded line of its page and every replay that the lane emitted
before it.

Clock switch to the core
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cfg_clock_valid``, ``cfg_clock_mclk``
     - in
     - 1, 1
     - pulse when a ``CLOCK_SELECT`` packet is decoded, and its value bit
   * - ``quiesce``
     - out
     - 1
     - level, during which intake holds ``req_ready`` low, the reorder
       buffer starts no fill, and fetch issues no request and grants no
       credit

Demand path
-----------

Each demand takes the next of 64 fill slots, in arrival order.  Intake
compares its ``caddr`` with the current page and the next page of every
lane.  A page is resident from the cycle in which it becomes a lane's
current page until the lane is freed or the page is retired (see Next
page).  A demand for a resident page goes to the matcher, which gives it
the page's error status at once if the page has ended in error.  A demand
for a page that no lane holds starts the page in the lowest-numbered
free, enabled lane.  If no such lane is free, the page becomes the next
page of an enabled lane that has a current page and no next page, and the
demand is held in that lane's next-page entry.  Of such lanes, intake
takes the one whose current page became current first, as it is likely to
end first.  It keeps that order in a matrix of one bit per pair of lanes.
A lane qualifies only once it has started the page it was last given
(``lane_phase`` equal to ``start_phase``).  If every enabled lane has a
next page as well, the demand waits in intake's decision stage.  A demand
for a page that a lane holds as its next page also waits in the stage,
until the page becomes current, and every request behind it waits with
it.  Lanes that are freed meanwhile stay idle, so a page that gets several
demands before it becomes current costs throughput.

A ``CLOCK_SELECT`` packet is taken from the port flop, not the queue, so a
demand that waits in the stage does not delay a clock switch.  A
``LANE_ENABLE`` packet passes through the queue and waits behind such a
demand.  When it reaches the stage, its value is written to
``lane_enable`` unless its bits ``LANES``-1:0 are all 0.  Such a packet
leaves the stage like any other and the register keeps its value (release
1.1), so at least one lane is always enabled and a demand for a new page
waits in the stage only until an enabled lane can take it.  Release 1.0.1
wrote every value.  After a write of 0 the next demand for a new page
waited in the stage for good, with the packet that would enable the lanes
again queued behind it, and only ``rst_n`` recovered the engine.

Intake raises ``req_ready`` only when every request that may still reach
a fill slot has one.  Because the sender samples ready two cycles late,
intake counts the requests in its queue, the one being pushed, one for
each of the last three cycles in which ready was high, and one more.  That
count must fit the six-entry queue, and together with the slots in use and
the demand in the decision stage it must not exceed 64.  Every counted
request is taken to be a demand.  ``req_ready`` is also low while a
switch runs or a ``CLOCK_SELECT`` packet is being decoded, and while a
demand for a new page waits in the stage because no lane is free and no
next-page entry is open.

Matcher
^^^^^^^

The matcher holds one entry for each (lane, line), 512 entries in the two
``fakeram_256x64`` macros, each a 64-bit mask of waiting fill slots.  Bit 2
of the lane number selects the macro, so with four lanes every entry in
use lies in the first macro, and the second is placed but never accessed.  Two
512-bit flop arrays front them: a not-empty bit per entry, and a decoded
bit per entry that is set when the line's kind-0 flit passes ``x_*`` and
cleared when the lane starts a page.  The macros are single-port and have
no bit mask, so adding a slot to an entry is a read at cycle *t* and a
write at *t* + 2.  The rules below were settled with the pipeline model
(see Model checking) and the RTL follows them exactly.

1. The not-empty bit alone says whether an entry is live.  It is set in
   the cycle in which a demand for an empty entry is admitted, and cleared
   in the cycle of the entry's lookup.  The word of an entry whose bit is
   clear is never used, since it can hold an old mask and the macros power
   up with arbitrary contents.
2. Wait or replay is decided at admission from the not-empty and decoded
   bits of that cycle, after the same cycle's flit has been applied.  With
   not-empty clear and decoded set, the matcher sets not-empty and sends
   one replay request to the lane.  With both clear it sets not-empty and
   the demand waits.  With not-empty set the demand merges into the entry
   and waits for the decode or for the replay already requested.  At most
   one replay is therefore outstanding per entry.
3. A demand for an empty entry reads nothing, and its word is written with
   its own slot at *t* + 2.  A demand for a live entry reads the word at
   *t* and writes the old mask with its slot at *t* + 2.  If the entry is
   already in the demand pipeline, the demand takes the youngest mask in
   flight instead of reading.
4. Every kind-0 and kind-1 flit looks its entry up if the entry is live or
   if the same cycle's demand names it.  If the entry is in the demand
   pipeline, the lookup takes the youngest mask in flight, does not read
   the macro, and cancels those pipeline writes.  Otherwise it reads the
   word, and the completed slots are known one cycle later.  A demand for
   the same entry in the same cycle joins the lookup's result and leaves
   not-empty clear.
5. The macro has one port.  Every kind-0 and kind-1 flit takes its
   macro's port in its own cycle, whether or not it reads, and never
   waits.  A
   pending write goes next, and it stays in the write stage while a lookup
   holds the port.  The read stage then holds as well and keeps its read
   data in a register.  A demand that needs a read is held at the matcher's
   input while the port is taken, and intake keeps it and counts it
   against ``req_ready``.  A demand that needs no read enters without the port.

Reorder buffer
^^^^^^^^^^^^^^

The head slot's (lane, line) and tag are held in flops beside the
crossbar's last stage and are sent to the crossbar as ``head_*``.  A line
that completes the head slot goes straight to the fill output register.
Other completed lines go through a one-line holding register into the two
``fakeram7_64x256`` macros, which hold the lower and upper halves of a
line at the slot's address.  A line that completes several slots is
written once, at the youngest of those slots other than the head, and each
of the other slots stores a 6-bit pointer to it.  Slots leave in arrival
order, so every slot that points to an entry leaves before the entry's
own slot is freed and reused.  A fill with a nonzero status carries zero
data.

Next page
^^^^^^^^^

Each lane has a next-page entry in intake, which holds the page's
``caddr`` and its first demand (fill slot, line and tag).  The ``caddr``
is written for every page handed to the lane, a free lane's first page
included, and fetch takes the page's address from it.  The demand's
fill slot is taken when the page is taken, in arrival order, but the
demand reaches the matcher only when the page becomes the lane's current
page.  Until then its reorder buffer slot stays free and the fill head
waits at it.  Intake hands the page to fetch at once, and fetch passes
its ``clen`` and ``frame`` to the lane, which holds them.

The switch to the next page runs in three steps.  Each crosses between
intake and the lane through flops on both sides.

1. Retire.  When the lane has ended its current page (``lane_ended``
   high while ``lane_phase`` equals ``switch_phase``) and intake holds a
   next page for it, intake retires the current page.  From the next
   cycle the page is not resident, and a demand for it is treated as one
   for a page that no lane holds, which fetches and decodes it again.
2. Start.  Intake toggles ``start_phase`` once every demand for the
   retired page is decided: no demand for the lane was dispatched in the
   previous cycle, and in the previous cycle the matcher held no demand
   for the lane in its queue, decision stage or registration register and
   no replay request for it.  Every replay of the old page has then been
   passed to the lane.  The lane starts its held page when
   ``start_phase`` differs from ``lane_phase``, its old page's end flit
   has been issued, no replay is waiting in it or being issued, and no
   landing register holds a beat of the old page.  Every replay of the
   old page therefore reads the window before the new page's first chunk
   is issued, and so before its first window write.
3. Switch.  Intake takes the held page as current when the lane has
   started it (``lane_phase`` equals ``start_phase``), the old page's end
   flit has passed ``x_*``, no demand for the lane was dispatched in the
   last two cycles, the matcher holds no demand and no replay request for
   the lane, and no slot waits on the lane.  In that cycle it pulses
   ``page_start`` for the lane, dispatches the held demand, makes the page
   resident and toggles ``switch_phase``.  The lane issues no flit of its
   new page (a line, line 63 or the end flit) while ``switch_phase``
   differs from ``lane_phase``.  The matcher therefore clears the lane's
   decoded bits after the old page's last flit and before the new page's
   first, and no flit of the old page can complete a slot of the new one.

A free lane starts its first page the same way, with both phases toggled
in the cycle in which intake starts the page.  The two phases differ only
between steps 2 and 3, and the lane's phase runs at most one page ahead of
``switch_phase``, so one bit of each is enough.  Intake frees the lane's
next-page entry only at step 3, and gives a lane a next page only once the
lane has started the page it was last given, so no unit ever holds two
pages for one lane that it has not started.

The slot of a held demand is free in the reorder buffer until step 3, so
it is not among the slots that wait on the lane in steps 3 and in freeing
a lane.  While such a slot is the fill head, ``head_valid`` is low and the
head bypass, which needs a waiting head slot, takes no line.

The RTL asserts the three rules that the switch rests on: no replay of the
old page is issued after the new page's first chunk, the lane takes the
new page's input from the beat that fetch marked as its first, and the
held demand reaches the matcher only after the lane's page start.

A later demand for the held page is dispatched from the stage in the
cycle after step 3, as a demand for a resident page.  If ``LANE_ENABLE``
is cleared for a lane after it took a next page, the lane decodes both
pages.

Fills keep arrival order.  Every fill behind a held demand waits for it,
so the held page's first line delays the fills of later demands until it
decodes.  The head latency of 8 cycles (see Fixed latencies and
throughput) still holds for a held demand.  Until step 3 has reached the
lane, the lane holds the chunk that would complete a line of the new
page, not the line, so the line's last byte is written only once the held
demand is registered, and the line then takes the head bypass.

A host that reads each line just after its staging write (read-through)
sends the last demands of a page after the page has ended.  When the lane
holds a next page, the page is retired by then, and those demands fetch
and decode it again.

Errors and freeing a lane
^^^^^^^^^^^^^^^^^^^^^^^^^

A kind-3 flit ends the lane's page in error.  Every slot waiting on a line
whose decoded bit is clear gets the flit's status.  A slot waiting on a
replay, whose line was decoded before the error, keeps waiting and gets
the line with status 0.  Later demands for the page get the error status
from the matcher until the lane is freed or the page is retired.

The demand path frees a lane when all of the following hold: the lane's
end flit has passed ``x_*``, ``lane_idle`` and ``fetch_idle`` are high, no
slot waits on the lane, no replay for it is outstanding, and intake holds
no next page for it.  The two conditions on slots and replays are needed,
because a replay can still be inside the crossbar after the slot's request
was sent.  A lane with a next page is never freed and goes on to the next
page after the switch.  A later demand for a freed or retired page fetches
and decodes it again.

A read-data error (``rdat_error``, or a tag other than the one expected)
belongs to the page of its beat, by the beat's place in the lane's
stream.  A bad beat of the current page ends the current page when the
parser reaches it.  A bad beat of the next page, arriving while the
current page decodes, is dropped and marks the next page, and the next
page ends with a read-data error once it is current and its parser needs a
byte at or past the bad beat.  The current page is not affected by it.

When the current page ends, normally or in error, with beats of the next
page already in the lane or in flight, the lane drops the rest of the
current page's input, keeps the next page's, and takes the beats that
are still to arrive as usual.  When it ends in error with beats of its own
still to issue, fetch stops its issue and begins the next page's, and the
lane drops the current page's beats that are still in flight.  Each
dropped beat returns its credit and its space.

Page decoding
-------------

The page format and its decode errors are given in the interface
specification, Compressed format.  The token parser advances one token a
cycle: length decode, a 13-bit position add, and next-token select.  It
issues chunks of up to 8 bytes, which pass a window read stage, a select
stage and a formation stage before they are written into the window and
the line assembly register.  The window is four ``pfe_ram_window`` banks
interleaved by 8-byte word (word *w* in bank *w* mod 4 at address
*w* / 4).  Literal and match bytes share one byte rotator.  The window is
written four cycles after a chunk is issued, so a match with an offset of
up to 31 takes its source bytes from the line assembly register, or from
the chunk one stage ahead, and never reads the window.  A match with an
offset below 8 copies at most ``offset`` bytes in its first chunk, and the
count doubles with each chunk, so a chunk never reads bytes that it writes
itself.

Every decode check is made before the literal run or match that it
concerns is written.  The error point is the number of output bytes
written before that part.  A page that ends in error writes a prefix of
its lines to staging, which stops at or before the line holding the error
point, and line 63 is held in the assembly register until the end check
has passed.  A match may end exactly at byte 4096, and the page then ends
with a sequence whose literal run is empty.

.. list-table:: Decode error points
   :header-rows: 1
   :widths: 40 60

   * - Error
     - Found
   * - ``clen`` of 0 or above 4352
     - at page start, error point 0
   * - offset of 0, or above the bytes decoded
     - at the offset, after the sequence's literals and before any
       extension byte of the match length
   * - literal run past 4096 bytes
     - at the literal length, before the literals
   * - match past byte 4096
     - at the match length, before the match; at the offset, before any
       extension byte, when a length field of 15 already passes 4096
   * - a byte needed at or beyond ``clen``
     - at the field that needs it (a literal run is checked whole)
   * - input left when the output reaches 4096
     - at the last literal length, before the literals

A read-data error ends the page when the parser reaches it, which depends on
timing.  The lines written are at most those that the beats before the bad
one can produce.  The reference model in ``model/`` gives that limit
(``read_error_limit``), counting a literal run that the lane streams out
before it reaches the bad beat.

Input across pages
^^^^^^^^^^^^^^^^^^

A lane holds at most one next page, whose ``clen`` and ``frame`` come with
``start_valid``.  The lane's input is one stream of beats in request
order, and the first beat of each page carries ``beat_first``.  An
arriving beat belongs to the held next page if that page's first beat has
already arrived, or if it carries ``beat_first`` while the current page's
own first beat is not outstanding.  Every other beat belongs to the
current page, and is dropped if the current page has ended or has failed
on an earlier beat, or if it arrives ahead of the current page's first
beat.  Beats of both pages are taken into the landing registers and FIFO
in arrival order.  The FIFO's read side stops at the next page's first
word while the current page decodes.

When the current page ends, the lane drops the rest of its input: the
read side, the FIFO words up to the next page's first word, and any
landing register that holds one of its beats, which is emptied without a
FIFO write.  The read side then fills from the next page's words, so the
parser finds bytes in the cycle in which it starts the next page.  A
page's input begins at a beat boundary, so the parser's position within
the beat restarts at 0 and no byte of one page is ever read as part of
another.

A page with a ``clen`` of 0 or above 4352 has no beats, and the lane ends
it with a decode error at its start, without waiting for input.

A landing register's credit is returned as its first word is written to
the FIFO, if the FIFO has room for all eight, and otherwise when the
register empties.  The drain then runs without a stop, and a beat sent on
that credit passes the lane's credit flops, fetch's two credit registers,
the sender's cycle and the pin and centre registers, so it reaches the
register one cycle after its eighth word has left at the earliest.  The
lane asserts that no beat is taken into a full landing register.  A
beat's space is returned as its eighth word leaves the FIFO, since the
read side has storage of its own, and the pulse leaves the lane in the
next cycle.  Both returns close loops that bound the rate: with a credit
returned only at the end of the drain, two landing registers could not
keep up with the eight-cycle drain, and a lane lost 29 cycles a page to
it in the first next-page run.

The lane has 10,031 cells (commit ad8aeb9).  It has five clock gates: its
own, one for each landing register and one for each half of the output
data register.  The lane's unit testbench measures the decode time of a
page as follows.

.. list-table:: Page decode time (lane unit testbench, commit 9d95455)
   :header-rows: 1
   :widths: 60 40

   * - Page
     - Cycles
   * - all literals
     - 568
   * - long matches
     - 597
   * - short overlapping matches
     - 1,240
   * - all literals, one of six back to back at a read latency of 60
     - 539
   * - end check to the next page's first token, back to back
     - 9

A single page counts from ``start_valid`` to the end flit with the
testbench's read latency of 20 cycles.  The all-literal page took 570
cycles at commit 2b9aaf4.  In that run the parser takes 531 cycles on the
page (clen 4114): the token, 17 length bytes at one a cycle, 512 literal
chunks of 8 bytes and the end check.  A probe of the parser's states
counted no stall in the 512 literal chunks, since that testbench returns
credits at once.  The other 39 cycles are the first beat's read latency
and its way through the landing register, FIFO and input buffer, 27
cycles, and the 12 cycles from the end check to the end flit, in which
line 63 and the end flit pass the lane's output register one after the
other.  Between pages the next page's input is already in the lane, so
only the end of a page and the switch remain (see Fixed latencies and
throughput).  The unit testbench now returns a credit to the lane six
cycles after ``lane_credit``, as fetch and the sender do.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 12 28

   * - Use
     - Macro
     - Size (um)
     - Count
     - Wrapper
   * - lane window, four banks
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 16
     - ``pfe_ram_window``
   * - lane input FIFO, 512 B
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 4
     - ``pfe_ram_fifo``
   * - matcher, 512 entries of 64 bits
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 2
     - ``pfe_ram_match``
   * - reorder buffer, 64 lines
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
     - ``pfe_ram_rob``

With four lanes the block has 24 macros, against the 44 of the plan's
eight lanes, with 9,947 um2 of macro area.  The two-port files return old
data when a read and a write meet on one address.  The single-port macros
do one access a cycle.  Every macro has its signal pins on the west edge
on M4 and horizontal M4 supply stripes, so it is placed R0 or MY only.
Their timing views are typical-only, so macro timing carries a 10% derate
and every figure that rests on it is an estimate.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 36 14 34

   * - Clock
     - Source
     - Period
     - Use
   * - ``mclk``
     - port, memory PLL
     - 0.714 ns (DDR5-5600), 0.625 ns (DDR5-6400)
     - fast mode
   * - ``lclk``
     - port, host-link PLL, asynchronous to ``mclk``
     - 1.000 ns
     - alternate mode, and the clock from reset
   * - ``tclk``
     - port, test pin
     - 10 ns
     - scan shift
   * - ``core_mclk``, ``core_lclk``, ``core_tclk``
     - generated at ``u_clock_switch.u_core_clock_mux/Y``, one in each mode
     - as its master
     - every core register and macro

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 22 40 24

   * - Mode
     - Constraints
     - Case analysis
     - Core clock
   * - fast
     - ``constraints/fast.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, ``u_clock_switch.u_clock_join/B``
       (LCLK side) at 0
     - ``core_mclk``
   * - alternate
     - ``constraints/alternate.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, ``u_clock_switch.u_clock_join/A``
       (MCLK side) at 0
     - ``core_lclk``
   * - shift
     - ``constraints/shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``core_tclk``

The mode files share one file per clock and one per interface.  Scan
capture runs on ``lclk``, so its paths are those of the alternate mode.
The only paths between the MCLK and LCLK domains are the switch's select
synchronizers.

Clock switch
^^^^^^^^^^^^

The switch is the two-sided glitch-free structure.  Each side has an ICG
cell on its source clock, whose enable is the select synchronized into
that domain and the other side's state synchronized into it, so a side
is enabled only after the other side is off.  Each side keeps its state
in a flop on the falling edge of its clock, where the ICG latch takes the
same enable.  The two gated clocks are joined by an OR gate, and an AO22
gate passes ``tclk`` instead while ``test_mode`` and ``scan_en`` are both
high.  While ``test_mode`` is high the select is forced to LCLK ahead of
the synchronizers.

.. list-table:: Clock switch cells
   :header-rows: 1
   :widths: 32 26 42

   * - Instance in ``u_clock_switch``
     - Cell
     - Function
   * - ``u_gate_mclk.u_cell``
     - ``ICGx1_ASAP7_75t_R``
     - MCLK side gate, disabled from reset
   * - ``u_gate_lclk.u_cell``
     - ``ICGx1_ASAP7_75t_R``
     - LCLK side gate, selected in reset
   * - ``u_clock_join``
     - ``OR2x2_ASAP7_75t_R``
     - joins the sides (MCLK on ``A``, LCLK on ``B``)
   * - ``u_core_clock_mux``
     - ``AO22x2_ASAP7_75t_R``
     - test clock multiplexer, output ``Y`` is the core clock
   * - ``u_port_hold``
     - ``AND2x2_ASAP7_75t_R``
     - control ports' hold, off in scan shift (``B`` low)
   * - ``u_sync_want_mclk``, ``u_sync_lclk_on``
     - two flops each, on MCLK
     - select and LCLK side state into the MCLK domain
   * - ``u_sync_want_lclk``, ``u_sync_mclk_on``
     - two flops each, on LCLK
     - select and MCLK side state into the LCLK domain
   * - ``u_sync_mpll_locked``
     - two flops, on the core clock
     - ``mpll_locked``, without reset
   * - ``lclk_reset_age``
     - four flops, on LCLK
     - LCLK cycles in reset, for the LCLK side's select and the MCLK
       side's clear
   * - ``u_sync_core_reset``, ``lclk_port_hold``
     - two flops and one flop, on LCLK
     - the core reset in the LCLK domain, and the hold of the control
       ports (see Resets)

A switch runs as follows, counted from the cycle *e0* in which the
``CLOCK_SELECT`` packet is taken at the pins:

1. intake decodes the packet and the switch checks it (a request for the
   clock in use is ignored, one toward MCLK is ignored while the
   synchronized ``mpll_locked`` is low, and every request is ignored while
   ``test_mode`` is high);
2. ``quiesce`` rises in the cycle of that decision, one cycle before
   ``clksw_busy``, so that no transfer starts in a cycle in which a
   neighbour sees busy;
3. ``clksw_busy`` rises in *e0* + 2 with ``req_ready`` low;
4. the neighbours' last transfers are taken as the interface
   specification, Clock switch, gives, and credits earned meanwhile are
   kept;
5. the old clock runs at least three more cycles, its side is disabled on
   its falling edge, and the new side is enabled on the new clock's
   falling edge;
6. ``clksw_sel`` changes and ``clksw_busy`` falls on the new clock, and the
   owed credits are granted.

The interface specification, Clock switch, bounds the switch's length.  No
high or low phase at the switch output may be shorter than half an MCLK
period (0.357 ns in the DDR5-5600 grade, 0.3125 ns in the DDR5-6400
grade).  The clock-switch test times each switch from the clock edge that
ends *e0*, and fails one that takes more than 8 LCLK cycles from there.
On RTL at commit ad8aeb9 it measured a longest switch of 6.63 LCLK cycles
and a shortest phase of 0.357 ns.  On the final netlists it measured 6.64
LCLK cycles and 0.357 ns in release 1.1 (run signoff-7) and 6.38 LCLK
cycles and 0.313 ns in the DDR5-6400 grade (run signoff-9).  Cycle *e0*
lasts at most one LCLK period, so on RTL the switch ends within 7.63 ns of
the start of *e0*.  The test also drops ``rst_n`` for two LCLK periods at
33 points spread over eight LCLK periods from *e0*, in a switch toward
each clock, and at 65 points spread over the eight LCLK periods after
``test_mode`` rises with the engine idle on MCLK.  It starts from a
power-up with ``mclk_on`` set and MCLK low, and in a run of its own from
such a power-up with ``test_mode`` high.  From two LCLK periods after
every fall of ``rst_n`` until the core reset's release it checks the
eight control outputs of the interface specification, Reset (run
cs-tm-2: 388 resets and the power-up with ``test_mode`` high, none
missed, at both MCLK periods).

Reset turns the switch to LCLK by the same handshake.  The MCLK reset
enters the MCLK side's select synchronizer, so that side's enable falls on
an MCLK edge and its gate closes at the next falling edge, where
``mclk_on`` falls.  The LCLK side is selected from the first LCLK edge in
reset and opens only once its synchronizer shows the MCLK side off.  While
the MCLK side is on in reset, the LCLK side's copy of its state is held
set, so that a sample taken before the MCLK side turned on is not trusted.
The MCLK side's flops are held in reset once the side is off.  Its enable
can then be high only in the high phase in which it rose, while the
gate's latch is closed, so the hold never shortens a phase.  Because
``lclk_on`` is set when reset starts, the MCLK side cannot turn on again
before the release.

An MCLK that does not run cannot turn its side off, so the MCLK side is
cleared whatever its state after four LCLK cycles of reset, at least 3 ns
after ``rst_n`` falls.  A running MCLK turns its side off within 3.5 of
its periods (two edges, one more for a metastable first stage, and half a
period to the falling edge), which is 2.5 ns at 0.714 ns, so the clear
then changes nothing.  This holds for MCLK periods up to 0.857 ns.  With
MCLK stopped low, as it is until it first runs after power-up, the gate's
latch is open and takes the cleared enable, so the LCLK side can open.
MCLK stopped high with its gate open holds the core clock high until MCLK
falls, and LCLK cannot reach the core in that time.  The interface lets
the memory PLL stop MCLK only while the core runs on LCLK, when that gate
is closed.

Speed grades
------------

The expander runs its DRAM at DDR5-5600 or at DDR5-6400, and the engine
is built in one speed grade for each.  MCLK is half the DRAM clock, so it
runs at 1.4 GHz in the DDR5-5600 grade (release 1.1) and at 1.6 GHz, half
of 3.2 GHz, in the DDR5-6400 grade (release 1.2).  The DDR5-6400 grade
is release 1.1's design laid out again at the shorter period, with the
same RTL, pins, pin order and outline, so it takes release 1.1's place
in the parent.  ``constraints/grade.sdc`` gives each grade's MCLK
period, setup uncertainty and half period, chosen by ``GRADE`` (5600 by
default, or 6400).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - DDR5-5600
     - DDR5-6400
   * - release
     - 1.1
     - 1.2
   * - ``mclk`` and ``core_mclk``
     - 0.714 ns, 1.4 GHz
     - 0.625 ns, 1.6 GHz
   * - MCLK setup uncertainty, about 3% of the period
     - 21.5 ps
     - 18.75 ps
   * - shortest phase in a clock switch, half an MCLK period
     - 357 ps
     - 312.5 ps
   * - read latency covered at full rate, 64 cycles
     - 45.7 ns
     - 40.0 ns
   * - ``lclk``, ``tclk``, hold uncertainty
     - 1.0 ns, 10 ns, 8 ps
     - the same
   * - port budgets, fast and alternate mode
     - ``req_`` 320 and 450 ps, ``rdreq_``, ``rdat_`` and ``stg_`` 285
       and 400 ps, ``fill_`` 355 and 500 ps
     - the same
   * - skew, insertion delay through the switch
     - 60 ps, at most 380 ps
     - the same
   * - SLVT share, routing layers, static IR drop
     - at most 35%, M1 to M7, 3% per rail
     - the same
   * - die, starting utilization
     - 285.12 x 144.72 um, 58%
     - the same
   * - rate per lane, head fill latency
     - at least 7.2 bytes a cycle, at most 8 cycles
     - the same, in MCLK cycles

LCLK, TCLK, the alternate and shift modes, the function and the RTL are
the same in both grades, and so is every figure counted in cycles.  The
port budgets stay in picoseconds, because the neighbours' own paths and
the parent's wires to them do not shorten with the period (design
review, GR-02).  A fast-mode path inside the block therefore loses the
89 ps by which the period shortens, less the 2.75 ps by which the setup
uncertainty shrinks.

A clock switch has the same bound in LCLK periods in both grades.  ``make
grade-clock-switch`` runs the clock-switch test at the grade's MCLK
period, with half that period as the shortest phase.

A lane holds 640 bytes ahead of its parser (two landing registers of 64
bytes and the 512-byte FIFO), which is 80 cycles of input at 8 bytes a
cycle.  A beat holds its place for the read latency *R* and the engine's
own 16 cycles (see Fixed latencies and throughput), so the lanes cover
*R* = 64 cycles at full rate in both grades.  That is 64 x 0.714 ns =
45.7 ns at 1.4 GHz and 64 x 0.625 ns = 40.0 ns at 1.6 GHz.  The goal of
7.2 bytes a cycle holds up to about *R* = 70, which is 50 ns at 1.4 GHz
and 43.8 ns at 1.6 GHz.

The testbench's memory model returns reads after 64 cycles, 45.7 ns at
1.4 GHz.  A memory side that takes the same 45.7 ns at 1.6 GHz gives
*R* = 45.7 / 0.625 = 73.1 cycles, 9 beyond the cover (design review,
GR-01).  The window then limits a lane's input to 640 / (73.1 + 16) =
7.18 bytes a cycle, so a page's 4096 literal bytes take at least 570
parser cycles instead of 512, and the rate would fall below the 7.07
measured at *R* = 72 (commit 9d95455), under the goal.  The testbench
counts in cycles and is unchanged for the DDR5-6400 grade, so the
grade's rate is judged at the testbench's design point of 64 cycles.
The rate at the grade's own read latency is not measured.  A testbench
setting for that latency and a deeper input buffer are later changes.

Resets
------

``rst_n`` is the only reset input.  It is asserted asynchronously and
released through a separate synchronizer in each of three domains.
Every core register uses a synchronous reset, so that each can be a scan
flop.  Reset selects LCLK, which must run while ``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - What its synchronizer releases
   * - LCLK
     - the LCLK side of the clock switch, which is selected from the first
       LCLK edge in reset and opens once the MCLK side is off, so the core
       clock runs on LCLK during and after reset
   * - MCLK
     - the MCLK side of the clock switch, which is disabled from reset and
       is enabled only by a later switch toward MCLK
   * - core
     - every core register, the port flops and the switch's sequencer
       (``clksw_busy``, ``clksw_sel``). Until its release the ports hold the
       reset values of the interface specification, Reset, and no port
       accepts a transfer

The port flops take the core reset only at a core clock edge, and the
core clock can still be at the start of reset: in a switch whose new side
waits for the old one to turn off, and after a power-up with the MCLK
side's state set and MCLK low, until the clear after four LCLK cycles.
The switch therefore holds the eight control outputs of the interface
specification, Reset, at their reset values from the first LCLK edge in
reset until the core reset's release.  ``lclk_port_hold`` is set at each
LCLK edge while the LCLK reset is asserted and stays set until the core
reset's release reaches LCLK through ``u_sync_core_reset``.  The hold is
that flop ANDed with the core reset, so it falls with the release itself,
at the second core clock edge after ``rst_n`` rises, when every core
register has taken the reset.  The hold is off in scan shift alone, with
``test_mode`` and ``scan_en`` both high, where the core runs on TCLK and
the chains load the port flops: the gate ``u_port_hold``
(``AND2x2_ASAP7_75t_R``) takes the flop ANDed with the core reset on
``A`` and the inverse of the shift select on ``B``.  The shift timing
holds ``B`` at 0, as it holds the test clock multiplexer's select pins,
so that ``scan_en`` is not timed through the hold.  With ``test_mode``
high and ``scan_en`` low the core clock is the switch's output, which can
be still at the start of reset as in functional mode, and the hold is on.
At the top level ``req_ready``,
``rdreq_valid``, ``stg_valid``, ``fill_valid``, ``rdat_credit``,
``clksw_busy`` and ``clksw_sel`` are ANDed with its inverse and
``rdat_flush`` is ORed with it.  With the flops' inverting outputs each
gate takes the place of an inverter, so the path from flop to pin keeps
its depth.  When the core clock runs, the port flops take the reset at its
first edge, and a beat that the memory launches at the first LCLK edge in
reset still meets ``rdat_flush`` low.  The hold's rise comes only in reset
and has no hold check against the core clock in alternate mode
(``constraints/alternate.sdc``); in fast mode it is a crossing from LCLK,
timed within one MCLK period less the port budget.

The three domains enter reset together and leave it a few cycles apart.
While the MCLK side is still in reset the core runs on LCLK and cannot
switch, because a switch toward MCLK starts only while ``mpll_locked`` is
high, and the memory PLL raises it only with MCLK running.  While the core
is still in reset, both sides of the switch may run, and the core sees the
LCLK side only.  A reset of the core drops every page, next page, demand,
beat and credit, keeps ``rdat_flush`` high, and grants the initial credits by
pulses after its release.  The sender discards read data for requests
that it accepted before ``rdat_flush`` fell.  ``mpll_locked`` is
synchronized into the core clock by a synchronizer without reset.

Scan
----

The core has 16 scan chains (``scan_in[15:0]``, ``scan_out[15:0]``), all on
the core clock, balanced by flop count and stitched by placement.  The
chains hold 25,205 flops, 1,575 or 1,576 each, in releases 1.3 and 1.4 and
in trial-12 (25,197 in route-18, release 1.1).  The scan shift through
every chain passes on the routed netlists of each (``make scan-shift`` in
runs signoff-12, signoff-13 and signoff-15).  Every flop of the clock
switch and of the three reset synchronizers is left unscanned.  Clock
gates are ASAP7 ICG cells behind ``pfe_clock_gate``, with the test enable
on ``scan_en``: five in each lane, one for each of the crossbar's quad
registers and one for its row register, and one for the staging writer's
line register.  The two gates in the clock switch have their test enable
tied low.  ``test_mode`` forces the switch to LCLK through an unscanned
path, so scan data never controls the clock switch.

Floorplan
---------

The core is 280.8 x 140.4 um (2:1) at 58.1% starting utilization, with
every signal pin on the south long edge, and the die is 285.12 x 144.72 um
(41,263 um2).  The outline is derived from the synthesized area.
Synthesis gives 83,794 cells and 25,219 registers, and its floorplan counts
12,946.3 um2 of standard cells and 9,947.3 um2 of macros, which make
22,893.6 um2.  These figures hold for route-16 (commit 1b0b673), route-17
(commit e3324c2) and route-18 (commit 17883c5), whose synthesized netlists
and floorplans are the same.  At 58% this needs 39,472 um2, a 2:1 core of
281.0 x 140.5 um.  Rounded to rows of 0.27 um and sites of 0.054 um this is
280.800 x 140.400 um (39,424 um2), which the cells and macros fill to
58.1%.

Sign-off counts 83,770 cells in the synthesized netlist, leaving out the
24 macros.  On the routed layout of route-18 it counts 109,817 placed
cells with 16,873 um2 of standard cell area, and 1.122 m of wire (run
record-18).

The north band holds lanes 0 to 3 from west to east, one column each.  A
lane's five macros sit in two tiers against the north edge, 67.2 um tall,
as mirrored pairs placed R0 and MY back to back.  The upper tier holds
window banks 0 and 1 as a pair and bank 2 beyond a channel, and the lower
tier holds bank 3 and the FIFO as a pair.  Every pin edge faces a channel
of at least 4 um that leads down to the lane logic below, and soft
blockages keep logic out of the channel mouths.

The south band holds, from west to east: fetch and the read-data registers
under ``rdreq_`` and ``rdat_``, the clock switch under the clock pins, the
crossbar's row stage, the staging writer and the head bypass under
``stg_`` and ``fill_``, and the matcher and reorder buffer macro pairs with
intake at the east end by ``fill_`` and ``req_``.  The macro pairs are set
back 21.6 um from the south edge, and the band is tall enough for the
46.8 um reorder buffer macros.  The 1,849 signal pins lie on the south
edge in the order of the pin order document, on M5 and M7.

.. list-table:: Trial synthesis of the whole RTL (runs trial-full-4 to trial-full-8)
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Run
     - Lanes
     - Cells
     - Registers
     - Area with macros (um2)
   * - trial-full-4
     - 4
     - 78,494
     - 23,965
     - 22,014
   * - trial-full-5
     - 5
     - 90,711
     - 27,325
     - 25,157
   * - trial-full-6
     - 6
     - 100,336
     - 30,687
     - 28,178
   * - trial-full-8
     - 8
     - 124,176
     - 37,407
     - 34,484

A lane costs about 11,400 cells and the rest of the engine about 33,000.
Four lanes come nearest 80,000 cells, so ``LANES`` is 4.  Eight lanes
would also exceed the 110,000 cells up to which a whole sign-off run of
one level fits the machine that runs it.

Budgets
-------

All budgets are at SS, 0.63 V, 100 C.  From the library, a scan flop
(SDFHx1) has 98 ps clock-to-output and 38 ps setup in RVT, and 73 ps and
25 ps in LVT.  Flops are LVT by default.

Stage budget
^^^^^^^^^^^^

A stage between two flops has the period less setup uncertainty, skew,
clock-to-output, setup, and the 5% derate on the uncommon clock path,
with 5% OCV on what is left.  The uncommon clock path between distant
registers is taken as 290 ps (trunk and local tree), which costs 29 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Case
     - Period (ps)
     - Uncertainty (ps)
     - Skew (ps)
     - Logic and wire (ps)
   * - fast, RVT flops
     - 714
     - 21.4
     - 60
     - 445
   * - fast, LVT flops
     - 714
     - 21.4
     - 60
     - 482
   * - alternate, LVT flops
     - 1000
     - 30
     - 60
     - 746

The fast-mode rows are those of the DDR5-5600 grade.  At the DDR5-6400
grade's 625 ps and 18.75 ps the same count leaves 363 ps with RVT flops
and 399 ps with LVT flops.

An SRAM read is 218 ps typical and 240 ps with the derate, so its data is
registered before further logic.  SLVT cells, with logic, stay at or below
35% of the cells, and on route-18 they are 6.0% of 109,817 cells (run
route-18).

The placement stage repairs setup after the electrical repair and before
detailed placement.  After placement, with ideal clocks, route-18 then has
+22.6 ps of setup slack in fast mode and +182.4 ps in alternate mode (run
route-18).  Route-16 and route-17, whose placement had the electrical
repair alone, missed setup there by 46.3 ps in fast mode, and only the
routed repair closed it.  The routed stage repairs the clock tree, corrects
the memory clock buffers (see Clock tree), repairs setup and hold at both
corners, and then repairs hold again in a session with the fast corner
alone.  On the flow's extraction route-18 has +3.9 ps of setup slack at SS
in fast mode and +12.1 ps of hold slack at FF (run route-18), against
+12.0 ps and +12.1 ps on route-17.  That setup slack meets, but it is
short of the 5 ps that the routed repair aims to keep.  Sign-off's slack
check passes all 72 items on route-18, with +9.5 ps of setup and +8.3 ps
of hold (run record-18).

Port budgets
^^^^^^^^^^^^

Each interface's external delay is counted from the mean clock arrival at
the registers, and a port register can arrive up to 30 ps after the mean.
An input leaves the period less the external delay, uncertainty, 30 ps and
setup for the wire from pin to flop.  An output leaves the period less the
external delay, uncertainty, 30 ps and clock-to-output for the wire from
flop to pin.  Both are divided by 1.05 for OCV.  Output flops are placed
within about 20 um of their pins, input flops within about 30 um.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Interface
     - Dir
     - Fast delay (ps)
     - Fast wire (ps)
     - Alternate delay (ps)
     - Alternate wire (ps)
   * - ``req_``
     - in
     - 320
     - 302
     - 450
     - 443
   * - ``rdreq_``
     - out
     - 285
     - 287
     - 400
     - 441
   * - ``rdat_``
     - in
     - 285
     - 336
     - 400
     - 490
   * - ``stg_``
     - out
     - 285
     - 287
     - 400
     - 441
   * - ``fill_``
     - out
     - 355
     - 220
     - 500
     - 346

The fast wire figures are those of the DDR5-5600 grade.  In the
DDR5-6400 grade the delays are the same, so each fast wire is shorter by
89 ps of period less 2.75 ps of uncertainty, divided by 1.05 for OCV,
which is 82 ps.

Clock tree
^^^^^^^^^^

One tree serves all three modes below the switch: a balanced trunk on M6
and M7 under a double-width, double-spacing rule to one tap per lane column
and taps in the south band, then each lane's clock gate and a local tree.
The lane's inner gates (landing and output registers) take the core clock
and the lane's enable, so that no register sits behind two gates.  Macro
clock pins join the register tree, each through a buffer of its own aimed
10 ps ahead of the registers' mean arrival, because a memory that routing
makes late can rarely be moved earlier, while an early one takes a pad.
Each gate's tree with memories gets a trunk buffer (BUFx16f) of its own
beside its memories, and it feeds up to twelve memory buffers within
120 um.  The trunk hangs on a feed buffer (BUFx16f) of its own, beside the
tree buffer about 80 ps ahead of the memories' aim and on that buffer's
input net; behind a clock gate that is the gate's first tree buffer.  No
memory's wire therefore lies on a net that registers wait on.  Each memory
buffer hangs on the trunk or on the feed, whichever brings it nearer to
about 35 ps ahead of its aim, and one to four delay buffers (BUFx2) in
front of it bring it to the aim.  After
routing, each leaf buffer of the tree whose registers start over 48 ps
before the latest register, timed at SS on the extracted wires, gets up to
two delay buffers in front of it, while its own latest register stays
under the latest; then each memory clock pin is timed in up to four rounds
and its buffer gains or loses a pad, and moves between its trunk and
feed only when it is over half a pad from the registers' mean with no pad
to add or take away.  The registers on ``mclk`` and on ``lclk`` (the switch's
synchronizers and the reset synchronizer) hang behind one buffer for each
port.  The switch's gates stay directly on the ports, as do its
falling-edge enable registers behind an inverter.

Insertion delay and skew are measured at SS with the OCV derates that the
timing uses, from the clock port through the switch.  Each register and
memory clock pin is taken at its late arrival: the insertion delay is the
latest arrival, and the skew is the latest less the earliest.  The
measured figures below were taken without derates on route-18 (clock
table of run handoff-4), so they read about 5% low against this
definition.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Budget (ps)
     - Measured (ps)
   * - clock switch, port to mux output
     - 50
     - 65.8 (fast), 65.6 (alternate)
   * - insertion delay, fast and alternate mode
     - 340 (limit 380)
     - 368.5 (fast), 368.2 (alternate)
   * - global skew, registers and memories, each mode
     - 60 (limit 60)
     - 56.8 (56.9 in shift mode)

The clock pins span 311.7 to 368.5 ps in fast mode.  The latest is the
read clock pin of lane 0's FIFO, whose buffer the routed correction could
not move because no free tree buffer lies within its reach (run route-18).
At FF the skew is 47.3 ps.  On release 1.3 (trial-9, the DDR5-5600
layout of the sources of commit 86280c6), measured as defined above, the
skew is 47.2 ps at SS (47.8 ps at FF) and the insertion delay 371.4 ps in
fast mode (373.4 ps in alternate mode).  On release 1.4 (trial-8-6400)
the skew is 37.3 ps (40.6 ps at FF) and the insertion delay 355.6 ps
(355.0 ps).  On the layouts of the present sources (trial-12, whose memory
clock trunks hang on feed buffers of their own) the skew is 42.4 ps at SS
(39.9 ps at FF) and the insertion delay 358.2 ps in fast mode (358.4 ps in
alternate mode); on trial-12-6400 the skew is 48.1 ps (50.2 ps at FF) and the
insertion delay 381.7 ps (381.8 ps), 1.7 ps over its limit (run clk-3).

Power
^^^^^

M1 and M2 carry the follow-pin rails, M5 vertical and M6 horizontal
straps cross the macros' M4 stripes, at a pitch of 1.35 um for M5 over each
macro's supply pins and 5.4 um elsewhere, and M8 and M9 form a dense mesh.  The
block's supply pins are its M9 straps.  Static IR drop stays within 3% of
the supply on each rail.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Load
     - Count
     - Each (mW)
     - Total (mW)
   * - window macros
     - 16
     - 1.5
     - 24.0
   * - FIFO macros
     - 4
     - 2.5
     - 10.0
   * - matcher macros
     - 2
     - 2.5
     - 5.0
   * - reorder buffer macros
     - 2
     - 2.5
     - 5.0
   * - standard cells, workload activity at TT
     -
     -
     - 65.1 (run record-18, route-18)

Fixed latencies and throughput
------------------------------

A demand line at the head of the arrival order leaves the fill port at
most 8 cycles after its last byte decodes, while ``fill_ready`` and
``stg_ready`` are high.  The head line takes the crossbar's head priority
at every merge and the head bypass, never the reorder buffer.  The
testbench measures the figure as ``fill_latency_cycles``, counting a fixed
4 cycles from the last byte to the staging write and the rest from the
staging write to the fill.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Cycles
     - Measured by
   * - last decoded byte to the staging write at the pins, no contention
     - 4
     - the latency test (``tests/latency``), fastest of 4,928 lines in the
       workload run (commit 1ab396a)
   * - staging write to the head's ``fill_valid``
     - 0 to 2
     - the testbench's workload, multi_demand and same_cycle runs
   * - total
     - at most 8
     - 4 in the workload and multi_demand runs and 6 in the same_cycle run
       (commit 1ab396a)

The latency test reads the lane's line register inside the design and
fails when the fastest line takes other than the 4 cycles that the
testbench adds to what it sees at the ports.

A lane writes 8 bytes a cycle on literal runs and matches, so a page takes
at least 512 cycles, and four lanes give at most 500 staging lines per
1,000 core cycles.  Eight lanes at the per-lane goal of 7.2 bytes a cycle
(below) give 900.  The engine's line rate therefore follows from the lane
count and the per-lane rate.  The testbench's workload run measures it as
``lines_per_kcycle``, and it is 310 in every configuration
(runs/signoff.csv), as the release runs signoff-6 (commit 01acf48),
signoff-7 (commit 54436f1) and signoff-9 (commit 8725171) measured it
again.

A lane keeps up to ten beats requested (its two landing registers and
eight beats of FIFO), counted from a request's issue until the beat's
eighth word leaves the FIFO.  The ten beats count both of a lane's pages,
so the next page's first beats are requested while the current page
decodes, and a lane no longer waits one read latency between pages.

The read latency *R* is counted in core cycles from ``rdreq_valid`` at the
pins to ``rdat_valid`` of the same beat at the pins.  A beat's place in
the window lasts at least *R* plus 16 cycles of the engine's own path:
two for a returned space to reach fetch and the request to issue, one to
the pins, three from the pins into the landing register, one to start its
drain, eight in which its words are written to the FIFO and read out
behind one another, and one for the read stage.  At 8 bytes a cycle the
ten places must turn over in 80 cycles, so the design point is *R* = 64
core cycles, 46 ns in fast mode in the DDR5-5600 grade and 40 ns in the
DDR5-6400 grade (see Speed grades).  Above it the window limits the input
to about 640 / (*R* + 16) bytes a cycle.

The per-lane rate on incompressible pages must be at least 7.2 bytes a
cycle, 90% of 8, which the testbench's incompressible run measures at
the design point, *R* = 64, over whole pages, page changes included, as
``incompressible_bytes_per_cycle_per_lane``.  A page of one 4096-byte
literal run (clen 4114) takes 531 parser cycles (see Page decoding).  The
next page's first token is parsed 9 cycles after the old page's end check
(``lane_cycles_end_check_to_next_token`` of the lane unit testbench),
which is the time the old page's line 63 and end flit take to be issued
through the output register.  The switch's three steps (see Next page) run
beside it and take 5 cycles from the end check to the lane's start when no
demand for the old page is in flight.  A page then takes 539 cycles
(``lane_cycles_literal_stream``), 7.6 bytes a cycle per lane.  Replays,
demands for a page at its end and staging backpressure lengthen the
switch.

.. list-table:: Incompressible rate against read latency (commit 9d95455)
   :header-rows: 1
   :widths: 30 35 35

   * - *R* (core cycles)
     - fast mode at 1.4 GHz (ns)
     - bytes a cycle per lane
   * - 60
     - 43
     - 7.63
   * - 64
     - 46
     - 7.63
   * - 68
     - 49
     - 7.39
   * - 72
     - 51
     - 7.07
   * - 80
     - 57
     - 6.53
   * - 100
     - 71
     - 5.44

The row for 64 is the testbench's incompressible run, which fails when
the figure, or any one lane's rate from page end to page end, is below 7.2
(7.63, and 7.60 on each lane, at commit 739ecf1).  The other rows are the
same run with the memory model's fixed latency changed in a local copy of
the testbench.  The goal of 7.2 holds up to about *R* = 70, 50 ns in
fast mode at 1.4 GHz and 43.8 ns at 1.6 GHz.  At 80 cycles, the figure
that this document gave as the design point before the window's own path
was counted, the rate is 6.53 and the goal is not met.  A memory whose
access and the path to it outside the block take longer than about 50 ns
(43.8 ns in the DDR5-6400 grade) needs a wider window, and so more
landing storage in each lane, which this implementation does not have.

A replay takes two cycles of the lane's window read ports and one
crossbar cycle, and demanded and replayed lines go ahead of staging-only
lines.  A read-through pattern costs decode throughput in proportion to
its replays.

Model checking
--------------

The fill-order protocol and the matcher's read-modify-write pipeline were
checked in Murphi before the matcher and reorder buffer RTL was written.
The models are in ``model/murphi/`` and ``make -f model/model.mk model``
checks them with rumur.

.. list-table:: Model runs (``make -f model/model.mk model``, commit 61d25d7, four threads)
   :header-rows: 1
   :widths: 22 44 18 10

   * - Model
     - Size
     - States
     - Seconds
   * - ``fill_order.m``, one reset
     - 2 lanes without next pages, 3 pages, 2 lines a page, 2 slots, one
       beat a line
     - 3,015,053
     - 55
   * - ``fill_order.m``, one switch
     - as above
     - 6,546,854
     - 89
   * - ``fill_order.m``, next page
     - 1 lane with its next page, pages without beats, crossbar latency,
       one reset and one switch
     - 15,324,029
     - 120
   * - ``fill_order.m``, two lanes
     - 2 lanes with next pages, 2 demands outstanding, no reset or switch
     - 13,879,582
     - 204
   * - ``matcher_pipeline.m``
     - 2 entries of one lane, 3 slots, one page change
     - 22,644
     - 1

The message model checks ownership (a beat, flit or replay that a lane or
entry does not expect is an error, and each beat must belong to the page
that the lane takes it for by its place in the stream), data (each fill
carries its own line, or the error of its page when its line was not
decoded before the error), order (fills against the host's own queue of
demands), credit conservation and deadlock.  For the next page it also
checks that fetch marks ``beat_first`` on exactly the first beat of each
page, that a page is current or next in one lane at most, that every next
page has its held demand, and that ``start_phase`` differs from
``switch_phase`` only between steps 2 and 3.  The pipeline model checks
that a lookup completes only slots that wait for its line, that a waiting
slot's entry stays live, that each fill carries its own line from the head
bypass or the reorder buffer, and deadlock.

With two lanes and next pages the message model passed 17 million states
without finishing in five minutes, even without reset and switch, so it is
run four times.  Two lanes without next pages, pages without beats or
crossbar latency are run once with one reset and once with one switch, as
before the next page was added.  One lane with its next page is run with
pages without beats, a crossbar that holds two flits per lane, one reset
and one switch.  Two lanes with next pages are run with at most two
demands outstanding, which is enough for a page to be current in one lane
while it is demanded again or held as the next page of the other.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Rule broken
     - Failing sequence
   * - C1
     - lookup not compared with the demand pipeline
     - demand for an empty entry at *c0*, its line decoded at *c1*, and the
       lookup reads the unwritten word and completes slots that do not wait
   * - C2
     - lookup merges but keeps the read-stage demand
     - demands for lines 0 and 1 at *c0* and *c1*, line 1 decoded at *c2*,
       a demand that replays line 1 at *c3*, and the kept demand completes its
       slot a second time at the replay
   * - C3
     - no forwarding to a merging demand
     - two demands for one line in consecutive cycles, and the second reads
       the word before the first one's write
   * - C4
     - decoded bit seen one cycle late
     - line decoded at *c0*, demand at *c1* waits for a decode that has
       passed (deadlock)
   * - C5
     - common line stored at the oldest waiting slot
     - slots 0, 1 and 2 wait on one line, and after slots 0 and 1 leave, slot 2
       reads a freed entry
   * - C6
     - error status given to every waiting slot
     - demand for a decoded line waits on its replay when a decode error
       ends the page, and the replay finds no waiting slot
   * - C7
     - lane freed on its end flit
     - decode error with a beat still in a landing register, and the credit is
       lost
   * - C8
     - one replay for each demand
     - two demands for one decoded line, and the second replay finds no
       waiting slot
   * - C9
     - sender keeps reads from before reset
     - a beat requested before reset reaches a lane with no page
   * - C10
     - old clock stopped before the read-data sender sees busy
     - a beat arrives while the core clock is stopped
   * - C11
     - old clock stopped before the request sender sees busy
     - a request arrives while the core clock is stopped
   * - C12
     - replay decided after the demand's own slot is added
     - a demand for a line decoded long before is never replayed
       (deadlock)
   * - C13
     - next page given to a lane that has not started its page
     - page A starts in a free lane, and a demand for page B in the next
       cycles, with no other lane free, makes B the lane's next page while
       the lane still holds A unstarted
   * - C14
     - ``beat_first`` counted from the previous page's beats alone
     - page A ends in error with its beat 1 in flight, a page without beats
       becomes current, page B becomes the next page and is begun at once,
       and A's beat 1 is marked as B's first
   * - C15
     - lane starts its held page without waiting for ``start_phase``
     - the lane starts the held page as its page ends, and intake never
       retires the old page (deadlock)
   * - C16
     - lane starts with a replay still queued
     - a demand for a decoded line of the ended page is replayed after the
       start, and the switch waits for its slot (deadlock)
   * - C17
     - lane starts with a beat of the old page landed
     - decode error on beat 0 with beat 1 landed, and the old beat 1 is
       decoded as the new page's beat 0
   * - C18
     - lane issues a flit of its new page before ``switch_phase`` changes
     - a next page without beats ends at once, and its end flit reaches the
       demand path while the old page is still current there
   * - C19
     - switch while a slot waits on the lane
     - a replay of the old page is still in the crossbar at the switch and
       arrives after the new page is current
   * - C20
     - held demand registered when it arrives
     - the held demand for line 0 of the next page is completed by line 0 of
       the current page
   * - C21
     - decoded bits kept at the switch
     - a demand for line 1 of the new page finds the old page's decoded bit
       and is replayed before the line is decoded
   * - C22
     - a ``beat_first`` beat goes to the held page while the current page's
       first beat is outstanding
     - the lane starts page A before its first beat arrives, takes B as
       next, and A's first beat is taken as B's
   * - C23
     - page retired with no next page held
     - a page without beats is retired, and the lane is freed with its
       phases apart
   * - C24
     - bad beat of the held page dropped without marking the page
     - beat 0 of the held page is bad, and after the start beat 1 is decoded
       as beat 0
   * - C25
     - held page's beats dropped with the old page's input
     - the next page's landed beat 0 is dropped, and its beat 1 is decoded as
       beat 0
   * - C26
     - fetch begins the next page only after every beat of the current one
     - the page ends in error with a beat never issued, fetch keeps the next
       page after the switch, and the following next page finds fetch full
   * - C27
     - dropped beat returns no credit
     - a bad beat of the held page is dropped and the lane is left one credit
       short
   * - C28
     - dropped beat returns no space
     - a bad beat of the held page is dropped and the lane is freed with a
       beat still counted against its space
   * - C29
     - lane freed while a slot waits on it
     - the lane is freed with a replay in the crossbar
   * - C30
     - lane starts a page expecting its first beat, which has arrived
     - beat 0 arrives before the start, beat 1 is dropped, and the next
       page's beat 0 is taken as the current page's
   * - C31
     - a beat goes to the held page only when it carries ``beat_first``
     - both beats of a held page arrive before the lane starts it, beat 1 is
       dropped, and the page waits for it (deadlock)
   * - C32
     - fetch begins a page before the previous page's first beat arrives
     - B is begun while A's beat 0 is in flight, and A's beat 0 arrives
       without ``beat_first``
   * - C33
     - retired page stays resident
     - a demand for the retired page is registered after the lane started
       the next page, and its replay cannot leave (deadlock)
   * - C34
     - demand for a page held as another lane's next page starts it again
     - page B is the next page of lane 0, and a second demand for B makes it
       the next page of lane 1

Each counterexample is a required case of the demand path's unit
testbench or of the top-level testbench.  C13 and C14 were found with the
rules of Next page and Fetch to lanes at commit 8a8f026, and the model
passes with two rules in their place.  Intake makes a page a lane's next
page only while the lane's ``lane_phase`` equals ``switch_phase``, so that
a lane never holds two pages that it has not started.  When fetch begins a
page, the page's beat 0 is the arrival after every beat that fetch has
issued for the lane and that has not yet arrived, and a page without beats
opens no boundary.  A fix for C14 that made fetch wait for the beats of the
page before a page without beats failed instead, because intake can then
hand fetch a second next page.  The other cases weaken one rule each.

Four weakened rules were not caught, and the reasons are known.  A switch
before the lane has started its held page passed, because with one bit per
phase the lane still starts afterwards and issues its flits in the same
order.  The RTL asserts that the held demand reaches the matcher only
after the page start.  Retiring a page before the lane has ended it
passed, because the page is then only fetched again for a later demand.
Stopping the next page's issue on ``lane_ended`` whatever the phases passed,
because it only delays that issue.  These three rules stay in the design
and need testbench cases.  Granting credits while busy is high passed,
because the model has no cycle timing at the switch, and it is covered by
the testbench.  Freeing a lane while a slot still waits, which passed
before the crossbar's latency was modelled, now fails as C29.

The message model leaves out staging writes and ``stg_ready``,
``LANE_ENABLE``, ``mpll_locked``, the 2-cycle ready latency (the host stops
when it samples busy), the count behind ``req_ready``, the crossbar's head
priority, beats out of order, the lane's FIFO beyond one beat of space,
the matcher's pipeline (intake decides a demand in one step, so the
conditions of step 2 on demands and replays always hold), and any liveness
property beyond deadlock.  Crossbar latency, pages without beats and a
reset during a switch are in the next-page run only.  Fetch begins a page
in the step that makes its condition true, because in the RTL it does so
within a cycle, long before the lane can start the page.  A beat there
stands for one line of output.  The pipeline model leaves out errors, the
reorder buffer macro's port and holding register (a line is stored in the
cycle its lookup completes), the second matcher macro, and the fill
register timing.

Reference model
---------------

``model/page_format.py`` encodes pages of chosen kinds and decodes a page
to its 4096 bytes or its decode error and error point.
``model/fill_order.py`` gives, for demands in acceptance order and the
outcome of each page, the expected fills and staging writes.  It also
takes ``LANE_ENABLE`` writes in the same order, ignores one whose lane bits
are all 0, and starts each new page in the lowest-numbered free, enabled
lane; next pages are left out, so it refuses a new page when no enabled
lane is free.
``model/make_cases.py`` writes the pages in ``tests/cases/pages/`` with
their staged lines, one 64-byte word a line with byte 0 in the low bits.
The model's tests run with ``python3 -m unittest discover -s
tests/model``.
