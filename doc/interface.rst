Choiseul-CNA interface
======================

Choiseul-CNA takes one parsed receive header per ``clk`` cycle, keeps congestion estimates for every tracked
path of every connection, returns a 64-bit echo for each header at a fixed latency and raises 128-bit
congestion notifications for the transmit scheduler. This document specifies what is seen at the ports and
registers of both levels, ``cna_top`` and ``cna_slice``. The sizing parameter ``PATHS`` (tracked paths per
connection) is 16.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.25 GHz (1.333 GHz in the speed grade of release 1.2)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - west
     - header present
   * - ``hdr_data``
     - in
     - 48
     - ``clk``
     - west
     - parsed header
   * - ``echo_valid``
     - out
     - 1
     - ``clk``
     - east
     - echo present
   * - ``echo_data``
     - out
     - 64
     - ``clk``
     - east
     - echo
   * - ``ntf_valid``
     - out
     - 1
     - ``clk``
     - east
     - notification present
   * - ``ntf_data``
     - out
     - 128
     - ``clk``
     - east
     - notification
   * - ``ntf_ready``
     - in
     - 1
     - ``clk``
     - east
     - scheduler takes the notification
   * - ``axi_aclk``
     - out
     - 1
     -
     - north
     - forwarded AXI clock, ``clk`` divided by two
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI and configuration reset, active low
   * - ``axi_*``
     - both
     -
     - ``axi_aclk``
     - north
     - AXI4-Lite slave (below)
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - ``tck``
     - north
     - IEEE 1149.1 test access port
   * - ``tdo``, ``tdo_en``
     - out
     - 1 each
     - ``tck`` fall
     - north
     - test data out and its enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72 each
     - ``clk``
     - north
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - north
     - scan shift enable, test clocking

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The AXI master runs on ``axi_aclk``.

Header
------

A header is sampled at a rising edge of ``clk`` where ``hdr_valid`` is high. There is no ready: the block
takes one header every cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``conn``
     - connection; ``conn[2:0]`` selects the slice, ``conn[10:3]`` the entry in it
   * - 15:11
     - ``path``
     - path the packet took
   * - 16
     - ``ce``
     - the packet carried an ECN congestion mark
   * - 17
     - ``trim``
     - the packet was trimmed
   * - 47:18
     - ``tag``
     - returned unchanged in the echo

Echo
----

For every header that is processed, ``echo_valid`` is high for one cycle with ``echo_data``, exactly 11
cycles after the header: a header sampled at edge *n* gives an echo that is sampled at edge *n* + 11. Echoes
leave in header order. The estimates in the echo are those after this header's update.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 29:0
     - ``tag``
     - the header's tag
   * - 40:30
     - ``conn``
     - the header's connection
   * - 45:41
     - ``best_path``
     - coolest path
   * - 53:46
     - ``best_mark``
     - mark estimate of the coolest path
   * - 61:54
     - ``best_trim``
     - trim estimate of the coolest path
   * - 62
     - ``path_range``
     - the header's path was ``PATHS`` or above, so its Count step changed nothing (Operation)
   * - 63
     - ``notified``
     - this header raised a notification

Notification
------------

A notification is offered with ``ntf_valid`` and taken at an edge where ``ntf_valid`` and ``ntf_ready`` are
both high. ``ntf_valid`` and ``ntf_data`` hold until taken. ``ntf_ready`` may stay low for any time.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``conn``
     - connection
   * - 42:11
     - ``bitmap``
     - paths marked or trimmed since the last notification; bits ``PATHS`` to 31 are zero
   * - 50:43
     - ``count``
     - marked or trimmed packets since the last notification, saturating at 255
   * - 55:51
     - ``best_path``
     - coolest path after the update
   * - 63:56
     - ``best_mark``
     - its mark estimate
   * - 71:64
     - ``best_trim``
     - its trim estimate
   * - 87:72
     - ``time``
     - the time of the operation that raised it (the new notify time)
   * - 88
     - ``cause``
     - 0 raised by a header, 1 by the flush
   * - 118:89
     - ``tag``
     - the raising header's tag; zero for the flush
   * - 127:119
     -
     - zero

