Interface
=========

KERAVA-PFE has one core clock, taken from the clock switch, and every port
except the clock, reset and test inputs is timed against it.  Every port is
registered inside the block, with no logic between pin and flop except the
reset gate of the eight control outputs (Reset).  The pins lie on the south
edge in the order given in the pin order document.

``LANES`` is the number of decoder lanes (4 in this implementation).  All
addresses are physical byte addresses of 52 bits.  A field named in 64-byte
units carries address bits 51:6, and a staging frame carries bits 51:12.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``mclk``
     - in
     - 1
     - memory PLL clock, 1.4 GHz (1.6 GHz in the DDR5-6400 grade), fast mode
   * - ``lclk``
     - in
     - 1
     - host-link PLL clock, 1.0 GHz, alternate mode, asynchronous to ``mclk``
   * - ``tclk``
     - in
     - 1
     - test clock, 100 MHz, scan shift only
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``mpll_locked``
     - in
     - 1
     - memory PLL lock, asynchronous
   * - ``test_mode``
     - in
     - 1
     - scan test mode, static during a test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs
   * - ``clksw_busy``
     - out
     - 1
     - a clock switch is in progress
   * - ``clksw_sel``
     - out
     - 1
     - clock in use: 0 is LCLK, 1 is MCLK
   * - ``req_valid``
     - in
     - 1
     - request packet valid
   * - ``req_ready``
     - out
     - 1
     - request ready
   * - ``req_data``
     - in
     - 128
     - request packet, demand or configuration
   * - ``rdreq_valid``
     - out
     - 1
     - DRAM read request valid
   * - ``rdreq_ready``
     - in
     - 1
     - DRAM read request ready
   * - ``rdreq_addr``
     - out
     - 46
     - beat address, 64-byte units
   * - ``rdreq_tag``
     - out
     - 10
     - read tag: lane in bits 9:7, beat number within the page in bits 6:0
   * - ``rdat_valid``
     - in
     - 1
     - read data beat valid
   * - ``rdat_data``
     - in
     - 512
     - read data beat, byte 0 in bits 7:0
   * - ``rdat_tag``
     - in
     - 10
     - tag of the request that the beat answers
   * - ``rdat_error``
     - in
     - 1
     - the beat carries an uncorrectable error
   * - ``rdat_credit``
     - out
     - ``LANES``
     - one-cycle credit pulse for each lane
   * - ``rdat_flush``
     - out
     - 1
     - the engine's credit state is not initialized
   * - ``stg_valid``
     - out
     - 1
     - staging write valid
   * - ``stg_ready``
     - in
     - 1
     - staging write ready
   * - ``stg_data``
     - out
     - 512
     - one decoded line, byte 0 in bits 7:0
   * - ``stg_addr``
     - out
     - 46
     - staging line address, 64-byte units: frame in bits 45:6, line in bits 5:0
   * - ``stg_last``
     - out
     - 1
     - the line is the last one of its page to be written
   * - ``fill_valid``
     - out
     - 1
     - fill valid
   * - ``fill_ready``
     - in
     - 1
     - fill ready
   * - ``fill_data``
     - out
     - 512
     - the demanded line, byte 0 in bits 7:0; zero when the status is not 0
   * - ``fill_tag``
     - out
     - 12
     - tag of the demand
   * - ``fill_status``
     - out
     - 4
     - 0 good, 1 decode error, 2 read-data error

Valid/ready handshake
---------------------

Because both sides register every port, ``req_``, ``rdreq_``, ``stg_`` and
``fill_`` use valid/ready with a ready latency of two cycles.  A sender may
drive valid high in cycle *t* only if ready was high in cycle *t* - 2, and
every cycle in which valid is high is a transfer.  The receiver must take
every such transfer.  Data and valid are undefined only while valid is low.
Ready may rise and fall at any time outside a clock switch (see Clock
switch).

The engine drives ``req_ready``, ``rdreq_valid``, ``stg_valid`` and
``fill_valid`` from flops, and samples ``req_valid``, ``rdreq_ready``,
``stg_ready`` and ``fill_ready`` into flops.  A neighbour must keep to the
same latency from its side.

Request packets
---------------

Bit 127 of ``req_data`` selects the packet kind.

