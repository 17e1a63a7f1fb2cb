Uturuncu-TPF interface
======================

The engine has one clock, ``clk``, and three synchronous active-low resets. Every input is
captured by a port register before any logic sees it, and every output is driven straight
from a register. All transfers are sampled at the rising edge of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Clock, 800 MHz in functional and MBIST modes, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - south
     - Engine reset, from the slice's reset synchronizer.
   * - ``pf_rst_n``
     - in
     - 1
     - south
     - Request link reset, asserted with the memory request queue's own reset.
   * - ``cfg_rst_n``
     - in
     - 1
     - south
     - Configuration link reset, asserted with the mesh stop's own reset.
   * - ``trig_valid``
     - in
     - 1
     - west
     - Trigger offered by the tag pipeline.
   * - ``trig_ready``
     - out
     - 1
     - west
     - Engine takes a trigger at an edge where both are high.
   * - ``trig_data``
     - in
     - 42
     - west
     - Line address [33:0], stream tag [38:34], kind [40:39], even parity [41].
   * - ``rpt_valid``
     - in
     - 1
     - west
     - Usefulness report strobe, no back-pressure.
   * - ``rpt_data``
     - in
     - 8
     - west
     - Stream [4:0], kind [6:5], even parity [7].
   * - ``pf_valid``
     - out
     - 1
     - south
     - Prefetch request strobe, one cycle per request.
   * - ``pf_data``
     - out
     - 39
     - south
     - Line address [33:0], stream [38:34].
   * - ``pf_credit``
     - in
     - 1
     - south
     - Returns one request credit.
   * - ``cfg_req_valid``
     - in
     - 1
     - south
     - Configuration beat offered by the mesh stop.
   * - ``cfg_req_ready``
     - out
     - 1
     - south
     - Engine takes a beat at an edge where both are high.
   * - ``cfg_req_data``
     - in
     - 32
     - south
     - Header or write data beat.
   * - ``cfg_rsp_valid``
     - out
     - 1
     - south
     - Response strobe, one cycle per response, no back-pressure.
   * - ``cfg_rsp_data``
     - out
     - 32
     - south
     - Response beat.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, also the test enable of the stream and filter clock gates. The
       SRAM clock gates follow their chip enables.
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs (inverted data, see Scan below).

Parity is even: the exclusive OR of all bits of ``trig_data`` (or ``rpt_data``), parity
bit included, is 0 for a good transfer.

Trigger link
------------

A trigger is one L3 miss or one demand hit on a line that the engine prefetched. It is
transferred at an edge where ``trig_valid`` and ``trig_ready`` are both high. The tag
pipeline holds ``trig_valid`` and ``trig_data`` until the transfer.

.. list-table::
   :header-rows: 1

   * - Kind [40:39]
     - Meaning
   * - 2'b00
     - Demand miss. The stream tag is ignored.
   * - 2'b01
     - Prefetch hit. The stream tag names the stream whose prefetch brought the line.
   * - 2'b10, 2'b11
     - Reserved. The trigger is dropped and counted.

``trig_ready`` is never high in two cycles in a row, because each trigger occupies its
index bank for two cycles, so the engine takes at most one trigger every two cycles.
Otherwise it is high in every second cycle, except during a reset and the index clear
that follows, while MBIST runs and while the engine drains before MBIST. A trigger with
bad parity or a reserved kind is taken like any other (the handshake completes), then
dropped and counted in ``TRIG_ERRORS``. One
with bad parity is counted as bad parity only, whatever its kind. A good trigger is
appended to the log and looked up in the index even when ``CTRL.enable`` is 0.

Report link
-----------

The L3 returns a report when a prefetched line is first hit (useful), evicted unused
(useless), or hit while its prefetch was still in flight (late). A report is one cycle of
``rpt_valid`` and is never refused.

.. list-table::
   :header-rows: 1

   * - Kind [6:5]
     - Meaning
   * - 2'b00
     - Useful
   * - 2'b01
     - Useless
   * - 2'b10
     - Late
   * - 2'b11
     - Reserved. The report is dropped and counted.