Within one slice, notifications leave in the order in which they were raised. Between slices the order is
free; the top serves four slices round robin in each half of the die and the two halves round robin, so
under saturation each slice gets one eighth of the port. Each half (slices 0 to 3 and slices 4 to 7) grants,
among the slices that have a notification waiting, the first one after the slice that it granted last, in
slice order and wrapping; after a core reset it starts from slice 0 (slice 4). A half's choice waits while
its own two-entry buffer is full. The two halves alternate in the same way, half 0 first.

Connection state
----------------

Each connection has a path word, a coalescer entry and a valid flag. The path word holds, for every path *p*
below ``PATHS``, an 8-bit mark estimate ``mark[p]`` and an 8-bit trim estimate ``trim[p]``. The coalescer
entry holds ``bitmap[PATHS-1:0]``, ``count[7:0]``, ``last_update[15:0]`` and ``notify_time[15:0]``. Valid
flags are cleared by the core reset and at the end of a BIST run that took the macros. An entry whose flag is
clear reads as all zero.

Time
~~~~

The block keeps a 16-bit time that advances by one tick every ``TICK_DIV`` + 1 cycles. The core leaves reset
at the fifth rising edge of ``clk`` after ``rst_n`` rises: a header sampled at that edge or later is
processed, and one sampled earlier is dropped without an echo. The time of a header sampled at the *k*-th edge
after the core leaves reset (k = 0 for that edge) is floor(k / (``TICK_DIV`` + 1)) mod 2\ :sup:`16`, while
``TICK_DIV`` stays unchanged. The time base counts cycles from 0 after each tick and ticks in the cycle in
which the count is ``TICK_DIV`` or more, so a lowered value takes effect at once. The time of a flush
operation is taken the same way, at the edge where it would have been sampled had it been a header.

At the reset value of ``TICK_DIV`` (124) a tick is 125 cycles, 100 ns at 1.25 GHz. The 1.333 GHz grade counts
the same cycles, so its tick at the reset value is 93.75 ns, and intervals and decay run 6.7 % faster in real
time. No value gives exactly 100 ns at 1.333 GHz, and 132 (133 cycles) gives 99.75 ns, which is release 1.3's
reset value. The 16-bit time then wraps in 6.5 ms.

Operation
~~~~~~~~~

Every operation (a header, or a flush of one entry) updates the connection's state as follows, and operations
of one connection act in the order in which they were sampled, however close together.

#. Decay. With ``s`` = ``DECAY_SHIFT``, the gap is ((``now`` >> ``s``) - (``last_update`` >> ``s``)) mod
   2\ :sup:`16-s`, the number of epoch boundaries crossed, and ``d`` = min(gap, 8). Every estimate of the
   word becomes ``estimate >> d``.
#. Count. If the header's ``path`` is below ``PATHS``: with ``ce`` set, ``mark[path]`` += ``MARK_WEIGHT``;
   with ``trim`` set, ``trim[path]`` += ``TRIM_WEIGHT``; each saturates at 255. A header with ``ce`` or
   ``trim`` set is an event: ``bitmap[path]`` is set and ``count`` is incremented, saturating at 255. A
   path of ``PATHS`` or above sets ``path_range`` in the echo and changes no estimate, bitmap or count. A
   flush counts nothing.
#. Pick. The coolest path is the path *p* below ``PATHS`` with the least ``mark[p] + trim[p]`` (9 bits),
   the lowest *p* among equals, after the count.
#. Decide. The entry is pending if ``bitmap`` is non-zero after the count. The interval has elapsed if the
   valid flag was clear or (``now`` - ``notify_time``) mod 2\ :sup:`16` >= ``NTF_INTERVAL``. If the entry is
   pending, the interval has elapsed and a notification credit is free, a notification is raised with this
   operation's ``bitmap``, ``count`` and coolest path; then ``bitmap`` and ``count`` are cleared and
   ``notify_time`` becomes ``now``. If the interval has elapsed and nothing is raised, ``notify_time``
   becomes ``now`` - ``NTF_INTERVAL`` mod 2\ :sup:`16`, so that the test still passes later. Otherwise
   ``notify_time`` is kept.