.. list-table:: Demand packet (bit 127 = 0)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 126:115
     - tag
     - returned with the fill
   * - 114:109
     - line
     - 64-byte line within the 4 KB page
   * - 108:63
     - caddr
     - address of the compressed page, 64-byte units
   * - 62:50
     - clen
     - compressed length in bytes, 1 to 4352
   * - 49:10
     - frame
     - staging frame of the decoded page
   * - 9:0
     -
     - reserved, ignored

.. list-table:: Configuration packet (bit 127 = 1)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 126:40
     -
     - reserved, ignored
   * - 39:32
     - register
     - register number
   * - 31:0
     - value
     - value to write

A configuration packet produces no fill.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 10 20 15 55

   * - Number
     - Name
     - Reset
     - Meaning
   * - 0x00
     - ``CLOCK_SELECT``
     - 0
     - bit 0 requests the core clock: 0 LCLK, 1 MCLK
   * - 0x01
     - ``LANE_ENABLE``
     - all ones
     - bit *n* lets lane *n* take new pages; a lane that is cleared
       finishes its current page.  A write whose bits ``LANES``-1:0 are
       all 0 is ignored (release 1.1)
   * - others
     -
     -
     - writes are ignored

Pages and residency
-------------------

A page is known by its ``caddr``.  A demand whose ``caddr`` equals that of
a page held by a lane, as its current page or as its next page, is
resident there, and its ``clen`` and ``frame`` are ignored.  Otherwise the
demand starts a new page in the lowest-numbered free, enabled lane.  If no
such lane is free, the page becomes the next page of an enabled lane that
has a page and no next page, the one whose page began decoding first.  The
engine requests the next page's beats after the current page's and decodes
it when the current page has ended.  While every enabled lane has both a
page and a next page, or while all 64 fill slots are in use, ``req_ready``
is held low.  It may also be low for a few cycles while the matcher's
single-port memory is busy with other work.

A demand for a page that a lane holds as its next page waits inside the
engine until the lane starts decoding that page, and the requests behind
it wait with it, so ``req_ready`` may fall while it waits.  A
``CLOCK_SELECT`` write is not held up by it, but a ``LANE_ENABLE`` write
is.  Release 1.0.1 took a ``LANE_ENABLE`` write of 0, and the next demand
for a new page then waited for good.  Every request behind it waited as
well, the write that would have enabled the lanes again among them, and
only ``rst_n`` recovered the engine.

A page whose lane holds no next page stays resident, and its decoded lines
can be read again, until the lane is freed.  If its lane holds a next page,
the page stops being resident a few cycles after it ends, and a later
demand for it fetches and decodes it again, in a free lane or as a next
page.  In particular, if the first read request of the lane's next page was
issued before the page's last staging write (``stg_last``), a demand
accepted after that write no longer finds the page resident in the lane.
While ``stg_ready`` is high, a demand accepted more than 30 core cycles
before the page's last staging write, with no request ahead of it waiting
in the engine, is served by the lane.

The compressed page starts at ``caddr`` and is ``clen`` bytes long.  It is
fetched as ``ceil(clen / 64)`` beats, in order, and decodes to exactly
4096 bytes, which are written to staging as 64 lines in line order, at
``{frame, line}``.

Compressed format
-----------------

The page is a sequence of LZ4 sequences.  Each sequence is:

1. a token byte; bits 7:4 are the literal count and bits 3:0 the match
   length less 4;
2. if the literal count is 15, extension bytes follow, each added to it,
   until one below 255;
3. the literals;
4. except in the last sequence, a 2-byte little-endian offset, then, if the
   match length field is 15, extension bytes as in step 2.

A match copies ``length`` bytes starting ``offset`` bytes back in the
decoded page; it may overlap the bytes it writes.  The page ends at the end
of a sequence's literal run (which may be empty) that leaves the decoded
output at exactly 4096 bytes, with no offset following, and exactly at byte
``clen`` of the input.  Anything else is a decode error:

* an offset of 0, or one greater than the bytes already decoded;
* output that would pass 4096 bytes;
* input needed past ``clen``, or input left over at the end;
* a ``clen`` of 0 or above 4352, for which no read is requested.

Read requests and read data
---------------------------

Each read request fetches one 64-byte beat.  ``rdreq_tag`` names the lane
and the beat number within its page, which starts at 0 for each page.  A
lane's requests for one page are issued in beat order.  A lane's next page
is requested from beat 0 after the last request of its current page, so a
lane's requests form one stream in which each page's beats follow the
previous page's.  If the current page ends in error before all its beats
are requested, the engine requests no more of them and begins the next
page.