A report with bad parity or a reserved kind is dropped and counted in ``RPT_ERRORS``. One
with bad parity is counted as bad parity only, whatever its kind. A good report for
a stream number of ``STREAM_COUNT`` or more, or for a stream that is not valid, is ignored.
A report is taken in every cycle in which ``rst_n`` is high, the first cycle after a reset
included, and ignored in a cycle in which ``rst_n`` is low.

Request link
------------

The engine sends one prefetch per ``pf_valid`` cycle. There is no back-pressure. Flow
control is by 8 credits: the memory request queue returns one credit per ``pf_credit``
cycle when it frees an entry.

- The credit counter is reset to 8 by ``pf_rst_n`` and by nothing else.
- A credit is taken when a candidate enters the issue register, one cycle before the
  filter decides whether it is sent.
- A candidate that the filter drops gives its credit back at the following edge. So does
  a candidate that ``rst_n`` discards from the issue register.
- A return, a new candidate and a give-back in the same cycle are all applied.
- The issue arbiter grants nothing while the counter is 0.

Requests sent and not yet returned, plus the candidate in the issue register, never exceed
8. The queue must therefore hold 8 requests and return a credit for each.

Configuration link
------------------

Packets
^^^^^^^

A request is a header beat, followed by one data beat for a write. A beat is taken at an
edge where ``cfg_req_valid`` and ``cfg_req_ready`` are both high. Each request gets exactly
one response beat, in order, 1 to 3 cycles after its last beat. The mesh stop keeps one
request outstanding. ``cfg_rsp_valid`` is a one-cycle strobe with no back-pressure.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - Opcode: 2'b00 read, 2'b01 write, 2'b10 reserved, 2'b11 reserved with a data beat
   * - [29:8]
     - Reserved, must be 0
   * - [7:0]
     - Register index

Bit 30 alone says whether a data beat follows, so the framing never depends on the
register or on an error. Registers are at most 24 bits wide, and data bits above a
register's width must be 0.

.. list-table:: Response beat
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - Status: 2'b00 read done, 2'b01 write done, 2'b10 error
   * - [29:24]
     - Error code, 0 unless the status is error
   * - [23:0]
     - Read data, 0 for writes and errors

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Cause
   * - 6'h01
     - Reserved opcode
   * - 6'h02
     - Reserved header bits set
   * - 6'h03
     - Register index not mapped
   * - 6'h04
     - Write to a read-only register
   * - 6'h05
     - Write data bits set above the register's width
   * - 6'h06
     - Request cut by an engine reset

A request with an error has no effect. Where several causes apply, the lowest code is
returned. Every error response is counted in ``CFG_ERRORS``.

Registers
^^^^^^^^^

Reset values are those after ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 50 16

   * - Index
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - [23:0] block identifier
     - 24'h545046
   * - 0x01
     - ``PARAM``
     - RO
     - [4:0] STREAM_COUNT, [9:5] log banks, [12:10] index banks, [18:13] filter entries
     - build values
   * - 0x02
     - ``CTRL``
     - RW
     - [0] enable, [1] late_hold (from release 1.2.1)
     - enable 1, late_hold 0
   * - 0x03
     - ``DEGREE``
     - RW
     - [3:0] report interval (0 means 16), [7:4] useful threshold, [11:8] useless
       threshold, [14:12] initial degree minus one
     - interval 8, useful 6, useless 4, degree 4
   * - 0x04
     - ``STREAM_IDLE``
     - RW
     - [11:0] triggers after which an unconfirmed stream is freed, 0 disables
     - 1024
   * - 0x05
     - ``BIST_CTRL``
     - RW
     - [0] write 1 to start MBIST, reads 0
     - 0
   * - 0x06
     - ``BIST_STATUS``
     - RO
     - [0] done, [1] running, [17:2] fail flags of log banks 0 to 15, [21:18] fail flags
       of index banks 0 to 3
     - 0
   * - 0x07
     - ``TRIG_ERRORS``
     - RW
     - [11:0] bad parity, [23:12] reserved kind; saturating, any write clears
     - 0
   * - 0x08
     - ``RPT_ERRORS``
     - RW
     - [11:0] bad parity, [23:12] reserved kind; saturating, any write clears
     - 0
   * - 0x09
     - ``CFG_ERRORS``
     - RW
     - [11:0] error responses; saturating, any write clears
     - 0
   * - 0x0A
     - ``TRIGGERS``
     - RO
     - [23:0] good triggers taken, wrapping
     - 0
   * - 0x0B
     - ``PREFETCHES``
     - RO
     - [23:0] requests sent, wrapping
     - 0
   * - 0x0C
     - ``FILTER_DROPS``
     - RO
     - [23:0] candidates dropped by the filter, wrapping
     - 0
   * - 0x0D
     - ``ALLOCATIONS``
     - RO
     - [23:0] streams allocated, wrapping
     - 0
   * - 0x0E
     - ``CONFIRMATIONS``
     - RO
     - [23:0] stream confirmations, wrapping
     - 0
   * - 0x0F
     - ``CREDITS``
     - RO
     - [3:0] credit counter
     - 8 after ``pf_rst_n``
   * - 0x10
     - ``STREAMS``
     - RO
     - [23:0] valid bit of each stream, 0 above STREAM_COUNT
     - 0