#. Write. ``last_update`` becomes ``now``, the word and entry are written back and a header sets the valid
   flag. A flush of an entry whose flag is clear writes nothing and raises nothing.

Because epochs are aligned to the time and shifts compose, decay does not depend on how often an entry is
visited, as long as each gap is below 2\ :sup:`16` ticks. A gap of 2\ :sup:`16` ticks or more is seen modulo
2\ :sup:`16`, for decay and for the interval test alike. The flush visits every entry of an idle slice in
256 cycles and refreshes both times, so only an entry that is neither hit nor flushed for 2\ :sup:`16`
ticks can be misjudged (a slice whose every cycle carries a header, for 6.5 ms at the reset value of
``TICK_DIV`` and 1.25 GHz, 6.1 ms at 1.333 GHz).

Credits
~~~~~~~

Each slice holds up to four raised notifications that the top has not yet taken from it. A decision finds a
credit free when fewer than four are held or in flight. Whether a credit is free depends on back-pressure and
on the other slices, so the testbench treats it as a free choice of the design, and checks every other field
exactly. With ``ntf_ready`` high and no more than one notification raised per slice in any eight cycles, a
credit is always free. An entry refused for want of a credit stays pending and is sent by a later header or
by the flush.

Flush
~~~~~

With ``FLUSH_ENABLE`` set and no BIST run in progress, a slice uses each cycle in which no header enters it to
flush the next entry of a pointer that counts 0 to 255 and wraps. The pointer is 0 after a core reset and
advances at every flush, whether or not the entry's flag is set. A flush notification has ``cause`` 1 and a
zero tag.

Register map
------------