The memory side must return the beats of each lane in the order in which
that lane's requests were issued, across page boundaries as well; beats of
different lanes may interleave in any order.  The sender returns the tag of
each request unchanged.  The engine takes a beat's lane from the tag's lane
field, so a beat with a wrong lane field, or one for a lane that has no
beat outstanding, breaks the contract and is not handled.  A beat whose
beat field is not the one expected at its place in the lane's stream, or
whose ``rdat_error`` is high, ends the page of that beat with a read-data
error.  A bad beat of a lane's next page does not end the current page, and
the next page ends in error only once it is decoded up to that beat.  Every
beat requested must be returned, also after its page has ended, and the
engine drops the beats of a page that has ended and returns their credits.

``rdat_`` is credited per lane and has no ready.  The sender may send a
beat for lane *n* only while it holds a credit for lane *n*, and each beat
uses one.  Each cycle in which ``rdat_credit[n]`` is high returns one
credit, which the sender can spend from the next cycle.  A lane has two
credits, one for each of its landing registers, so no more than two beats
of one lane are ever in flight.  The two credits serve the beats of both of
a lane's pages.  The engine issues no more requests for a lane than its
landing registers and free FIFO space can hold (ten beats, counting both
pages).  The read latency up to which a lane decodes literals at 8 bytes a
cycle is given in the specification, Fixed latencies and throughput.

While ``rdat_flush`` is high the sender must hold its credit counts at
zero and discard every beat for a request that it accepted before
``rdat_flush`` fell.  ``rdat_flush`` is high from reset until the engine's
credit state is initialized.  The engine then grants the initial credits,
two for each lane, as pulses.  Beats requested for a next page are
discarded under ``rdat_flush`` like any other.  The engine issues no read
request while ``rdat_flush`` is high.  ``rdat_flush`` rises at the first
core clock edge in reset, and the core registers, the pin flops among
them, are held in reset at the next edge as well.  The sender launches no
beat at or after the first clock edge at which it samples ``rdat_flush``
high, so every beat that it launched before reaches the pin flops in reset
and is dropped there without a credit.

Staging writes
--------------

One staging write carries one decoded line.  The lines of a page are
written in line order.  ``stg_last`` marks line 63.  Lines of different
lanes interleave.  A lane decodes its pages one after the other, so the
staging writes of a lane's next page all follow those of its current
page.

A page that ends in error writes a prefix of its lines and sets
``stg_last`` on none.  The prefix never reaches the line that holds the
error point (the number of bytes decoded before the sequence part in which
a decode error is found, or before the first byte of a bad beat).  How many
lines short of it the prefix stops depends on when the lane finds the
error, so a checker must accept any prefix that stops at or before that
line.

Fills
-----

Every demand gets exactly one fill, and fills leave in the order in which
their demands were accepted.  The fill carries the demand's tag, the line
and status 0, or zero data and the page's error status.  A demand that
makes a page a lane's next page keeps its place in that order, so every
later fill waits until its line has been decoded.

For a page that ends in error, demands for its decoded lines get status 0
up to one point in arrival order and the error status after it; that point
is never before the page's first read request.  A demand for a line that
was not decoded before the error always gets the error status.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two demands for the same line
     - Each gets its own fill, in arrival order, with the same data.
   * - A demand for a page that a lane is decoding
     - It waits for its line, or, if the line has been decoded, the line is
       read again from the lane's window (a replay).  The page is not
       fetched again.
   * - A demand for a page that ended in error, before the lane is freed
     - Fill with the page's error status (see Fills for demands for its
       decoded lines).
   * - A demand that arrives after the lane that held its page was freed
     - The page is fetched and decoded again, and written to staging again.
   * - A demand for a new page while every enabled lane has a page
     - The page becomes a lane's next page.  Its beats are requested after
       the current page's, and it is decoded when the current page has
       ended.
   * - A demand for a page held as a lane's next page
     - It waits inside the engine until the lane starts the page, and the
       requests behind it wait too.
   * - A demand for a page that has ended while its lane holds a next page
     - The page is fetched and decoded again, and written to staging again
       (see Pages and residency for the demands that the lane still serves).
   * - The current page ends in error with beats of the next page in flight
     - The next page is decoded normally.  The current page's remaining
       beats are dropped.
   * - A demand that arrives in the same cycle as its line is decoded
     - It gets the line; whether by waiting or by replay is not visible.
   * - Two pages with the same ``caddr`` and different ``clen`` or ``frame``
     - The first one's fields are used until its lane is freed or the
       page stops being resident.
   * - Demands for different pages
     - Each page goes to its own lane; staging writes of different pages
       interleave in any order.
   * - ``LANE_ENABLE`` cleared for a lane with a page
     - The page finishes, and so does a next page that the lane already
       holds; the lane takes no new page.