Any other index returns error 6'h03. For the counter registers, a write carries data like
any other write, and its data bits above the register's width must still be 0. A write of
``TRIG_ERRORS`` or ``RPT_ERRORS`` whose data beat is taken at edge ``k`` clears the errors
of the triggers and reports transferred up to edge ``k - 3``. Errors from edge ``k - 2`` on
are counted after it.

With ``CTRL.enable`` at 0 the engine still records every good trigger and keeps its index,
but starts and confirms no stream and sends no request. Valid streams still read the log
into their lookahead and take reports, and idle streams are still freed after
``STREAM_IDLE`` good triggers.

``CTRL.late_hold`` exists from release 1.2.1 on. Release 1.2.1 added it to the layouts of
release 1.2 by a metal-only change, and from release 1.3 it is a register of the base layers
like every other, on a scan chain. It is read and written like ``CTRL.enable``, is cleared
by ``rst_n`` alone and reads back as written. A block of release 1.2 answers a write of
``CTRL`` with bit 1 set with error 6'h05, as every release answers a ``CTRL`` write with a
data bit set above bit 1. Its effect on reports is given under Degree.

Engine behaviour seen at the ports
----------------------------------

Recording
^^^^^^^^^

Every good trigger is appended to a circular log of 4,096 line addresses and its position
is written into an index of 1,024 sets of two ways. The log head is 13 bits, a 12-bit
position and a lap bit. After every reset and every MBIST the head restarts at 0 and the
index is empty.

The set and partial tag of line address ``a`` are::

   set = a[9:0] ^ a[19:10]
   tag = a[27:10]

Set and tag together fix ``a[27:0]``. Addresses that differ only in ``a[33:28]`` alias, and
a trigger may then replay the other address's history. This is a known inaccuracy.

A way holds a valid bit, the 13-bit position of the trigger that wrote it, and the tag. A
way is fresh when it is valid and was written fewer than 4,096 good triggers before the
new trigger, that is, less than one lap of the log ago. A lookup hits on a fresh way with
an equal tag, way 0 first. On a hit the way takes the new trigger's position. On a miss the
victim is a way that is not fresh (way 0 first), else the way with the older pointer.

An entry more than one lap old never hits, whatever the pattern of triggers. The 13-bit
pointer gives a way's age only modulo 8,192, so the engine also keeps the age of each set
in flip-flops. At the end of each lap of the log (the trigger at position 4,095), every set
that no trigger wrote during that lap is marked stale, and a lookup finds both of its ways
empty. In a set that is not stale, the pointers give the true ages (specification,
Memories). This takes no index cycle, so it never holds ``trig_ready`` low.

Streams
^^^^^^^

A hit at position ``q`` means that the line was last missed at ``q``. Unless the trigger
confirms a stream, it allocates one that replays the log from ``q + 1``: the stream's
requests are the log words at ``q + 1``, ``q + 2`` and so on, in that order, each sent at
most once, never at or beyond the head. Its budget and degree start at the initial degree,
and its useful, useless and report counts at 0. Each sent request uses one unit of budget.
A candidate that the filter drops, or that a reset discards from the issue register, gives
its unit back to its stream. The unit is back in the budget at the second edge after the
candidate entered the issue register. If the stream number is allocated at that edge or at
one of the two before it, the unit is lost and the new stream's budget is the initial
degree.

