Tanana-XFR interface specification
==================================

This document gives what you see at every port of the top level
(``tanana_xfr``) and of the partition (``xfr_partition``), and at every
AHB-Lite register, fully enough to verify the block from. The architecture
behind it is in the plan (doc/plan.rst).

Core-domain ports are sampled at the rising edge of ``clk`` and AHB-Lite ports
at the rising edge of ``hclk``. Cycles are numbered by the edge that starts
them, so edge n ends cycle n - 1 and starts cycle n. A handshake takes place
in a cycle in which valid and ready are both high. The block never needs a
valid to stay high until its handshake. Byte i of a 128-bit bus is bits
``[8i+7:8i]``, and byte j of a 32-bit word is bits ``[8j+7:8j]``. Every
valid, ready and wake output takes its reset value while its domain is in
reset, and a data output is meaningful only while its valid is high.

Top-level ports
---------------

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.19 GHz (840 ps), 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - fabric clock, 600 MHz, asynchronous to ``clk``, 100 MHz in ``shift``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asserted asynchronously

Each port ``me<p>_<name>`` (p = 0 to 3) is the ``me_<name>`` port of
partition p, through a port buffer, for example ``me2_cmd_valid`` or
``me0_wake[7:0]``. The partition's table below describes them.

.. list-table:: Ingress and egress, on ``clk``
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``ingress_valid``
     - in
     - 1
     - a beat is offered
   * - ``ingress_ready``
     - out
     - 1
     - registered, reset 0
   * - ``ingress_address``
     - in
     - 11
     - buffer beat address B
   * - ``ingress_data``
     - in
     - 128
     - byte i is buffer byte 16B + i
   * - ``ingress_written``
     - out
     - 1
     - one pulse for each accepted beat, once the bank holds it, reset 0
   * - ``egress_request_valid``
     - in
     - 1
     - a request is offered
   * - ``egress_request_ready``
     - out
     - 1
     - registered, reset 0
   * - ``egress_request_address``
     - in
     - 11
     - first buffer beat address B
   * - ``egress_request_beats``
     - in
     - 3
     - n - 1, for n = 1 to 8 beats
   * - ``egress_valid``
     - out
     - 1
     - a beat is offered, reset 0
   * - ``egress_ready``
     - in
     - 1
     - the beat is taken
   * - ``egress_data``
     - out
     - 128
     - byte i is buffer byte i of the beat, meaningful while
       ``egress_valid`` is high
   * - ``egress_last``
     - out
     - 1
     - last beat of a request, meaningful while ``egress_valid`` is high,
       and 0 after a core reset until the first beat

.. list-table:: AHB-Lite, on ``hclk``
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size, only 2 (32 bits) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's data phase ends, reset 1
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR, reset 0

.. list-table:: Scan
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - 1 in ``shift``, 0 in ``func``
   * - ``scan_in``
     - in
     - 41
     - bits 0 to 7 the top's ``clk`` chains, bit 8 the top's ``hclk``
       chain, bits 9 + 8p to 16 + 8p the chains 0 to 7 of partition p
   * - ``scan_out``
     - out
     - 41
     - the same order as ``scan_in``, bits 0 to 8 tied to 0 in the RTL
       until the flow stitches the chains

Partition ports
---------------