A lane is freed when its page has ended (all 64 lines written to staging,
or an error), every beat requested for the page has returned and its
credit has been returned, no fill slot waits on the lane, and the lane
holds no next page.

Clock switch
------------

A ``CLOCK_SELECT`` write that names the clock in use is ignored.  One that
names the other clock starts a switch:

1. the packet is taken at the pins in cycle *e0*;
2. ``clksw_busy`` rises in cycle *e0* + 2 and ``req_ready`` falls with it;
3. a transfer launched at the edge at which a neighbour first samples
   ``clksw_busy`` high is taken, and none is launched after it;
4. the old clock runs at least three more cycles, then its side of the
   switch is disabled and the new one enabled, with no high or low phase
   at the switch output shorter than a half period of MCLK;
5. ``clksw_sel`` changes and ``clksw_busy`` falls on the new clock.

While ``clksw_busy`` is high the engine starts no new transfer on
``rdreq_``, ``stg_`` or ``fill_`` and grants no credit; credits earned in
that time are granted after it.  Beats of a next page in flight during a
switch follow the same rules as every other beat.  Neighbours drive and
sample the ports on the clock that ``clksw_sel`` names, and hold every
ready input steady from the cycle after they first see ``clksw_busy`` high
until they see it low.

The switch ends within 8 LCLK periods of the start of cycle *e0*.  A
switch toward MCLK starts only if ``mpll_locked`` is high when the packet
is decoded, and otherwise the packet is ignored.  ``mpll_locked`` reaches
the switch through two flops on the core clock, so a packet decoded within
three core cycles of its change may see either value.  The memory PLL may
stop MCLK only while ``clksw_sel`` is 0 and ``clksw_busy`` is 0, and
``mpll_locked`` must fall at least 8 LCLK cycles before MCLK stops, so
that a switch toward MCLK that was already decoded finishes first.  A
second ``CLOCK_SELECT`` write during a switch waits behind it.  A later
``CLOCK_SELECT`` write replaces one that waits.  A ``CLOCK_SELECT`` that
waits behind a switch is decoded in the first cycle in which
``clksw_busy`` is low.

While ``test_mode`` is high the switch selects LCLK, whatever
``CLOCK_SELECT`` holds, ``clksw_sel`` is 0, and a ``CLOCK_SELECT`` write
starts no switch.  Raise ``test_mode`` only while the engine is idle; the
core clock is then LCLK within 8 LCLK cycles.  ``test_mode`` changes only
while no switch is requested or running.  The engine stays on LCLK after
``test_mode`` falls.
While ``test_mode`` and ``scan_en`` are both high the core clock is
``tclk``.

Reset
-----

``rst_n`` is asserted asynchronously and released through a synchronizer
in each of the MCLK, LCLK and core domains.  ``rst_n`` stays low for at
least two LCLK cycles.  Reset selects LCLK, which must run while ``rst_n``
is low.  Within two LCLK cycles of ``rst_n`` falling, and until the core
reset has been released:

* ``req_ready``, ``rdreq_valid``, ``stg_valid``, ``fill_valid``,
  ``rdat_credit`` and ``clksw_busy`` are low;
* ``rdat_flush`` is high and ``clksw_sel`` is 0.

These eight outputs hold these values from the first LCLK edge in reset
until the core reset's release, whether or not the core clock runs and
whether or not ``test_mode`` is high.  In scan shift alone, with
``test_mode`` and ``scan_en`` both high, they follow the port flops that
the scan chains load.

Reset drops every page, next page, demand, beat and credit.  Beats for
requests issued before reset, for current and next pages alike, are
discarded by the sender under ``rdat_flush``.
After reset the engine raises ``req_ready`` and grants the initial credits
within 16 core cycles, and accepts a request in the first cycle in which
``req_ready`` allows it.