A trigger confirms a stream instead of allocating one in two cases:

- a prefetch hit whose tag names a valid stream confirms that stream;
- a trigger whose index hit ``q`` lies in a valid stream's window confirms that stream
  (the lowest number where several match).

A stream's window holds the log positions that it has read. It starts at the stream's
start position, ``q + 1`` of the hit that allocated the stream, which is included. It ends
just below the read pointer, which is not included. The read pointer is the position of
the next word that the stream will read from the log, so the last position of the window
is the last word read, whether that word has been sent, waits in the lookahead or is still
on its way from the log. The window is taken as it stands in the third cycle after the
trigger's transfer edge, and a word whose read is granted in that cycle or later is not
yet in it. With no contention and a credit available, a new stream's reads are granted in
the fourth and fifth cycles after the allocating trigger's transfer edge, and each later
read four cycles after the read two before it, while the stream has budget and words
before the head.

A stream reads in order, and keeps a word in its lookahead until the word enters the issue
register. It holds at most two words, and never more than its budget has units. Once its
reads have settled, its read pointer is the position after the last word that it sent or
that the filter dropped, plus the words in its lookahead, the least of 2, its budget and
the words left before the log head. A stream whose budget is used up holds no word, so its
pointer is the position after its last request. A stream that waits for a credit keeps
what it has read, so with a budget of 2 or more its window then holds the two words that
follow its last request.

Positions count modulo 4,096, and the window runs upward from the start position to the
read pointer. The window of a stream whose pointer has passed position 4,095 therefore runs
from its start position to the end of the log and on from position 0. The window's length
is the number of words read modulo 4,096, so the window empties each time the read pointer
comes round to the start position again. A stream that has read 4,120 words, for example,
is confirmed by a hit on one of the 24 positions below its pointer, and a hit on a word that
it read before its last pass over the start position allocates a new stream. A stream that
the log head has lapped reads the newer words that now stand at its next positions, and
waits where its pointer meets the head's position.

A confirmation adds the stream's degree to its budget, up to 8, at the fourth edge after the
trigger's transfer edge. The budget counts the units not yet used, and a unit is used when
its word enters the issue register, so the words that a stream has read and not sent count
against the cap. A word that enters the issue register at the edge of the addition has
already used its unit when the cap applies. For example, a stream with 6 units, two of them
for words in its lookahead, that is confirmed at degree 4 has a budget of 8 and sends 8 more
requests.

The victim of an allocation is the lowest-numbered free stream, else the stream with the
lowest degree and, among those, the oldest allocation or confirmation. Allocation cancels
the victim's log reads in flight, so the new stream's first request is the word at
``q + 1``. A request of the victim already in the issue register is still sent with the
old stream number.

A stream that has been neither allocated nor confirmed for ``STREAM_IDLE`` good triggers
is freed at the fourth edge after the transfer edge of the trigger that completes the
count. Every later trigger finds it free, both as the victim and for confirmation. The
idle count stops at 4,095. A write of ``STREAM_IDLE`` frees every valid stream
whose count has already reached the new value, at the second edge after its data beat.

Degree
^^^^^^

A good report for a valid stream counts useful (useful or late) or useless, each in a
4-bit saturating counter. A late report also raises the degree by one at once, unless
``CTRL.late_hold`` is 1, in which case it counts exactly as a useful report does. A 4-bit
count of the stream's reports ends the interval at the report that finds it equal to
``DEGREE.interval`` less one (15 for 0). At that report the degree rises by one if the
useful count has reached the useful threshold, else falls by one if the useless count has
reached the useless threshold, and all three counts clear. After a write that lowers
``DEGREE.interval`` to a stream's count or below, that count runs on through 15 and 0
first. The degree stays between 1 and 8.

A report is judged by the value of ``CTRL.late_hold`` that holds in the cycle after the
edge at which ``rpt_valid`` is sampled. A write of ``CTRL`` whose data beat is taken at
edge ``k`` changes the bit at edge ``k + 1``. So a report sampled at edge ``k``, in the same
cycle as the data beat, sees the old value, and a report sampled at edge ``k + 1`` or later
sees the new one. A report sampled while ``rst_n`` is low is ignored, and one sampled in
the first cycle after a reset sees 0.