.. list-table:: Microengine side, on ``clk``
   :header-rows: 1
   :widths: 32 8 8 52

   * - Port
     - Dir
     - Width
     - Description
   * - ``me_cmd_valid``
     - in
     - 1
     - a command is offered
   * - ``me_cmd_ready``
     - out
     - 1
     - registered, reset 0, see Commands
   * - ``me_cmd_write``
     - in
     - 1
     - 0 for a read into the read window, 1 for a write from the write window
   * - ``me_cmd_thread``
     - in
     - 3
     - thread
   * - ``me_cmd_address``
     - in
     - 15
     - buffer byte address A
   * - ``me_cmd_beats``
     - in
     - 3
     - n - 1, for n = 1 to 8 beats of 16 bytes
   * - ``me_cmd_offset``
     - in
     - 8
     - window byte offset O
   * - ``me_cmd_signal``
     - in
     - 4
     - signal number
   * - ``me_access_ready``
     - out
     - 1
     - registered, reset 0, gates the window and signal accesses below
   * - ``me_read_valid``
     - in
     - 1
     - a read of the read window is offered
   * - ``me_read_thread``
     - in
     - 3
     - thread whose window is read
   * - ``me_read_word``
     - in
     - 6
     - word w, bytes 4w to 4w + 3
   * - ``me_read_data``
     - out
     - 32
     - registered, meaningful while ``me_read_data_valid`` is high
   * - ``me_read_data_valid``
     - out
     - 1
     - registered, reset 0, one cycle for each read
   * - ``me_write_valid``
     - in
     - 1
     - a write of the write window is offered
   * - ``me_write_thread``
     - in
     - 3
     - thread whose window is written
   * - ``me_write_word``
     - in
     - 6
     - word w
   * - ``me_write_data``
     - in
     - 32
     - data
   * - ``me_write_byte_enable``
     - in
     - 4
     - bit j enables byte 4w + j
   * - ``me_operand_a_address``
     - in
     - 7
     - ``{thread, word[3:0]}``
   * - ``me_operand_a_data``
     - out
     - 32
     - not registered, valid in the cycle after the address
   * - ``me_operand_b_address``
     - in
     - 7
     - as port A
   * - ``me_operand_b_data``
     - out
     - 32
     - as port A
   * - ``me_wake``
     - out
     - 8
     - registered, reset 0, bit t wakes thread t
   * - ``me_signal_wait_valid``
     - in
     - 1
     - a wait-mask write is offered
   * - ``me_signal_wait_thread``
     - in
     - 3
     - thread
   * - ``me_signal_wait_mask``
     - in
     - 16
     - new wait mask
   * - ``me_signal_clear_valid``
     - in
     - 1
     - a clear is offered
   * - ``me_signal_clear_thread``
     - in
     - 3
     - thread
   * - ``me_signal_clear_mask``
     - in
     - 16
     - signal bits to clear

Every spine-side port is registered on both sides. Partition outputs come
straight from flops and partition inputs go straight into flops.

.. list-table:: Spine side, on ``clk``
   :header-rows: 1
   :widths: 32 8 8 52

   * - Port
     - Dir
     - Width
     - Description
   * - ``cmd_valid``
     - out
     - 1
     - one command, reset 0
   * - ``cmd_write``, ``cmd_thread``, ``cmd_address``, ``cmd_beats``
     - out
     - 1, 3, 15, 3
     - the command's fields
   * - ``cmd_tag``
     - out
     - 4
     - outstanding entry of the command
   * - ``cmd_extra_row``
     - out
     - 1
     - the transfer touches one more window row than it has beats
   * - ``cmd_credit``
     - in
     - 1
     - one pulse for each command the top takes from its 4-entry FIFO
   * - ``push_valid``
     - in
     - 1
     - one bank beat of a read
   * - ``push_tag``
     - in
     - 4
     - entry of the read
   * - ``push_data``
     - in
     - 128
     - byte i is buffer byte i of the beat
   * - ``push_byte_enable``
     - in
     - 16
     - bit i marks byte i as requested
   * - ``push_last``
     - in
     - 1
     - last bank beat of the read
   * - ``pull_request_valid``
     - in
     - 1
     - request for one pull beat
   * - ``pull_request_tag``
     - in
     - 4
     - entry of the write
   * - ``pull_request_beat``
     - in
     - 3
     - beat b, 0 to n - 1
   * - ``pull_valid``
     - out
     - 1
     - one pull beat, reset 0
   * - ``pull_tag``
     - out
     - 4
     - entry of the write
   * - ``pull_data``
     - out
     - 128
     - byte i is window byte ``(O + 16b + i) mod 256``
   * - ``cmpl_valid``
     - in
     - 1
     - one completion
   * - ``cmpl_thread``
     - in
     - 3
     - thread of the transfer
   * - ``cmpl_tag``
     - in
     - 4
     - entry of the transfer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - chains 0 to 7, which the flow inserts (``scan_out`` is tied to 0 in
       the RTL)
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, and the top's synchronized core reset