Registers are 32 bits wide at word-aligned addresses. ``axi_wstrb`` enables bytes of writable registers. An
address outside the map answers ``SLVERR`` (``2'b10``) with read data zero and changes nothing; every other
access answers ``OKAY``. Bits not listed read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits and function
   * - 0x000
     - ``ID``
     - RO
     - 0x434E_0101
     - block identifier and version: 0x434E_0100 in release 1.0, 0x434E_0101 in releases 1.1 and 1.2 (the
       1.333 GHz grade), 0x434E_0103 in release 1.3 (the grade after its metal-only change)
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_0001
     - [0] ``FLUSH_ENABLE``
   * - 0x008
     - ``TICK_DIV``
     - RW
     - 0x0000_007C
     - [15:0] cycles per tick minus one (124: one tick per 100 ns at 1.25 GHz); the reset value is 124 in
       releases 1.0 to 1.2 and 132 (0x0084, one tick per 99.75 ns at 1.333 GHz) in release 1.3
   * - 0x00C
     - ``DECAY_SHIFT``
     - RW
     - 0x0000_000A
     - [3:0] an epoch is 2\ :sup:`DECAY_SHIFT` ticks
   * - 0x010
     - ``NTF_INTERVAL``
     - RW
     - 0x0000_0064
     - [15:0] least ticks between notifications of one connection
   * - 0x014
     - ``WEIGHTS``
     - RW
     - 0x0000_4020
     - [7:0] ``MARK_WEIGHT``, [15:8] ``TRIM_WEIGHT``
   * - 0x018
     - ``PARAMS``
     - RO
     - 0x0000_0810
     - [7:0] ``PATHS``, [15:8] slices
   * - 0x01C
     - ``COUNTER_CLEAR``
     - WO
     - 0
     - writing 1 to [0] clears every counter; reads zero
   * - 0x020
     - ``HDR_COUNT``
     - RO
     - 0
     - headers processed
   * - 0x024
     - ``DROP_COUNT``
     - RO
     - 0
     - headers dropped while a BIST run holds the slices
   * - 0x028
     - ``MARK_COUNT``
     - RO
     - 0
     - processed headers with ``ce`` set, whatever their path
   * - 0x02C
     - ``TRIM_COUNT``
     - RO
     - 0
     - processed headers with ``trim`` set, whatever their path
   * - 0x030
     - ``ECHO_COUNT``
     - RO
     - 0
     - echoes sent
   * - 0x034
     - ``NTF_COUNT``
     - RO
     - 0
     - notifications taken at the port
   * - 0x038
     - ``STATUS``
     - RO
     - 0
     - [0] BIST running, [1] BIST done, [2] BIST failed
   * - 0x03C
     - ``NTF_STALL_COUNT``
     - RO
     - 0
     - ``clk`` edges at which ``ntf_valid`` is high and ``ntf_ready`` low, from release 1.1; in release 1.0
       the offset is outside the map

Counters are 32 bits and wrap. They count in the core domain and are cleared by the core reset. The map ends
at 0x03C from release 1.1 and at 0x038 in release 1.0, so every offset from 0x040 up answers ``SLVERR``.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes a write when ``axi_awvalid`` and ``axi_wvalid`` are both high: it raises ``axi_awready``
and ``axi_wready`` together for one cycle, then offers ``axi_bvalid`` until ``axi_bready``. It takes a read
with ``axi_arready`` for one cycle, raises ``axi_rvalid`` at the edge that takes the address, so that the
master sees it at the next edge, and offers it until ``axi_rready``. The edge that takes the address is also
a ``clk`` edge *n*, and the read returns every counter as it stood before edge *n* - 1. ``HDR_COUNT``,
``DROP_COUNT``, ``MARK_COUNT`` and ``TRIM_COUNT`` then count the headers sampled up to edge *n* - 4, and
``ECHO_COUNT`` and ``NTF_COUNT`` the echoes sampled and notifications taken up to edge *n* - 3, and
``NTF_STALL_COUNT`` the stalled edges up to edge *n* - 3. It holds one
transaction of each kind at a time. Where a write and a read can both be taken in one cycle, the write is
taken first and the read in a later cycle, so a read of the same register returns the written value. Address bits 1:0 are
ignored. A write to a read-only register answers ``OKAY`` and changes nothing. ``COUNTER_CLEAR`` acts only
with ``axi_wstrb[0]`` set. A ``COUNTER_CLEAR`` write taken at ``clk`` edge *t* clears the counters at edge
*t* + 2, so that they then count the headers sampled from edge *t* + 1 and the echoes, notifications taken
and stalled edges from edge *t* + 2.

Conflicts and ordering
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Headers of one connection in consecutive cycles, or any distance apart
     - Each sees the state left by the one before, as if they had been processed one at a time.
   * - A flush and a header on one entry
     - They act in pipeline order like two headers; the flush counts nothing and is not echoed.
   * - A counter read in a cycle in which the counter increments
     - The read returns the value before that cycle's increment, and no increment is lost.
   * - ``COUNTER_CLEAR`` in a cycle in which a counter increments
     - The counter reads zero afterwards; that cycle's event is not counted.
   * - A configuration write during traffic
     - Headers sampled before the write is taken use the old value. Headers sampled 8 or more cycles after
       the cycle in which ``axi_bvalid`` rises use the new value. Headers between may use either, each
       field separately. ``TICK_DIV`` acts as given in Time (above).
   * - An AXI read and write together
     - The write is taken first (above).
   * - A BIST start with headers arriving
     - Headers sampled from the second edge after the start are dropped and counted in ``DROP_COUNT``,
       and earlier headers complete and echo normally.
   * - A time gap of 2\ :sup:`16` ticks or more
     - Taken modulo 2\ :sup:`16` (above).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Least length
     - Alone, it clears
     - It leaves running
   * - ``rst_n``
     - 16 ``clk`` cycles
     - steering, slices (pipeline, valid flags, credits, flush pointer, time), notification merge,
       counters, BIST engines and controller state
     - ``axi_aclk``, configuration registers, the AXI interface, the TAP
   * - ``axi_rst_n``
     - 16 ``clk`` cycles
     - the AXI interface and configuration registers (to their reset values)
     - ``clk`` traffic, counters, the TAP
   * - ``trst_n``
     - one ``tck`` cycle
     - the TAP (Test-Logic-Reset, IDCODE selected, ``BIST_CTRL`` zero)
     - traffic, unless a BIST run was in progress, which is aborted

While the core is in reset no header is processed or counted, ``echo_valid`` and ``ntf_valid`` are low, and
counters read zero. A core reset drops the headers sampled before ``rst_n`` falls whose echo would come after
it, with their notifications, and every notification not yet taken. A core reset during a BIST run ends it
without a result. A core reset never starts BIST: the core takes the TAP's request as already seen.

While the AXI interface is in reset ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low, even while ``axi_aclk`` is stopped, and a transaction under way is dropped. Headers
sampled before ``axi_rst_n`` falls use the old configuration, and those sampled 16 or more cycles after it
use the reset values. Headers between may use either, each field separately. The slave samples requests from
the fifth rising edge of ``axi_aclk`` after ``axi_rst_n`` rises, so the first transfer completes at the sixth
at the earliest. Until six ``clk`` cycles after the ``clk``-side copy of the AXI reset is released, the
slices see the reset values of the configuration and counter clears are ignored, because the AXI registers
may not yet have had a clock edge.

``axi_aclk`` runs unless both resets are asserted. After both have been asserted together, its first rising
edge comes at the fifth ``clk`` edge after the first release; its phase against ``clk`` depends on that
release.

Test access port
----------------

The TAP follows IEEE 1149.1 (its state machine and instructions are described in He, Zhang and He,
"JTAG interface programming in embedded systems", sections 2.3 and 2.4): the state machine is clocked on the rising edge of ``tck``, ``tdo`` changes on
the falling edge, and ``tdo_en`` is high during Shift-IR and Shift-DR. The instruction register is 5 bits and
captures ``5'b00001``. Test-Logic-Reset, entered by ``trst_n`` or by ``tms``, selects ``IDCODE`` and clears ``BIST_CTRL``. Codes
not listed select ``BYPASS``. The instruction and ``BIST_CTRL`` change at the rising ``tck`` edge that leaves
Update-IR or Update-DR, or that enters Test-Logic-Reset. When ``tms`` leads to Test-Logic-Reset,
``BIST_CTRL`` is clear from the edge that enters it, even if ``tck`` stops right after that edge.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 5'b00001
     - 32 bits, 0x1CA0_0001: version 1, part 0xCA00, manufacturer field zero (set at chip level), bit 0 one
   * - ``BIST_CTRL``
     - 5'b01000
     - 1 bit: the BIST request. Update-DR loads it, Capture-DR reads it back
   * - ``BIST_STATUS``
     - 5'b01001
     - 82 bits, read only: [0] done, [1] running, [81:2] fail map
   * - ``BYPASS``
     - 5'b11111
     - 1 bit, captures zero

Data registers shift least significant bit first. Fail map bit 10 *s* + *m* is macro *m* of slice *s*:
*m* = 4 *b* + *c* for bank *b* of path-word column *c*, 8 and 9 for coalescer banks 0 and 1.

BIST
----

BIST runs March C- (up-write 0; up read 0 write 1; up read 1 write 0; down read 0 write 1; down read 1 write
0; up read 0) over every row and bit of all 80 macros at the core clock, the ten macros of each slice in
parallel. A change of the request is seen at the third ``clk`` edge after the rising ``tck`` edge that makes
it or after ``trst_n`` falls, or at the fourth when the two edges nearly meet. A run starts at the edge that
sees the rise. The top then stops steering, and headers sampled from the second edge after the start are
dropped and counted. The flush stops from the slot before the first dropped header. The last write-back of the
pipelines lands, and the top waits 16 cycles from the stop of steering before it hands the macros to the
engines. When every engine has finished, the fail map is latched, done is set, every valid flag is cleared and
traffic resumes while the request stays high. Done clears when the request falls. A fall of the request during
a run aborts it: the engines stop and traffic resumes, with done clear. Every valid flag is cleared once the
engines have taken the macros, and a fall seen by the 16th edge after the start leaves the connection state.
Headers are processed again from the second edge after done is set, or after the edge that sees a fall, and
the flush resumes from the slot of the last dropped header or the one after it. A run that is not aborted sets
done 805 cycles after it starts, so with a header in every cycle it drops 805 headers in a row. No
notification is raised while BIST holds the slices, and notifications already raised still leave.

A read of ``STATUS`` whose address is taken at ``clk`` edge *n* returns running and done as they stood before
edge *n* - 1, as the counters do: running from the start of a run to done or to the edge that sees a fall, and
done from done until the edge that sees the fall. The fail map holds until the next start. It is cleared at
each start, so an aborted run leaves it zero. The status is read through ``BIST_STATUS``; its fail map field
reads zero from the start of a run, or a TAP reset, until done is seen on ``tck``, and then holds. Its done
bit reads as set from the same ``tck`` edge as the fail map, so a read that shows done shows the whole map.

Slice ports
-----------

The slice is hardened once and placed eight times. It has no parameter that depends on its position; the top
adds the slice number to the connection in echoes and notifications.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``reset``
     - in
     - 1
     - west
     - synchronous reset, active high
   * - ``tick``
     - in
     - 1
     - west
     - time advances by one at an edge where it is high
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 1, 45
     - west
     - header without its slice bits: ``entry[7:0]``, ``path[4:0]``, ``ce``, ``trim``, ``tag[29:0]`` from
       bit 0 up
   * - ``echo_valid``, ``echo_data``
     - out
     - 1, 64
     - east
     - echo, with ``conn[2:0]`` zero
   * - ``ntf_valid``, ``ntf_data``, ``ntf_ready``
     - out, out, in
     - 1, 128, 1
     - east
     - notification, with ``conn[2:0]`` zero; taken when valid and ready are high
   * - ``cfg_decay_shift``, ``cfg_interval``, ``cfg_mark_weight``, ``cfg_trim_weight``, ``cfg_flush_enable``
     - in
     - 4, 16, 8, 8, 1
     - north
     - configuration
   * - ``bist_run``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 10
     - north
     - BIST hand-over, completion and fail map
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - north
     - scan

The slice samples a header at edge 0 and presents its echo after edge 6, so its echo is sampled by the top
at edge 7. The slice takes its configuration inputs at its boundary and uses them no later than 5 edges after
the header's edge 0, because the top delivers a new value to the slice pins 7 edges after ``axi_bvalid``
rises. Its time counter is cleared by ``reset`` and the header's time is the counter's value when the
header is sampled. ``echo_data`` is zero while ``echo_valid`` is low, so the top merges the slices' echoes by an OR;
``ntf_data`` shows the head of the slice's queue and is meaningful only with ``ntf_valid``. A credit is held
from the decision until the edge where ``ntf_valid`` and ``ntf_ready`` are both high at the slice pins. The
slice registers each configuration input at its boundary and uses the decay shift from the pin one edge
before ``in``, the interval and weights from one edge after, and the flush enable from two edges before. While ``bist_run`` is high the slice stops its flush at once, and its engine takes the macros after six
consecutive edges with no ``hdr_valid``, which lets the last write-back land. It then runs March C- once,
reading each row in one cycle and writing it in the next with an idle cycle between elements, so no cycle
reads and writes one row. With ``bist_run`` first sampled high at edge 0, ``bist_done`` is first sampled
high at edge 785 and holds while ``bist_run`` stays high; ``bist_fail`` is cleared when a run starts and
by reset. A header presented while
the engine holds the macros is ignored without an echo, so the top sends none. When ``bist_run`` falls the
slice clears every valid flag at that edge, stops its engine and clears ``bist_done``. A flush may enter at
that same edge, and headers are taken again from the next one.