The degree weights both the log-bank arbiters and the issue arbiter. Each arbiter has a
3-bit round counter that advances when it grants. A stream is eligible while the counter
is below its degree, and round-robin picks among the eligible streams, or among all
requesting streams when none is eligible. Round-robin takes the lowest-numbered candidate
above the stream granted last and wraps round to the lowest-numbered candidate. After a
reset the counter is 0 and the search starts at stream 0.

Filter and issue
^^^^^^^^^^^^^^^^

The filter holds the line addresses of the last 32 requests sent. A candidate in the issue
register that matches a valid entry is dropped and counted in ``FILTER_DROPS``. Otherwise it
is sent and written into the filter at the same edge, first in, first out. The filter is
cleared by ``rst_n`` and at the end of MBIST.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

- The engine takes one trigger every two cycles, whichever index banks the triggers use.
- It sends one request a cycle when at least three streams have budget and log words.
- One stream sends at most two requests in any four cycles.
- With no contention and a credit available, the first request of a new stream leaves on
  ``pf_valid`` in the ninth cycle after the trigger's transfer edge (limit 10).
- A stream that waits at the log head with budget left asks for the word of each new good
  trigger in a fixed cycle after the trigger's transfer edge, the same for every stream.
  With no contention and a credit available, its request leaves on ``pf_valid`` in the
  eighth cycle after that edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Two triggers in one index set
     - Handled in order. The second trigger reads the set after the first has written it.
   * - The log append and stream reads in one log bank
     - The append has the bank. Stream reads wait.
   * - Several streams in one log bank
     - The degree-weighted arbiter of that bank decides.
   * - Several streams waiting at the log head with budget, and a new trigger
     - Every one of them asks for the trigger's word in the same cycle, so they meet in
       the arbiter of its bank, which grants them one per cycle in its order. The first
       one granted sends the word as a stream alone there would, and the filter drops the
       later copies. A stream at the head with its budget used up asks only once a
       confirmation gives it budget.
   * - Candidate matches the filter
     - Dropped, counted, credit given back at the next edge.
   * - Credit counter at 0
     - No candidate enters the issue register. Streams keep their words.
   * - Report for a stream number that was reallocated
     - A report is routed by the valid bits of the cycle after the edge that samples it,
       and it changes the stream's counts at the second edge after that one. For an
       allocating trigger taken at edge ``T``, a report sampled at edge ``T + 2`` or later
       updates the new owner, and an earlier one the old owner, whose counts the allocation
       clears. If the stream was free before the allocation, a report sampled at edge
       ``T + 2`` is ignored. Known inaccuracy: a report cannot tell the owners apart.
   * - Prefetch-hit trigger for a reallocated stream
     - Confirms the new owner. Known inaccuracy, as above.
   * - Trigger during the index clear, MBIST or a reset
     - Not taken: ``trig_ready`` is low.
   * - Allocation of a stream with reads in flight
     - The reads are cancelled; the new stream's first word is its own successor.
   * - Configuration write during MBIST
     - Carried out; a write of ``BIST_CTRL`` start while a test runs is ignored.
   * - Configuration request cut by ``rst_n``
     - Answered once with error 6'h06 after the reset (see Resets).

Resets
------

All three resets are synchronous and active low. Each is sampled by a port register
(stage 1), which feeds one local reset register in each unit (stage 2). The minimum
assertion is 3 cycles for each reset, two stages plus one cycle. Datapath registers have
no reset and hold any value until written.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - Streams, record and log state, issue and filter valid bits, configuration
       registers, statistics, MBIST controller and status; index and log head after the
       reset by a 256-cycle index clear
     - Credit counter, configuration link framing and pending response, output valid
   * - ``pf_rst_n``
     - Credit counter (to 8), issue register valid, pending give-back, output valid
     - All else
   * - ``cfg_rst_n``
     - Configuration link framing and pending response, ``cfg_rsp_valid``
     - Configuration registers and all else

During and after each reset the ports behave as follows.

- ``rst_n``: when ``rst_n`` is sampled low at edge ``k``, ``trig_ready``, ``cfg_req_ready``
  and ``pf_valid`` are low from edge ``k + 1`` on. Reports sent while ``rst_n`` is low are
  ignored. After the reset
  the engine clears the index for 256 cycles with ``trig_ready`` low, then raises
  ``trig_ready``. ``cfg_req_ready`` rises at the edge after ``rst_n`` is first sampled high,
  and ``pf_credit`` keeps counting throughout.