Commands
--------

A command is accepted in a cycle in which ``me_cmd_valid`` and
``me_cmd_ready`` are both high. Every combination of field values is legal.
For j = 0 to 16n - 1:

- a read copies buffer byte ``(A + j) mod 32768`` to byte ``(O + j) mod 256``
  of the thread's read window
- a write copies byte ``(O + j) mod 256`` of the thread's write window to
  buffer byte ``(A' + j) mod 32768``, where ``A'`` is A with bits [3:0]
  cleared, so the low four address bits of a write are ignored

Transfers of one partition take effect in command order. A later read into
the same window bytes overwrites an earlier one, and a read issued after a
write of the same partition sees that write's data.

A command is outstanding from the edge that ends its handshake cycle up to and
including the edge that sets its signal bit. ``me_cmd_ready`` is high in a
cycle when fewer than 16 commands of the partition were outstanding at the
edge that started it and the core domain is out of reset. It therefore rises
one cycle after a signal bit is set in a full partition.

The partition sends each command on ``cmd_`` in acceptance order, at most one
a cycle and only while it holds a credit. It holds 4 credits after reset,
spends one with each ``cmd_valid`` and gains one with each ``cmd_credit``
pulse. A credit gained by a pulse in cycle X can be spent from cycle X + 3.
``cmd_extra_row`` is 1 for a read when ``(O[3:0] - A[3:0]) mod 16``
is not 0, and for a write when ``O[3:0]`` is not 0. Such a transfer is called
marked.

Reads
-----

Let ``a = A[3:0]`` and ``K = n`` when a is 0, else ``K = n + 1``. The top
reads K bank beats. Beat k (0 to K - 1) is buffer beat
``(A[14:4] + k) mod 2048``, and it arrives on ``push_`` with
``push_byte_enable[i]`` high exactly for the requested bytes:

- lanes a to 15 of beat 0
- lanes 0 to a - 1 of beat K - 1 when a is not 0
- every lane of every other beat

The beats of a read arrive in order with ``push_last`` on beat K - 1. There is
no ready on ``push_``, so the partition takes a beat in every cycle. Beats of
different reads never interleave, and the cycle after ``push_last`` of a
marked read carries no beat.

Let ``r = (O - a) mod 16`` and ``F = (O - a) mod 256``, the window byte that
lane 0 of beat 0 maps to. The beat k captured at edge N writes row
``(F[7:4] + k) mod 16`` of the thread's read window at edge N + 1, with the
bytes of that row that come from beat k and from the carry of beat k - 1.
When r is not 0, the flush row ``(F[7:4] + K) mod 16`` is written at edge
N + 2, where N is the edge that captured beat K - 1. Every such row write
takes place even when none of its bytes is in the transfer, and it counts for
the hold rule under Window access. The operand file takes the bytes below
``FLOP_BYTES`` at the same edges.

When nothing contends, a read of K bank beats sets its signal bit at edge
8 + K after its handshake in cycle 0. With that bit in the thread's wait mask,
an aligned 64-byte read wakes the thread at edge 12 and the worst alignment at
edge 13. The limit is 14.

Writes
------

The top requests beats 0 to n - 1 of a write in order on ``pull_request_``,
at most one a cycle, and after the last request of a marked write it leaves
one cycle without a request. Let ``R_b = (O[7:4] + b) mod 16``. The partition
reads row ``R_b`` of the thread's write window at the edge after it captures
the request for beat b. For a marked write it also reads ``R_n`` at the edge
after it reads ``R_(n-1)``. Beat b leaves on ``pull_`` in cycle X + 1, where X
is the edge that read the last row it needs (``R_b`` for an unmarked write,
``R_(b+1)`` for a marked one). Pull beats leave in request order.

The top writes pull beat b as a whole to buffer beat
``(A[14:4] + b) mod 2048``. A window write accepted in or before the cycle of
the write command's handshake is in the data that the command moves.

Completions, signals and wake
-----------------------------

The top sends at most one completion a cycle on ``cmpl_``, in request order. A
read's completion arrives in the same cycle as its last push beat. A write's
arrives in the cycle after the edge at which the bank wrote its last beat,
which is after its last pull beat.

Each partition holds an 8 x 16 signal bitmap and a 16-bit wait mask for each
thread, all 0 after reset.

- A completion captured at edge C sets bit ``[cmpl_thread][signal]``, where
  signal is the one held in entry ``cmpl_tag``, at edge C + 2. This holds for
  every read and write, marked or not, and the entry is freed at that edge.
  Setting a bit that is already set leaves it set.
- A wait-mask write accepted in cycle k replaces the thread's mask at edge
  k + 1.
- A clear accepted in cycle k clears the thread's bits under its mask at edge
  k + 1.
- A set and a clear of one bit at one edge leave the bit set.
- ``me_wake[t]`` in cycle j is the OR of thread t's bits under its mask as
  they stand after edge j. It rises at the edge that sets a bit under the
  mask, falls at the edge of the clear or mask write that leaves no such bit
  set, and follows a new mask from the edge that captures it.

A wait and a clear for one thread in one cycle both apply at edge k + 1. Two
outstanding transfers of one thread may use one signal number, and each
completion then sets the same bit.

Window access
-------------

``me_access_ready`` gates ``me_read_``, ``me_write_``, ``me_signal_wait_`` and
``me_signal_clear_``. When it is high in a cycle, every one of them offered in
that cycle is accepted. When it is low, all of them are ignored and you offer
them again later. It is low while the core domain is in reset (see Resets) and
in the cycle that follows each edge at which a window access is held.

A read accepted in cycle k reaches the read-window macro at edge k + 2, and
its word is on ``me_read_data`` with ``me_read_data_valid`` high in cycle
k + 3. Reads return in acceptance order. If the read would reach the macro at
an edge at which the push path writes the same row of the same thread, it is
held to the next edge, and again as long as that repeats. It then returns the
row as written, including that push write. Each hold delays the held read, and
a read accepted in the cycle before the hold, by one cycle.

A write accepted in cycle k writes its enabled bytes into the write-window
macro at edge k + 2. If the pull path reads the same row of the same thread
at that edge, the write is held to the next edge, and the pull path reads the
row without it. Each hold delays the held write, and a write accepted in the
cycle before the hold, by one cycle. Bytes that are not enabled keep their
values. Accesses to different bytes of one row never disturb each other.

The operand ports have no handshake and are never held. An address
``{thread, word}`` offered in cycle k gives, in cycle k + 1, bytes 4w to
4w + 3 of the thread's read window as they stand after edge k + 1, so it sees
a row written at that edge. Words with ``4w >= FLOP_BYTES`` read 0, so with
the built value of 48 words 12 to 15 of each thread read 0. The
operand file has no reset, so like the windows it keeps its contents through
a core reset and still matches the read window afterwards.

Ingress and egress
------------------

A beat is accepted in a cycle in which ``ingress_valid`` and ``ingress_ready``
are both high, and beats are written in acceptance order. ``ingress_written``
is high for one cycle for each accepted beat, in acceptance order, in the
cycle that starts at the edge at which the bank wrote the beat. A command or
egress request whose bank access follows that edge reads the new beat. You
must announce a packet to the microengines only after the ``ingress_written``
pulse of its last beat.

A request is accepted in a cycle in which ``egress_request_valid`` and
``egress_request_ready`` are both high. Requests are served in order. Beats
B to ``(B + n - 1) mod 2048`` leave in order on ``egress_valid`` and
``egress_ready``, with ``egress_last`` on the last. Once ``egress_valid`` is
high, it stays high and ``egress_data`` and ``egress_last`` hold until the
handshake. ``egress_valid`` may be low between the beats of one request, and
there is no fixed egress latency. A beat read by egress holds every bank write
made before its bank read. ``egress_last`` is 0 from the end of a core reset
until ``egress_valid`` first rises. At any other time while ``egress_valid`` is
low its value is not defined, and you must ignore it.

AHB-Lite registers
------------------

A transfer's address phase is sampled when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. NONSEQ and SEQ are treated alike, and IDLE and
BUSY get a zero-wait OKAY.

- Only 32-bit accesses (``ahb_hsize`` = 2) with ``ahb_haddr[1:0]`` = 0 are
  served.
- Another size, an unaligned address, an address that is not in the map, or a
  write to a read-only register ends with ERROR, sets
  ``ERROR.decode_error`` and changes no register.
- ERROR takes two cycles, the first with ``ahb_hresp`` high and
  ``ahb_hreadyout`` low, the second with both high.
- An access to a register alone has no wait state, except a write to
  ``BUFFER_COMMAND``, which always takes one because its value is known only
  in the data phase, and a transfer held after a fabric reset (see Resets).
  A written register changes at the end of the data phase, so a read in the
  next transfer returns the new value.
- Unused bits and write-only fields read 0. ``ahb_hrdata`` is meaningful only
  in the last cycle of a read's data phase that ends OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 20 9 13 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5846_5201
     - constant
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``count_enable``, [1] ``count_clear``, which clears the four
       counters when written with 1 and reads 0
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0
     - [0] ``core_reset``, the synchronized core-reset flag that the AHB
       logic acts on, [1] ``access_busy``, 1 from the opening of a request
       to the core, a counter clear included, until its acknowledge is seen
       low again, and 0 after a fabric reset
   * - 0x0C
     - ``ERROR``
     - RW1C
     - 0x0
     - [0] ``core_reset_error``, an access ended in ERROR because of a core
       reset, [1] ``decode_error``. Writing 1 clears a bit, and a new error at
       the same edge leaves it set.
   * - 0x10
     - ``BUFFER_ADDRESS``
     - RW
     - 0x0
     - [10:0] beat address for indirect access
   * - 0x14
     - ``BUFFER_COMMAND``
     - WO
     - none
     - 1 reads the beat into ``BUFFER_DATA0`` to ``BUFFER_DATA3``, 2 writes
       them to the beat, any other value does nothing and ends OKAY after one
       wait state
   * - 0x20
     - ``INGRESS_BEATS``
     - RO
     - 0x0
     - ingress handshakes
   * - 0x24
     - ``EGRESS_BEATS``
     - RO
     - 0x0
     - egress handshakes
   * - 0x28
     - ``READ_TRANSFERS``
     - RO
     - 0x0
     - read completions sent on ``cmpl_``, all partitions
   * - 0x2C
     - ``WRITE_TRANSFERS``
     - RO
     - 0x0
     - write completions sent on ``cmpl_``, all partitions
   * - 0x30 to 0x3C
     - ``BUFFER_DATA0`` to ``BUFFER_DATA3``
     - RW
     - 0x0
     - beat bits [31:0], [63:32], [95:64], [127:96]

Offsets 0x18 and 0x1C and every offset from 0x40 up are not in the map.

The four counters are 32 bits wide, live on ``clk``, wrap, are reset by the
core reset and count while ``count_enable`` is 1. ``READ_TRANSFERS`` and
``WRITE_TRANSFERS`` can grow by up to 4 in one cycle. A change of
``count_enable`` takes effect within 4 ``clk`` cycles after the data phase of
its write, and events in between may or may not be counted. A
``count_clear`` write ends OKAY with no wait state, and the clear then reaches
the core through the handshake below ahead of any later core access, so every
later counter read counts from it.

Counter reads and writes of 1 or 2 to ``BUFFER_COMMAND`` need the core. They
reach it through a request and acknowledge handshake and hold
``ahb_hreadyout`` low until the core has answered. That takes at most 64
``hclk`` cycles while the core is out of reset, a pending counter clear
included. A counter read returns the count at one
``clk`` edge during its data phase. A buffer read or write is one bank access
of one whole beat. ``BUFFER_DATA0`` to ``BUFFER_DATA3`` take the read beat
only when the access ends OKAY, and keep their values after an ERROR. How a
core reset ends these accesses is given under Resets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two requesters on one bank in one cycle
     - The round-robin arbiter grants one and the other waits. Each requester
       waits for at most 6 other grants. The order is free, and each access
       sees every bank access granted before it.
   * - A read and a write of one beat at the bank in different cycles
     - The later one sees the effect of the earlier one.
   * - Two writes of one beat from different requesters
     - The later bank write stays. The order is free.
   * - A window read of a row that a push writes at the same edge
     - The read is held one cycle and returns the row with the push write.
   * - A window write of a row that the pull path reads at the same edge
     - The write is held one cycle, and the pull beat carries the row
       without it.
   * - Accesses to different bytes of one window row
     - They never disturb each other.
   * - An operand read of a row written at the same edge
     - The operand data include the write.
   * - Ingress and a thread on one slot
     - The order at the bank decides. A command accepted after the
       ``ingress_written`` pulse of a beat reads the new beat. A write-back and
       ingress on one beat leave the later bank write, and the order is free.
   * - Egress and a write-back on one beat
     - An egress request accepted after the write's wake sees the new data.
       Before it, the order is free.
   * - A set and a clear of one signal bit at one edge
     - The bit stays set.
   * - A wait-mask write and a set at one edge
     - Both apply, and ``me_wake`` follows both.
   * - An indirect access and traffic on one beat
     - The indirect access is one bank access of one whole beat, so nobody
       sees part of it. Its order against the traffic is free.
   * - A ``count_clear`` and a later counter read
     - The read counts from the clear.

Resets
------

Each reset is synchronized once at the top, in its own domain, with
asynchronous assertion and synchronous release, and each level registers the
synchronized reset once more, so every flop of a domain leaves reset at the
same edge. No port accepts a transfer while the logic behind it is in
reset. A reset of one domain alone leaves the other running.

When ``rst_n`` falls, every core ready output (``me_cmd_ready``,
``me_access_ready``, ``ingress_ready``, ``egress_request_ready``) falls at
once, without waiting for an edge. Every core flop holds its reset value from
the second rising ``clk`` edge after the fall, or the third when the fall is
within a flop's setup or hold window of the first. Until then the other
outputs may still change as in normal operation. After ``rst_n`` rises, the
ready outputs rise at the fourth rising ``clk`` edge, or the fifth when the
rise is within a setup or hold window, and the core reset has ended. The
fabric domain follows ``hresetn`` with the same edge counts on ``hclk``, so
its registers leave reset at the fourth rising ``hclk`` edge after
``hresetn`` rises, or the fifth when the rise is within a setup or hold
window.

At the partition, whose ``rst_n`` is the top's synchronized core reset, the
ready outputs fall at once when ``rst_n`` falls, every flop holds its reset
value from the second rising ``clk`` edge after the fall, and the ready
outputs rise at the second rising ``clk`` edge after ``rst_n`` rises.

The AHB-Lite port follows the reset rules of the AHB-Lite protocol
specification instead, and its first transfer waits for those registers.
Edge 1 below is the first rising ``hclk`` edge after ``hresetn`` rises.

- ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 from the fall of ``hresetn``
  until edge 1, without waiting for an edge. At power-up they take these
  values at the first rising ``hclk`` edge.
- Address phases are sampled from edge 1 on, as in normal operation.
- A transfer sampled before the registers leave reset is held in its data
  phase, with ``ahb_hreadyout`` and ``ahb_hresp`` low. From the edge at which
  the registers leave reset it is served exactly as a transfer sampled at
  that edge. A register access sampled at edge 1 therefore ends OKAY at edge
  5, after three wait states, and no data phase ends while the registers are
  in reset.
- Your masters must drive ``ahb_htrans`` IDLE while ``hresetn`` is low, as
  those rules require. When ``hresetn`` rises within the setup or hold window
  of an edge, that edge then sees an idle bus, and it does not matter whether
  it counts as edge 1.
- If ``hresetn`` falls again while a transfer is held, ``ahb_hreadyout`` can
  stay low until the first rising ``hclk`` edge after the fall.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Port
     - ``rst_n`` low alone
     - ``hresetn`` low alone
   * - ``me_cmd_ready``, ``me_access_ready``
     - 0 at once. Commands, window accesses, waits and clears are not
       accepted.
     - unaffected
   * - ``me_read_data_valid``
     - 0. Reads in flight are dropped.
     - unaffected
   * - ``me_operand_*_data``
     - keep reading the operand file, which keeps its contents
     - unaffected
   * - ``me_wake``
     - 0. Bitmaps and wait masks are cleared.
     - unaffected
   * - Transfers in flight, ``cmd_``, ``push_``, ``pull_``, ``cmpl_``
     - dropped with no completion. Credits return to 4 and the top's FIFOs
       empty.
     - unaffected
   * - ``ingress_ready``, ``egress_request_ready``
     - 0 at once
     - unaffected
   * - ``ingress_written``
     - 0. Beats not yet announced may or may not be written, and no pulse
       follows for them.
     - unaffected
   * - ``egress_valid``
     - 0. Requests and beats in flight are dropped.
     - unaffected
   * - Header buffer and windows
     - keep their contents, except the bytes that a write in flight at the
       fall was writing, which hold the old or the new value
     - unaffected, though an open buffer write may or may not take place
   * - Counters
     - 0
     - keep counting, except as a CONTROL write cut by the fall sets, and
       ``count_enable`` returns to 1
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - running. Accesses to registers alone end OKAY. Core accesses end in
       ERROR as below. ``STATUS.core_reset`` reads 1.
     - ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 from the fall until the
       rise. Address phases are sampled from the first rising ``hclk`` edge
       after the rise, and a transfer sampled before the fourth edge is held
       with ``ahb_hreadyout`` low and served from that edge on. Every
       register returns to its reset value.
   * - Handshake to the core
     - The core side drops its acknowledge and answers no request that rose
       before its reset ended.
     - The fabric side drops its request. An open access is abandoned, and
       the core's late acknowledge is never taken as the answer to a later
       access.

An access that needs the core ends with ERROR and sets
``ERROR.core_reset_error`` when the synchronized core-reset flag is set as it
starts or at any time while it is open. The flag is set when ``rst_n`` falls
and reaches the AHB logic through two ``hclk`` flops, so an open access ends
within 6 ``hclk`` cycles of the fall. An access stays open for two ``hclk``
cycles after its acknowledge arrives, so a core reset within a core cycle of
the acknowledge still ends it in ERROR. Only an access that has ended before
the flag reaches the AHB logic ends OKAY, with the beat or count that the core
took for it. No access is served twice, and none ends OKAY with data that the
core did not read for it. After an ERROR, an indirect write may or may not
have taken place. The design review lists this case as DR-11.

After ``hresetn`` rises, the fabric side opens no request until its
synchronized acknowledge has been low for one full handshake round trip. The
core's late acknowledge of a core access that was open when ``hresetn`` fell
is never taken as the answer to a later access (DR-10 in the design review).
A register write whose data phase is open when ``hresetn`` falls may or may
not take effect before the registers reset. A CONTROL write cut so can stop
or clear the counters until ``count_enable`` is back at 1.

.. list-table:: The first cycle after a reset ends
   :header-rows: 1
   :widths: 30 70

   * - Access
     - What it sees
   * - Command, after ``rst_n``
     - accepted and served as in normal operation, with all 16 entries and 4
       credits free
   * - Window read, after ``rst_n``
     - accepted, and returns the window's contents
   * - Wait-mask write or clear, after ``rst_n``
     - accepted, acting on a bitmap of zeros
   * - Operand read, after ``rst_n``
     - the operand file's contents, which match the window
   * - Ingress beat or egress request, after ``rst_n``
     - accepted and served as in normal operation
   * - Core access on AHB-Lite, after ``rst_n``
     - ERROR while ``STATUS.core_reset`` still reads 1, then served OKAY
   * - Register access, after ``hresetn``
     - sampled, held until the fourth edge and then served, with every
       register at its reset value
   * - Core access, after ``hresetn``
     - served OKAY within the 64-cycle bound, after the extra round trip