- ``pf_rst_n``: when ``pf_rst_n`` is sampled low at edge ``k``, ``pf_valid`` is low from
  edge ``k + 1`` on. While either reset stage of ``pf_rst_n`` is low, ``pf_credit`` is
  ignored and the issue arbiter grants nothing. The first request can leave in the fourth
  cycle after ``pf_rst_n`` is first high, once the counter holds 8.
- ``cfg_rst_n``: when ``cfg_rst_n`` is sampled low at edge ``k``, ``cfg_req_ready`` and
  ``cfg_rsp_valid`` are low from edge ``k + 1`` on, and framing restarts at a header.
  ``cfg_req_ready`` rises at the edge after ``cfg_rst_n`` is first sampled high. A write
  whose data beat was taken before edge ``k`` is applied, and one whose data beat is taken
  at edge ``k`` or ``k + 1`` is not. A request not answered by cycle ``k`` gets no response,
  since the mesh stop was reset with it.
- ``rst_n`` alone with a configuration request in progress: framing and the pending
  response survive, so a write whose header was taken before the reset has its data beat
  taken as data after it. When ``rst_n`` is sampled low at edge ``k``, a request whose last
  beat was taken before edge ``k`` is answered normally, a read with the values from before
  the reset. A request whose last beat is taken at edge ``k`` or later, such a data beat
  included, gets one response with error 6'h06 after the reset and is not applied. So the
  mesh stop's outstanding request is always answered.
- ``rst_n`` and ``cfg_rst_n`` together: the link restarts and nothing is answered.
- ``rst_n`` and ``pf_rst_n`` together: both happen, and the credit counter is 8 afterwards.

MBIST as seen through configuration
-----------------------------------

1. Write ``BIST_CTRL`` with bit 0 set. ``trig_ready`` falls, no new request is started,
   requests in the issue and output registers leave, and every stream is invalidated. A
   trigger taken at the edge of the data beat, or at one of the three edges after it, is
   counted in ``TRIGGERS`` but starts and confirms no stream.
2. The collars switch to the BIST controller, which waits two cycles and runs March C-
   ({up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}) over the 256 rows of
   all 20 macros in parallel, first with a solid background and then with a checkerboard
   (bit ``i`` of row ``r`` is ``(i + r) mod 2`` for the "0" pattern).
3. Each macro has a sticky fail flag, set by any read that differs from the expected word.
4. Two cycles after the last access the collars switch back and ``BIST_STATUS`` shows done
   with the fail flags. The engine then restarts as after ``rst_n`` (index clear, log head
   at 0, streams invalid, filter empty) but keeps the configuration registers, the
   statistics, the BIST status and the credit count.

Poll ``BIST_STATUS`` until done. The test takes about 5,200 cycles from the transfer of the
data beat of the starting write to done (limit 12,000). Reading during the test returns
running.

Scan
----

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, of equal length within 10%.
``scan_en`` high selects shift at up to 100 MHz. Every register is on a chain,
``CTRL.late_hold`` included from release 1.3. In release 1.2.1 that bit stood in a spare
flip-flop outside the chains. The scan flip-flop of the kit has only an inverted output, so
each flip-flop inverts the data that it passes on: a chain of ``n`` flip-flops gives at
``scan_out`` the value shifted in ``n`` cycles earlier, inverted when ``n`` is odd. The
chain lengths and order are written with the layout as a scan definition file.
Each SRAM macro's clock passes a clock gate whose test enable is tied low, so in shift and
capture a macro is clocked only in the cycles in which its enable registers hold a one, and
its contents are lost in shift as before.

Electrical view for the integrator
----------------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay (max)
     - Output delay (max)
   * - ``trig_*``
     - 440 ps
     - 440 ps
   * - ``rpt_*``
     - 500 ps
     -
   * - ``pf_*``
     - 625 ps
     - 625 ps
   * - ``cfg_*``
     - 685 ps
     - 685 ps

Delays count from the mean clock arrival at the block's registers. Drivers and loads are
given in the constraints section of the specification.
