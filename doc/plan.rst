Tanana-XFR specification
========================

Tanana-XFR is the header transfer-register engine of one microengine cluster
in a 400 Gb/s network processor. The cluster serves one 100GbE port. Four
microengines, each running eight threads, move packet headers between a shared
32 KB header buffer and per-thread read and write windows. A thread queues a
transfer command in its partition. For a read, the top reads the header buffer
and pushes the data into the thread's read window. For a write, the top pulls
data from the thread's write window and writes it into the header buffer. A
completion then sets one of the thread's signal bits, which can wake the
thread. Ingress writes arriving headers into the buffer and egress reads them
out. An AHB-Lite slave gives you control, counters and indirect access to the
buffer.

The block is built in ASAP7 at 1.19 GHz (840 ps), which gives 8 cycles per
minimum-size packet. It sustains one 64-byte header every 8 cycles and reads a
64-byte header into a thread within 14 cycles. It is one hardened partition,
placed four times, and a top level. This document gives the architecture,
floorplan and clocking. The rules that you verify against are in the interface
specification (doc/interface.rst), and the two documents together are the
specification.

The transfer model follows the push and pull buses, the transfer registers and
the completion signals of *Design and Realization of Data Processing Core in
Network Processor*, sections 2.1 and 2.3, and the command FIFO with a
completion signal for each thread of *Network Processor and Design of
Micro-engine*, section 2.4. The header buffer is a memory shared inside the
cluster, as in *Design of a Network Security Processor for Terminal Devices*,
section 2.2.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level (module, level, sign-off configuration)
     - ``tanana_xfr``
   * - Partition (module, level) and its instances
     - ``xfr_partition``, ``u_partition_0`` to ``u_partition_3``
   * - Core clock, 1.19 GHz
     - ``clk``
   * - Fabric clock, 600 MHz, asynchronous to ``clk``
     - ``hclk``
   * - Resets, active low, asserted asynchronously
     - ``rst_n`` (core), ``hresetn`` (fabric)
   * - Modes
     - ``func``, and ``shift`` (scan shift with both clocks at 100 MHz)
   * - Partition parameter
     - ``FLOP_BYTES``, 16 to 48 in steps of 4, built at 48

Partition p serves microengine p. The top instantiates the partition with no
parameter override. ``FLOP_BYTES`` sets how many bytes of each read window
are also held in flops for operand reads, and it does not change throughput.
It is set to 48, the value that brings the partition nearest its estimate of
24,000 cells (20,801 cells at synthesis, against 15,755 at 32).

Units of the top:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Unit
     - Function
   * - ``xfr_partition`` x4
     - hardened partitions
   * - ``xfr_transfer_sequencer`` x4
     - command FIFO of 4 entries with credit return, one request register
       that serves the partition's commands in order, pull requests, pull
       buffer of 8 beats, completions
   * - ``xfr_bank_arbiter`` x8
     - round-robin arbiter over seven requesters (four partitions, ingress,
       egress, register access) into the bank request register, which drives
       the bank pins
   * - ``xfr_bank_ram`` x8
     - wrapper of ``fakeram_256x128``
   * - ``xfr_push_crossbar``
     - bank read data to six push stations (four partitions, egress,
       register access), steered by an owner tag registered with each access
   * - ``xfr_ingress``
     - two-entry skid buffer behind ``ingress_ready``, beat write requests,
       ``ingress_written``
   * - ``xfr_egress``
     - request FIFO, beat read requests, output FIFO sized for the beats in
       flight, ``egress_last``
   * - ``xfr_ahb_registers``
     - AHB-Lite slave on ``hclk``
   * - ``xfr_register_access``
     - core-side requester for indirect buffer access and counter snapshots
   * - ``xfr_event_counters``
     - the four event counters on ``clk``
   * - ``xfr_reset_sync``, ``xfr_sync``, ``xfr_clock_gate``
     - wrappers of reset synchronizers, two-flop synchronizers and ``ICGx1``
       clock gates

Units of the partition:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Unit
     - Function
   * - ``xfr_command_input``
     - microengine command register, ``me_cmd_ready``
   * - ``xfr_outstanding_table``
     - 16 entries with thread, direction, address, beats, offset and signal
   * - ``xfr_push_aligner``
     - rotation, byte-mask merge and flush row into the read window
   * - ``xfr_pull_aligner``
     - reads write-window rows and merges two rows into each whole pull beat
   * - ``xfr_window_ram`` x4
     - wrapper of ``fakeregfile_128x64``
   * - ``xfr_operand_file``
     - flop copy of the first ``FLOP_BYTES`` of each read window, two
       32-bit read ports
   * - ``xfr_signal_map``
     - 8 x 16 signal bitmap, wait masks, wake bits
   * - ``xfr_window_access``
     - microengine window reads and writes, row-conflict hold,
       ``me_access_ready``
   * - ``xfr_access_queue`` x2
     - head and backlog registers of the window read path and write path

Memories:

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Memory
     - Macro and size
     - Count
     - Organisation
   * - Header buffer bank
     - ``fakeram_256x128``, single port, no write mask, 16.72 x 84 um
     - 8
     - one row of 128 bits per beat, 256 rows
   * - Window half
     - ``fakeregfile_128x64``, one write and one read port, bit mask,
       8.36 x 33.6 um
     - 4 per partition
     - read window low and high halves, write window low and high halves,
       row ``{thread, row[3:0]}``

The read window's write port takes the push path and its read port serves the
microengine. The write window's write port takes the microengine and its read
port serves the pull path. No port is shared between two users. Both macros
have a typical timing view only, so they are timed with the corner derates of
the section Macro timing margin, and
every figure that rests on them is an estimate. The kit's behavioural models
are wrong or missing, so the project has its own. The bank model writes
plainly (the kit's model ORs), and the window model returns an unknown value
when one address is read and written at one edge.

Transfers
---------

A command holds the direction, the thread (3 bits), the buffer byte address A
(15 bits), the number of 16-byte beats n (one to eight), the window byte
offset (8 bits) and the signal number (4 bits). Window addresses wrap within
the thread's 256-byte window, and buffer addresses wrap at 32 KB. The exact
rules are in the interface specification.

The buffer holds 256 headers of 128 bytes. Header slot ``S = A[14:7]`` is
row S of every bank, and beat ``b = A[6:4]`` of the header is held in bank
``(b + S[2:0]) mod 8``. Consecutive beats of a transfer visit consecutive
banks, one a cycle, so two transfers that collide once then run in step
without meeting again. The slot skew spreads the first beats of consecutive
headers over all eight banks, because 64-byte headers would otherwise use only
banks 0 to 3.

A read may start at any byte. It spans n bank beats when ``A[3:0]`` is 0, and
n + 1 otherwise. The push bus carries whole bank beats with byte enables that
mark the requested bytes. The partition rotates each beat by
``(offset - A) mod 16``, merges the carry into the next row and writes each
window row once with a byte mask. One more row write flushes the last carry
when the rotation is not zero.

A write moves 16n bytes from any window offset to a 16-byte aligned buffer
address, and the low four address bits are ignored, because the banks have no
write mask. The partition rotates and merges two window rows into each pull
beat, so pull beats are always whole.

A read with a non-zero rotation, or a write from a window offset that is not a
multiple of 16, touches one more window row than it has beats. The partition
marks such a command with ``cmd_extra_row``. The top leaves one idle push cycle
after a marked read and one idle pull-request cycle after a marked write, so
the window's single write port (or read port) is never asked for two rows in
one cycle.

Each partition keeps 16 outstanding entries, indexed by a 4-bit tag, and
sends commands to the top in acceptance order. The top serves one
partition's commands strictly in order through one request register. A read's
first bank access therefore always follows the last bank write of every
earlier write of the same partition.

Read pipeline
-------------

Cycle 0 is the cycle of the command handshake, and edge n is the clock edge
that ends cycle n - 1 and starts cycle n. Beat k of a read is requested in
cycle 3 + k when nothing contends.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Aligned 64-byte read (4 bank beats)
     - Level and place
   * - 1
     - microengine command register
     - partition
   * - 2
     - outstanding entry written, ``cmd_`` output register
     - partition
   * - 3
     - sequencer captures the command, beat 0 requested and granted in cycle 3
     - top, spine centre
   * - 4
     - bank request register, beat 0
     - top, spine centre
   * - 5
     - bank captures the address of beat 0
     - bank
   * - 6
     - push station register, beat 0
     - top, in the band under the push pins
   * - 7
     - push input register, beat 0
     - partition
   * - 8
     - window row write of beat 0
     - partition
   * - 10
     - push input register captures beat 3 and the completion
     - partition
   * - 11
     - window row write of beat 3
     - partition
   * - 12
     - signal bit set, ``me_wake`` rises
     - partition

The aligned read therefore takes 12 cycles. The worst alignment has five bank
beats and a non-zero rotation. Its last beat and completion are captured at
edge 11, its last beat's row is written at edge 12, and the flush row and the
signal bit both at edge 13. That is 13 cycles against the limit of 14. The
bench reports the worst uncontended 64-byte read over every alignment as
``read_latency_cycles`` in its ``latency`` run.

Three paths are single-cycle by architecture:

- the grant loop in cycle 3 (sequencer request, arbiter, grant back to the
  sequencer)
- the bank request register across the spine to the bank pins (edge 4 to 5)
- the bank read of 218 ps (from the typical-only view, so an estimate)
  through the push crossbar to the push station register (edge 5 to 6)

Adding a stage to any of them would use the only spare cycle, so the
sequencers, arbiters and bank request registers sit together at the spine
centre. The floorplan puts the banks at the ends of the spine for routing, so
the request register reaches the farthest bank pins over about 195 um, and the
bank read reaches the farthest push station over about 300 um (from the east
group's read pins to the station of partition 0 or 2 at the west end of the
hub). The banks' clock pins therefore lead the top's flops, as the Clocking
section allows.

Write path
----------

For a write, the sequencer sends one pull request a cycle. The partition reads
the window row of each beat and drives it as a pull beat, and the top captures
the beat in its pull buffer and writes it to the bank through the same arbiter
and request register as a read. Cycles and edges are counted from the command
handshake in cycle 0, as for a read. The table gives an aligned 64-byte write
(``offset[3:0]`` = 0) when nothing contends. A row with a range of edges takes
beats 0 to 3 in turn.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Aligned 64-byte write (4 beats)
     - Level and place
   * - 1
     - microengine command register
     - partition
   * - 2
     - outstanding entry written, ``cmd_`` output register
     - partition
   * - 3
     - sequencer captures the command
     - top, spine centre
   * - 4 to 7
     - pull request register, beats 0 to 3
     - top, spine centre
   * - 5 to 8
     - pull request input register
     - partition
   * - 6 to 9
     - window row read
     - partition
   * - 7 to 10
     - pull output register
     - partition
   * - 8 to 11
     - pull buffer captures the beat, which is granted in the cycle that
       this edge starts
     - top
   * - 9 to 12
     - bank request register
     - top, spine centre
   * - 10 to 13
     - bank write, and at edge 13 the completion register
     - bank, top
   * - 14
     - completion input register
     - partition
   * - 16
     - signal bit set, ``me_wake`` rises
     - partition

The aligned 64-byte write therefore wakes its thread 16 cycles after the
handshake. The completion leaves in the cycle that starts at the edge of the
last bank write, so a read or egress request accepted from the wake on finds
every beat in the banks. When nothing contends, a write of n beats with
``offset[3:0]`` = 0 sets its signal bit at edge 12 + n, from edge 13 for one
beat to edge 20 for eight. A marked write builds each pull beat from two
window rows and reads one more row than it has beats. Each pull beat then
waits one cycle for its second row, so the bank writes, the completion and the
signal bit all come one edge later, and the signal bit is set at edge 13 + n.
The low four address bits of a write play no part. The bench checks these
edges for every n and every ``offset[3:0]`` in its ``latency`` run. The
sequencer starts its next command only after the last bank write is granted,
which keeps every later read of that partition behind it.

Completions and wake
--------------------

A completion carries the thread and the tag. A read's completion travels with
its last push beat. A write's leaves in the cycle after the edge at which the
bank wrote its last beat, so completions leave each sequencer in request order
and at most one a cycle. Every completion sets bit ``[thread][signal]`` of the
partition's 8 x 16 signal bitmap two edges after the partition captures it.
That delay covers the flush row of a rotated read, which is written two edges
after its last beat, and it is the same for every completion, so no two sets
fall on one edge.

The microengine writes a 16-bit wait mask for each thread and clears bits by
mask. ``me_wake[t]`` is the OR of thread t's bits under its wait mask, so a
thread can wait for one transfer while others are still in flight. A set wins
over a clear of the same bit at the same edge. The outstanding entry is freed
when its signal bit is set.

Throughput
----------

The cluster must move one minimum-size packet every 8 cycles, 148.75 million
packets a second at 1.19 GHz. Its 64-byte header is written by ingress, read
into a thread, written back and read by egress.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Resource
     - Work per header
     - Load at one header per 8 cycles
   * - Banks, all eight together
     - 16 beat accesses, 17 for an unaligned read
     - 16 to 17 of 64 bank cycles, 25 to 27%
   * - One bank, headers all in slots with equal ``S[2:0]``
     - 4 accesses on each of 4 banks
     - 4 of 8 cycles, 50% at most
   * - Ingress port
     - 4 beats
     - 50%
   * - Egress port
     - 4 beats
     - 50%
   * - Sequencer of one partition
     - read 4 to 6 cycles, write 9 to 10 cycles
     - 13 to 16 of 32 cycles, 50% at most
   * - Push and pull bus of one partition
     - 4 to 6 push cycles, 4 to 5 pull cycles
     - under 20% each

The worst bank case is the load that the slot skew cannot spread. The
sequencer figures assume that the headers are shared over the four
microengines, one every 32 cycles each. A single partition can serve one
header every 16 cycles at the worst alignment, so the rate needs at least
two microengines in use. The bench measures the rate as
``packet_interval_cycles`` in its ``workload`` run.

Floorplan
---------

The sizes below are derived from the cell estimates and the macro sizes and
are recomputed from the first synthesis. Utilization is the area of standard
cells and macros over the core area, measured at the floorplan, before scan
flops replace the functional ones.

The mean cell area is taken from the kit's regular-threshold LEF
(``asap7sc7p5t_28_R_1x_220121a.lef``). About one cell in six of a partition is
a flop (2,048 operand-file bits, 576 outstanding-table bits, 264 signal and
mask bits and about 1,000 datapath register bits, near 4,000 of 24,000).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Cell
     - Area (um2)
     - Weight
   * - ``DFFHQNx1``
     - 0.2916
     - one in six
   * - ``INVx1``, ``NAND2xp33``, ``NOR2xp33``, ``AOI21xp33``,
       ``OAI21xp33``, ``AOI22xp33``, ``BUFx2``, ``XOR2xp5``
     - mean 0.0747
     - five in six, equal shares
   * - Mix
     - 0.1109
     -

Partition area = (24,000 x 0.1109 + 4 x 8.36 x 33.6) / 0.56 =
(2,661 + 1,124) / 0.56 = 6,758 um2 of core.

Two partitions and the channel between them set the die width, the 2:1
outline sets its height, and the spine takes what is left between the
partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Size
     - Value
     - Derivation
   * - Partition outline width
     - 176.958 um
     - (362 - 8) / 2, on the 0.054 um site grid
   * - Partition core width
     - 176.31 um
     - less a margin of 0.324 um on each side
   * - Partition core height
     - 38.34 um
     - 6,758 / 176.31 = 38.33 um, rounded up to 71 pairs of 0.27 um rows so
       that the mirrored copies keep their rails, which gives 56.0%
   * - Partition outline height
     - 39.42 um
     - plus a margin of 0.54 um at the top and the bottom
   * - Die width
     - 361.80 um
     - 2 x 176.958 + 8, rounded down to a multiple of four rows (1.08 um)
   * - Die height
     - 180.90 um
     - half the width, a whole number of rows
   * - Channel between partitions 0 and 1, 2 and 3
     - 7.88 um
     - what the rounding leaves, within the 8 um limit
   * - Port-buffer strip
     - 4.32 um
     - 16 rows between each partition and the die edge, for the top's
       buffers on the ``me<p>_`` ports
   * - Spine height
     - 93.42 um
     - 180.90 - 2 x (39.42 + 4.32), which holds the 84 um banks with 4.71 um
       above and below

Recomputed from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave 15,755 cells for a partition at 32 flop bytes, and
20,599 cells (2,994 um2, plus 1,124 um2 of window macros) at 48, the value
nearest the estimate of 24,000 cells. At 56% that is 7,353 um2 of core. With a
core 176.31 um wide the partition would be 43.2 um tall, and the spine of a
2:1 outline would shrink to 85.9 um, under the 92.6 um that the 84 um banks
and a push-station band of 4.32 um above and below them need. The partition is
therefore made wider, and its height follows from its area.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Size
     - Value
     - Derivation
   * - Partition outline width
     - 182.034 um
     - 3,371 sites of 0.054 um, the narrowest width whose spine holds 92.6 um
   * - Partition core
     - 181.386 x 40.500 um
     - 4,117.8 / 0.56 / 181.386 = 40.54 um, taken to the nearest 75 pairs of
       rows, which gives 56.1%
   * - Partition outline height
     - 41.580 um
     - plus a margin of 0.54 um at the top and the bottom
   * - Die
     - 371.520 x 185.760 um
     - 2 x 182.034 + the channel, then half the width in whole rows
   * - Channel between partitions 0 and 1, 2 and 3
     - 7.236 um
     - the 7.452 um that the rounding leaves, less 0.216 um that puts the
       mirrored east partitions on the grids of their sites and pins (below)
   * - Port-buffer strip
     - 2.16 um
     - 8 rows between each partition and the die edge
   * - Spine height
     - 98.28 um
     - 185.76 - 2 x (41.58 + 2.16)

After the scan swap each flop grows from 0.2916 to 0.3645 um2, which takes a
partition to about 61% before the clock tree. The top's own logic synthesized
to 25,546 cells (4,499 um2), of which 9,424 are flops and 4,096 of those are
the four pull buffers, so it exceeds its estimate of 16,000 cells.

Every macro keeps orientation R0, MY, MX or R180. Its signal pins lie on one
24 nm strip of M4 along a vertical edge, and its supply stripes run east to
west on M4. Turned by 90 degrees, its pins could not be reached and the M5
straps would run parallel to its stripes and miss them. Every macro keeps a
halo of 1.08 um.

Every block stands where its signal pins lie on the routing tracks of their
layer, or the router cannot reach them. A bank's pins are on M4, so its
corner is on the 0.048 um pitch of the M4 tracks in y, which puts the bank row
at y = 50.880 um. A partition's pins are on M5, whose tracks have a pitch of
0.048 um in x. A partition is also built of the kit's rows, so its corner keeps
the 0.054 um site grid in x and a boundary of two rows in y. Both grids in x
meet every 0.432 um. The west partitions stand at x = 0, and the east ones at
x = 189.270 um, the highest point of that grid from which they fit in the die with
their pins on it in MY and R180. This leaves 0.216 um between them and the east
edge.

The spine runs across the whole width. Four banks form a group of 90.64 um at
each end of the spine, 10.8 um from the die edge, which leaves a column there
for the port buffers and the clock port's buffer. The west column also holds
the ingress queue beside its ports, so that only its bank request crosses the
west group. In a group the banks stand
in pairs with a pin channel of 10.8 um between them and 2.16 um between the
pairs. The outer pair faces its channel (MY and R0 in the west group). The
bank nearest the hub faces the hub, and its neighbour faces the channel
between them, so the west group reads MY, R0, MY, MY and the east group R0,
R0, MY, R0 from west to east. The channels hold the address and write-data
drivers.

Between the groups lies the hub, 168.6 um wide. About 1,100 nets of each
group, its edge ports and stations enter the hub at its ends, so the first
16.2 um at each end are kept free of logic for their wires and repeaters.
From west to east the hub then holds egress, whose output slots are its push
station, the multiplexers of the push stations of partitions 0 and 2, the
sequencers, pull buffers, arbiters and bank request registers at the centre,
the multiplexers of the push stations of partitions 1 and 3 and the register
block with its synchronizers. Each pull buffer stands beside the multiplexer
that reads its slots, so only the pull bus runs from the partition's pull pins
to the centre. The farthest bank pins are about 195 um from the die centre.

The banks block M1 to M4 and M5 and M7 run north to south, so over a bank only
M6 carries wires east to west, besides the bands above and below the bank row.
The router counts about 2,100 horizontal tracks at a cut through a bank, of
which about 1,600 are free of the power grid, and about 5,700 at a cut through
the hub. The port-buffer strips between the partitions and the die edge are 8
rows high, which leaves the spine 4.32 um more for the bands above and below
the banks. The banks therefore stand where little crosses them. At the bank of
the west group nearest the hub the crossing nets are the buses of the three
banks further west (3 x 266 = 798 for read data, write data, address and
control), the ingress and egress ports with the ingress queue's data (about
290) and the scan ports, 1,153 in all. At the east group's bank nearest the
hub they are the three other banks' buses and the AHB-Lite and scan ports,
1,009 in all. The route stage writes these counts by bus to
``reports/cut_nets.txt``, and it stops unless global routing ends without
overflow.

No push or pull bus crosses a bank group. Every partition's spine pins lie in
the half of its spine edge nearer the hub, and the east partitions are
mirrored about the y axis to bring that half to the hub's side. With the push
pins of partitions 0 and 2 over the west group and the pull pins of partitions
1 and 3 over the east group, those buses (2 x 150 and 2 x 133 nets) crossed
the inner banks, and a cut there carried 1,438 and 1,359 nets. Global routing
then ended between 0 and 547 tracks short at the west inner bank on nearly
identical placements.

The push station register of every partition sits in the band between the
banks and its partition, under its push pins. The band is 18 rows high, so the
crossbar multiplexer that feeds a station stands in the hub, in the
partition's half, and only the station bus runs to the band.

Partitions 0 and 1 sit on the north edge and 2 and 3 on the south edge, placed
R0, MY, MX and R180, so every partition faces its microengine and its spine
pins face the hub. Inside a partition the window macros stand as two facing
pairs, the read window on the west side next to the push aligner and operand
file, the write window on the east side next to the pull aligner. The
partition's spine edge carries, from 56% to 98% of its width, the push pins,
then the command, pull-request, completion, reset and scan pins, then the pull
pins. The clock pin stays at the edge's centre.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Pins
     - Side and layer
     - Count
   * - Partition ``me_`` ports
     - edge facing the microengine, M5
     - 252
   * - Partition spine ports
     - edge facing the spine, M5, ``clk`` at its centre
     - 347
   * - Top ``me0_`` to ``me3_``
     - north (0, 1) and south (2, 3), over their partition pins, M5
     - 1,008
   * - Top ``clk``, ``rst_n``, ``ingress_``, ``egress_``, ``scan_``
     - west, within the spine's height, M4 and M6
     - 374
   * - Top ``hclk``, ``hresetn``, ``ahb_``
     - east, within the spine's height, M4 and M6
     - 88

Routing layers are M1 to M6 in a partition and M1 to M7 at the top. Power uses
M8 and M9 at the top.

Top-level size
~~~~~~~~~~~~~~

The top's own logic was estimated at 16,000 cells. Release 1.1 synthesizes it
to 25,773 cells, and the layout steps add 12,526 buffers, 10 inverters and
152 logic cells, for 38,296 routed cells and 6,863.0 um2. Synthesis places no
buffers, and flops are half of the area. In release 1.0 the same logic took
53,763 routed cells and 8,065.9 um2, half of the cells being inserted buffers.
The figures of both releases come from ``make buffer-report`` on their final
layouts (runs/2026-12-21-release-1.1).

.. list-table:: Standard cells of the top, without partitions, macros, fillers
   and taps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - Routed, 1.0
     - Area, 1.0 (um2)
     - Routed, 1.1
     - Area, 1.1 (um2)
   * - Flops
     - 9,425
     - 3,482.8
     - 9,425
     - 3,549.7
   * - Clock gates
     - 86
     - 60.2
     - 94
     - 62.5
   * - Logic
     - 12,122
     - 1,570.6
     - 12,040
     - 1,579.9
   * - Inverters
     - 4,994
     - 245.7
     - 4,207
     - 204.8
   * - Buffers
     - 27,130
     - 2,706.3
     - 12,526
     - 1,465.9
   * - Tie cells
     - 6
     - 0.3
     - 4
     - 0.2
   * - Total
     - 53,763
     - 8,065.9
     - 38,296
     - 6,863.0

Every buffer and inverter that synthesis did not place falls in exactly one
class. A cell on the ``clk`` or ``hclk`` network, traced from the port through
buffers, inverters and clock gates, belongs to the clock tree. Off the clock
networks the class follows the name that the inserting step gives. The hold
repair names its buffers ``holdN``. Port buffering names its buffers
``inputN`` and ``outputN``, and scan stitching names those before the
``scan_out`` ports ``scan_out_buffer_N``. The repairs of slew, load, length
and setup name theirs ``rebufferN``, ``max_lengthN`` and ``load_slewN``, their
inverters ``remapN``, and the scan enable's tree ``scan_enable_leaf_N`` and
``scan_enable_branch_N``, and the bank reads' own ``bank_read_nearN`` and
``bank_read_farN``. Such a cell is a repeater when a load below it lies
50 um or more from the net's real driver (Manhattan), and timing repair of a
short net otherwise. The real driver and loads are found by tracing through
the inserted cells.

.. list-table:: Inserted buffers and inverters of the top
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - Cells, 1.0
     - Area, 1.0 (um2)
     - Cells, 1.1
     - Area, 1.1 (um2)
     - Cells, current flow
     - Area, current flow (um2)
   * - Clock tree
     - 431
     - 100.5
     - 501
     - 116.9
     - 458
     - 106.8
   * - Hold
     - 5,614
     - 467.6
     - 1,860
     - 152.0
     - 1,582
     - 128.1
   * - Repeaters on long nets
     - 14,674
     - 1,569.1
     - 5,894
     - 771.6
     - 8,342
     - 1,046.6
   * - Port buffers
     - 1,383
     - 114.4
     - 1,378
     - 120.0
     - 1,381
     - 117.3
   * - Timing repair on short nets
     - 5,095
     - 458.1
     - 2,903
     - 305.9
     - 2,783
     - 277.2
   * - Total
     - 27,197
     - 2,709.9
     - 12,536
     - 1,466.4
     - 14,546
     - 1,676.0

Each class was reduced at its cause.

* Scan links. In release 1.0 the chains were stitched by location before the
  clock tree, so 6,868 of the 9,408 links joined flops on different leaf nets,
  and 2,929 of them carried 4,275 hold buffers. The clock tree stage now
  stitches each chain again, one leaf net after another, keeping its flops,
  its first and last flop and so its length. The nets follow their mean place
  in the old order, and the flops keep their order within a net. In release
  1.1, 8,518 links join flops on the same net, and 365 links carry 428 hold
  buffers.
* Scan enable. ``scan_en`` is constant in each mode and changes only between
  shift and capture, so it needs a tree for slew and load, like a slow clock,
  not repair at the functional period. Placement builds it: 16 branch buffers
  (``BUFx12f``) over 16 regions of about 600 loads, and 256 leaf buffers
  (``BUFx4``) over about 37 loads each, found by halving the loads along the
  longer side. It has 335 cells against 907.
* Repeaters. The length repair places a repeater wherever a wire is longer
  than the distance that is fastest for a small buffer, whether or not the
  path needs the time. On the platform's blend of the lower layers that is
  about 30 um, and it put up to eight repeaters on each 220 um bank read net.
  Signal wires are now priced on M6 and M5, which carry the long buses across
  the hub and over the banks. After the clock tree, the repeaters of every net
  of at most eight loads whose paths keep 100 ps of setup slack come out, and
  setup repair then buffers again only what misses. A net keeps its repeaters
  where its estimated slew would pass 120 ps without them, because routing
  may take it lower than the estimate prices. Clock inverters
  (``CKINVDCx20``) are kept off data nets: each loads its driver with 11 fF
  and takes twice the area of a ``BUFx12f``.
* Bank read data. These 1,024 nets each reach six loads at both ends of the
  hub, and took 6,784 cells in release 1.0. Their driver, the bank macro,
  drives up to 500 fF, and their paths keep the slack, so in release 1.1 they
  carry 211.

.. list-table:: Wire delay of an unbuffered net, half of r c L squared, with
   the platform's figures for each layer
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - 100 um (ps)
     - 250 um (ps)
   * - M2
     - 46.2
     - 0.185
     - 42.7
     - 267.1
   * - M3
     - 36.3
     - 0.154
     - 28.0
     - 174.7
   * - M4
     - 20.3
     - 0.189
     - 19.2
     - 119.9
   * - M5
     - 19.3
     - 0.172
     - 16.6
     - 103.7
   * - M6
     - 11.9
     - 0.176
     - 10.5
     - 65.5
   * - M7
     - 12.5
     - 0.147
     - 9.2
     - 57.4

A repeater pays for itself where the wire's own delay passes that of a
buffer stage, about 20 ps at SS, which happens beyond 68 um on M2, 110 um on
M5 and 138 um on M6. The long buses of the top are 250 um at most, so on M6 a
net loses at most 65.5 ps without repeaters, less than the 100 ps of slack
that the recovery asks for. The banks' write data pins allow 227 ps of slew,
which sets where the repeaters stay.

The M6 and M5 price is too low for the longest nets. Extraction of the
release 1.1 top gave its nets of 100 um and more 25.4 ohm and 0.238 fF for
each micron of their estimated length at the median, with vias, detours of
1.11 times the estimate and coupling, against 15.6 ohm and 0.174 fF on M6 and
M5. The table gives how far each price read the endpoints' setup slack from
extraction's on that layout, at the median.

.. list-table:: Estimated less extracted setup slack at SS, release 1.1 top
   :header-rows: 1

   * - Price (ohm/um, fF/um)
     - Under 50 ps extracted
     - 50 to 150 ps
     - Over 150 ps
   * - M6 and M5 (15.6, 0.174)
     - +184.5 ps
     - +92.3 ps
     - \-4.4 ps
   * - 25.4, 0.200
     - +56.4 ps
     - \-0.6 ps
     - \-19.0 ps
   * - 25.4, 0.238
     - +13.2 ps
     - \-36.1 ps
     - \-30.3 ps

The critical endpoints there were the bank reads, whose nets had lost their
repeaters to the recovery. At the full extracted price, repair gave the top
22,800 inserted cells and 8,200 um2 after the clock tree. Priced at 0.200 fF
from the clock tree on, after a placement priced on M6 and M5, the change of
price left one path at -322 ps, and repair resized 19,000 cells at once, for
7,430 um2. The estimate
therefore keeps the M6 and M5 price, and the bank read nets, the one group
that it misjudges by far, get repeaters of their own.

* Bank read repeaters. At placement, after the length repair, each bank read
  net loses the repeaters that it gave and takes two ``BUFx6f``: one 10 um
  short of the near group of loads, which drives that group and the second,
  and one 20 um short of the far group. Both are held against later repairs,
  since setup repair, left to buffer these nets, added 1,630 repeaters and
  left the reads 40 ps slower. Placed after the clock tree instead, they came
  too late for the tree builder, which skewed the top's flops over 80 ps for
  the bank reads that it still found short.
* The far repeater's input. The wire between the two repeaters runs 110 to
  170 um across the hub. Extracted, its edge at the far repeater reaches
  387 ps at SS in sign-off on 48 nets, over the cells' 320 ps limit, where the
  estimate priced it at 270 ps, and this fails the top's sign-off. The ECO
  routing the 229 worst of these wires again at twice and at three times the
  width left 23 of them over the limit on the extracted wires both times. A
  repeater inserted midway by the ECO, where the hub was full, was legalized
  24 um away and routed over twice its distance, and slowed those reads by up
  to 35 ps. Wires of twice the width in the main routing found no overflow
  globally, but detailed routing had not ended after 13 minutes. A third
  repeater on every net at placement cured the slew, but the top's flops
  then spread over 98 ps, flat timing missed by 24.1 ps and the top took
  18,624 inserted cells. A cure within the targets is still open.
* Recovery. A net keeps its repeaters too where, with them removed, one of its
  loads would keep less than 20 ps of setup slack, so that setup repair, which
  aims at 10 ps, need not buffer it again.

Giving the long nets M5 to M7 in routing was tried. Global routing found no
overflow, but detailed routing left 286,039 violations, most on M6 in the hub,
which is the only horizontal layer among the three there. With M4 to M7 it
left 251,277. Routing keeps its own choice of layers, and the estimate keeps
the upper layers' price.

The largest share that remains follows from the floorplan. The bank request
registers at the hub's centre reach the bank pins of both groups, 2,940 cells
at a median of 83 um, and the writers to those registers take 2,842 more.
These nets drive the banks' write data pins, whose slew limit keeps their
repeaters. Another 592 hold buffers stand behind the port buffers of the
``me<p>_`` inputs, whose minimum input delay is 0 ps.

You can regenerate every figure here with ``make buffer-report``, which reads
the routed top, its synthesized and placed netlists, and writes
``build/top/reports/buffers.txt``, and ``make power-report``, which shares the
top's power at TT among the same classes (see Power). Both fail when the
database or a report is missing or cannot be read.

Clocking
--------

``clk`` enters on the west edge. It feeds the top's flops, the eight bank
clock pins and the four partition clock pins. All four partitions are one
layout, so their internal insertion delay is one figure, L. The top builds a
trunk from the west port to the die centre and an equal-length tree from
there to the four partition clock pins. It clocks its own flops at L after the
partition pins, so both levels share one mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Segment
     - Budget
     - Length
   * - Trunk, west port to die centre
     - 200 ps
     - 186 um
   * - Die centre to each partition clock pin
     - 100 ps
     - about 140 um
   * - Inside a partition, L
     - 200 ps
     -
   * - Top flops, after the partition pins
     - L
     -
   * - Total at every flop
     - 500 ps
     -
   * - Insertion limit
     - 595 ps
     - 95 ps margin
   * - Skew across both levels
     - 100 ps
     -

Each bank's clock pin is fed through a clock gate in the bank's wrapper,
opened by ``bank_enable``, the bank request register's output that also
drives ``ce_in``. A bank therefore sees an edge only in the cycles that
access it, 23% of them on the sign-off workload, and ``scan_en`` opens every
gate in shift. The gate stands beside the bank's clock pin, sized
``ICGx3`` for the pin's 25 fF.

The banks' clock pins lead the mean of the top's flops by 15 ps, and a bank
may lead by 5 to 35 ps. The lead eases the banks' 50 ps input hold and gives
the bank read path to the push station that much more time, at the cost of
the request register to bank path. The banks are the earliest sinks, so the
lead adds to the spread over both levels. Each bank pair is fed from the
centre node through a feed buffer on the centre line in the pair's pin
channel and a pair buffer at the top of the channel, which drives both banks'
gates. That structure does not depend on the placement. The register tree
below the root is built anew for each placement, so once it stands, pad
stages go in ahead of each pair buffer until the pair lies within half a
stage of its target. In release 1.0 the pairs were hung on nearby nets of the
register tree, and their leads ran from 4 to 58 ps. The balance of the top's
flops against the partitions aims at L itself. After it, the repairs bring
the top's flops 13 to 14 ps earlier and the extracted wires 7 to 10 ps later
again. With a target of 25 ps, the pad stages gave leads of 31 to 34 ps and
routing 40 to 49 ps, with a spread of 86 ps at SS, so the flow now aims at
15 ps and the window moves with the target. The routed layouts of release
1.1 gave leads of 28.9 to 39.4 ps and a spread of 61.8 ps at SS, and those
that the current flow builds give 14.1 to 21.8 ps and 52.0 ps
(runs/2026-12-22-release-1.2).
``hclk`` enters on the east edge beside the AHB-Lite ports and feeds only the
register block. ``hresetn`` reaches the register block through its reset
synchronizer, and the few AHB-Lite port registers also take it directly as a
synchronous reset, so that they register an address phase from the first
edge after the release and hold its data phase until the block has left
reset. The partition port budgets follow a fixed allocation of each
boundary path, and a check on the final layouts compares them with the top's
measured arrival at each partition pin.

Power
-----

Standard-cell rows use M1 and M2 rails with M5 and M6 straps. The M5 straps
cross the macros' M4 supply stripes at right angles. A partition stops at M6
and has its supply pins on its M6 straps, a VDD and a VSS strap 0.384 um apart
in each of eight rows 5.4 um apart. A window macro takes its supply along M4
stripes across its 8.36 um width, so it gets M5 straps of its own at a 2.16 um
pitch, four for each net across the macro, joined to the M6 straps. The
partition's other M5 straps have a pitch of 2.7 um and its M6 straps 5.4 um.
With M5 straps at 5.4 um over the macros as well, the drop along the stripes
reached 1.2%.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro (estimates)
     - Count
     - Each
     - Total
   * - ``fakeregfile_128x64``
     - 16
     - 3 mW
     - 48 mW, 12 mW a partition
   * - ``fakeram_256x128``
     - 8
     - 6 mW
     - 48 mW

The window macros alone put 1.63 W/mm2 over a partition and the banks
1.32 W/mm2 over the spine on average, 3.2 W/mm2 over a bank pair, before any
logic. Static IR drop is limited to 3% per rail, and the drops of the two
levels add. The 3% is split as 0.5% (3.5 mV at the typical 0.7 V) for a
partition and 2.5% (17.5 mV) for the top, because the top carries the current
of the whole cluster from the bumps, while a partition's own drop is 0.42%
with its grid as built.

Sign-off takes the power at TT with the activity of the workload run, one
header every 32 cycles a partition. Its total holds the partitions' own
power, the banks' stated power, and the top's own cells and macros, whose
power ``make power-report`` shares among the classes of the buffer census.
The top's own power fell from 44.0 mW in release 1.0 to 23.5 mW in
release 1.1, most of it at the banks' clock pins, which the clock gates now
charge only in the cycles that access a bank (runs/2026-12-21-release-1.1).

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Release 1.0
     - Release 1.1
   * - Clock tree
     - 2.81
     - 3.11
   * - Clock gates
     - 0.35
     - 0.44
   * - Flops
     - 4.13
     - 4.48
   * - Logic
     - 1.39
     - 1.36
   * - Repeaters on long nets
     - 5.72
     - 2.87
   * - Hold buffers
     - 0.56
     - 0.68
   * - Port buffers
     - 1.00
     - 1.06
   * - Timing repair on short nets
     - 1.05
     - 0.72
   * - Banks, Liberty power of their pins
     - 26.96
     - 8.76
   * - Top's own
     - 43.97
     - 23.47
   * - Partitions
     - 166.01
     - 166.01
   * - Banks, stated
     - 48.00
     - 48.00
   * - Total
     - 257.98
     - 237.47

The top routes signals up to M7 and has its mesh on M8 and M9. Each partition
draws 41.6 mW, about 59 mA, and the sign-off drop analysis feeds all of it into
the middle of the partition's M6 supply straps, eight points of each net on
one line across the partition. The top's grid is therefore built around that
line and the bumps beside it:

- Over each partition, eight 0.544 um M7 straps, VDD and VSS alternating at a
  0.616 um pitch, stand over the line with the line midway between a VDD and a
  VSS strap, so each net's current leaves its M6 pin within 0.31 um. The other
  M7 straps over a partition keep a 5.4 um pitch and stand about 4.5 um from
  the group, which leaves tracks beside it for the few top nets that cross a
  partition.
- Over the partitions the M8 straps follow the pin rows. Each row gets a pair,
  the lower pin's net just below it and the upper pin's net just above it, each
  1.7 um wide, which is what the 5.4 um row pitch leaves beside the 1 um
  spacing of wide M8. Over the spine the M8 pairs are 2 um wide at a 6 um pitch,
  and a narrower pair lies over each port-buffer strip.
- The M9 straps are 2 um wide, the widest the rules allow, with a VDD and a VSS
  strap 1.5 um either side of each partition's line and pairs every 6 um from
  there. The west and east halves are mirrored, each following its own
  partitions.
- Below the mesh the top's rows take M1 and M2 rails, M5 straps 0.12 um wide
  at a 2.7 um pitch, which also cross the banks' M4 stripes, and M6 straps
  0.288 um wide at a 5.4 um pitch. Over the spine the M7 straps are 0.544 um
  wide at a 10.8 um pitch. The pair over a port-buffer strip is what the
  generator fits beside the partition's last row pair: 0.424 um wide straps
  over the south strip and 0.212 um over the north strip.
- The M6 to M7 and M7 to M8 via arrays take a 78 nm cut pitch and the M8 to M9
  arrays a 114 nm pitch, as the cut spacing rules need, so every crossing gets
  the full array that fits.

Power enters from 52 bumps, 26 on each rail, with 16 um pads and at least 50 um
between bumps of one rail. They stand in four rows 46.6 um apart with VDD and
VSS alternating every 25 um in each half of the die and 32 um apart at the
centre column, so both rails are on every row, and at each column
the rail changes from one row to the next. The outer rows run
through the partitions' centres, where a VDD and a VSS bump stand 12.5 um
either side of each partition's line, and their other bumps sit at the die
edge over the port-buffer strips. The integration notes give the plan as
coordinates. With the workload's activity, sign-off reads a top-level drop of
1.7% on VDD and 1.5% on VSS, both at a partition's pin centre.

A cell sees VDD minus VSS, so the drops of both rails add, up to 6% of 0.7 V
in all. With timing signed off at 0.63 V, the chip must hold VDD minus VSS at
the bumps at 0.672 V or more. The own drop check adds both rails' drops at
each point with the partition's own worst drop on each rail. At the workload
the worst sum is 4.60% in the point model and 2.00% in the spread model, at
partition 3. With one south partition at its full rate the point model reads
6.30%, over the 6%. The top's own power fell by 20.5 mW in release 1.1, which
moves these sums by 0.01%, because the drop there comes from the partitions'
current (runs/2026-12-21-release-1.1).

Scan
----

Scan flops (``SDFH*``) replace every functional flop after the floorplan, and
the chains are stitched by location after the first global placement. At the
top, the clock tree stage stitches each chain again, one leaf net of the tree
after another, with the same flops at both ends, so that few links cross
from one leaf net to another, where hold repair would pad them. Chains
never cross a level or a clock domain. Each partition has 8 chains of 626 or
627 flops, 5,012 in all, and the top has 8 chains on ``clk``, of 1,129 to
1,135 flops, and 1 of 343 flops on ``hclk``. The top brings every partition
chain out on its own ``scan_in`` and ``scan_out`` bit. In ``shift`` mode
``scan_en`` is 1, both clocks run at 10 ns and the clock gates are held open
through their test-enable pin, which ``scan_en`` drives. ``scan_en`` reaches
the top's 9,517 loads through a tree of 16 branch and 256 leaf buffers, built
for slew and load, since it changes only between shift and capture.
The reset synchronizers stay out of the chains, and no chain ends on a
synchronizer's first stage.

Partition port budgets
----------------------

The partition is timed alone with input and output delays that stand for the
top's paths. Like the top's own budgets, they count from the mean clock
arrival at the partition's registers, which the clock plan puts equal to the
top's. The figures below are first estimates from the planned distances, with
100 ps of clock-to-output for a top register, 25 ps of setup, 40 ps for the
top's capture multiplexer and 0.7 ps per um of buffered wire at the slow
corner. Once the top was routed, the budgets measured on it replaced them,
and the partition is built on the third round of those. An allocation of each
boundary path between the two levels now fixes what each level may take.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Ports
     - Top's path
     - Max
     - Min
   * - ``me_`` inputs
     - 336 ps outside the block, then the port buffer and 2.16 um of wire
       (20 ps)
     - 356 ps
     - 0 ps
   * - ``me_`` outputs, operand data included
     - port buffer and wire (20 ps), then 336 ps outside
     - 356 ps
     - 0 ps
   * - ``push_``, ``cmpl_``
     - push station register under the push pins, up to 50 um
       (100 + 0.7 x 50)
     - 135 ps
     - 0 ps
   * - ``cmd_credit``, ``pull_request_``
     - sequencer at the spine centre, up to 140 um (100 + 0.7 x 140)
     - 198 ps
     - 0 ps
   * - ``cmd_``, ``pull_``
     - up to 140 um to the centre, then the capture multiplexer and setup
       (0.7 x 140 + 40 + 25)
     - 163 ps
     - 0 ps
   * - ``rst_n``
     - core reset synchronizer, up to 250 um of reset tree
       (100 + 0.7 x 250)
     - 275 ps
     - 0 ps
   * - ``scan_``, in ``shift``
     - the top's shift budget
     - 4.0 ns
     - 0 ns

In ``shift`` the microengine and scan ports keep the tester's 4.0 ns and
0 ns. The spine ports keep 4.0 ns as their largest delay, but the same top
registers drive them as in ``func``, so their least delays and hold-side
drivers are measured on the top in ``shift`` as in ``func``. On the release
1.1 top all 321 spine ports measured their ``func`` least delays to 0.1 ps,
since no logic on these paths depends on ``scan_en``. ``push_tag`` and
``pull_tag`` have no such least time: no cell of the partition reads
``push_tag``, and no cell of the top reads ``pull_tag``, so both keep 0 ps.
``make budgets-shift`` writes the ``shift`` section at the end of the
budgets file and its entries in the sign-off port list.

The min budgets of 0 ps let data change at the mean clock edge. Hold across
the boundary is checked in the flat timing of both levels at the fast corner,
and the measured budgets set the min figures too.

The top's time on a boundary path is measured in the partition's own frame.
The top's clock arrival at the partition's clock pin on that path is taken
off, and so is what the partition's timing adds from its own side: the
arrival at its reference register, which ``at_mean_arrival`` picks near the
partition's latency L, with the delay of the partition's model of the top's
driver for an input and the clock pessimism credit for an output. The
partition timed alone then sees every boundary path arrive as the top sees
it, derates on the top's clock paths included. Each port takes the worst
figure of the four partitions and of both corners. A microengine figure never
falls below the top's 336 ps with its port buffer and wire, and its least
figure never rises above the top's 0 ps with them, because the specification
locks those figures at the top's ports. Ports that no path of the top reaches
in functional mode keep their estimates.

The model driver's delay is taken off, rather than the delay of the top's own
driver, because the model is timed from a sharp edge. On the release 1.0 top
the real drivers, behind their own wires, took 25 ps more than their models at
SS at the median and up to 55 ps more, so a budget that ended at the driver's
input let the partition see those inputs up to 55 ps early.

Allocation
~~~~~~~~~~

Each boundary path's period is shared between the two levels by a fixed
allocation, so that neither level's constraints follow the other's layout.
The shares are in ``constraints/xfr_partition_allocation.csv``, one row for
each port and one for each straight path. The top gets its share of the path
in the partition's frame, and the partition gets the rest of the period less
a guard band of 20 ps, which neither level may use.

The allocation was made once, from the release 1.0 layouts, by splitting each
path's slack evenly between the levels. The top's time t on a path is what
the release 1.0 top takes, and the slack s is what the release 1.0 partition
keeps against those times at the worse of SS and FF, which is the slack of
the joined path in the budgets' terms. The top's setup share is
t + s/2 - 10 ps, and the partition's share is its own time plus s/2 - 10 ps,
so that the two shares and the guard band fill the period. Hold is split in
the same way from the least times, and the top must then take at least
t - s/2 + 10 ps. A path that had less than 20 ps of slack asks each level for
half of what it lacks.

The rule replaces budgets that were measured on the routed top round after
round. Such a budget is the time that the top takes on a path, and the top's
repair stops once a path meets its own constraint, so every new layout of the
top moved single budgets, by up to 136 ps between rounds 3 and 4
(runs/2026-12-21-partition-budgets), and the partition could not close on
them. With fixed shares each level is closed to its own part of the path. An
even split leaves both levels the same margin on every path, where a share
fixed at the top's measured time plus a guard band would have left the top no
more than the guard band on any path and given the rest to the partition.
The guard band covers what neither level sees of the other: the slew that the
top's real driver gives at a pin, the partition's clock as the top's tree
delivers it, and the two timers, since sign-off read the partition's boundary
paths 8 to 10 ps better than the layout's timer on the release 1.0 layouts.

.. list-table:: Columns of the allocation
   :header-rows: 1
   :widths: 30 70

   * - Column
     - Content
   * - ``top_max_ps``, ``top_min_ps``
     - The top's share for setup and for hold. For a straight path
       (``through``), ``top_max_ps`` is the time that the top leaves the
       partition from its driver's input to the output pin's requirement,
       counted from the late arrival of the reference register at SS.
   * - ``driver``, ``load_max_ff``, ``load_min_ff``
     - The top's driver at each input and its loads beyond each pin, kept
       from round 3, which the partition was built on. A straight path names
       its input in ``driver``.
   * - ``frame_ss_max_ps`` to ``frame_ff_min_ps``
     - Where the partition's frame lies from its clock pin at each corner and
       side, with the delay of the driver model at an input, measured on the
       release 1.0 partition.

``make budgets`` writes three files from the table with
``scripts/partition_allocation.py``. Two go into ``build/allocation``: a
budgets file that gives the partition each port's delays as the top's share,
with the guard band added to a largest delay and taken off a least one, and
its sign-off port entries. The third, ``flow/top/partition_shares.tcl``,
holds the top to its share in layout. It sets the partition view's setup
check at each spine input and its late clock-to-output delay at each spine
output, at both corners, so that the partition appears to take exactly the
period less the top's share, and the top's repair works to its share at
every such pin, its own drivers included. Sign-off and flat timing read the
views as they are.

Three kinds of pin keep the views' own figures in layout. The microengine
and scan pins join the top's ports through a port buffer and a wire, which
the specification's port budgets at the top's edge already hold. Held to its
share, the top missed the ``me<p>_`` output budgets by 48 ps and padded the
scan inputs with six hold buffers each. Hold keeps the views' checks at
every pin: held to its least share, the top padded each ``push_data`` path,
1,802 hold buffers in all, for a margin that the views' checks and the
partition's own hold repair already give.

The partition is built and signed off on the measured budgets of round 3
(``constraints/xfr_partition_budgets.sdc`` and
``signoff/xfr_partition.ports.toml``), and ``make allocation-check`` shows
with sign-off's slack check that it meets the allocation's budgets as well,
in both modes at SS and FF. A partition rebuilt on the allocation's budgets
met timing but failed sign-off on its static drop (0.62% on VDD against
0.5%, at a clock leaf buffer near its north edge) and on one input,
``me_signal_clear_mask[3]``, whose port buffer the repair had removed, so it
was not taken.

The paths from ``rst_n`` to ``me_cmd_ready`` and ``me_access_ready`` run
through the partition in one cycle of the top, so each is bounded as one
path, from the top's driver at ``rst_n`` to the top's requirement at the
output, rather than by the sum of an input and an output budget. Its bound is
the time that the top leaves the partition, less the guard band, plus the two
port delays.

Budget check
~~~~~~~~~~~~

``make budget-check`` shows on the final layouts that the signed-off
partition meets what the top built with it takes. It measures the budgets on
the routed top into ``build/budget_check`` with
``scripts/partition_reference.tcl`` and ``scripts/partition_budgets.tcl``,
in sessions with SS and FF loaded on extracted wires. The second of its two
rounds takes the drivers that the first chose, so that each input's budget
takes off the delay of the driver model that the partition then reads. The
check then runs sign-off's slack check on the partition with
``signoff/xfr_partition_budget_check.toml``, whose modes read the measured
budgets in place of the committed ones. It fails unless that check passes in
both modes at every corner, and when a layout or view is missing.

You can point ``BUDGET_CHECK_TOP``, ``BUDGET_CHECK_PARTITION`` and
``BUDGET_CHECK_VIEWS`` at another build, and ``BUDGET_CHECK_SDC`` at another
budgets file. ``tests/cases/budgets_one_port_tighter.sdc`` makes
``me_cmd_valid`` 200 ps tighter than measured, and the check fails on it.
``scripts/budget_shift.py`` shows how far the measured budgets lie from the
committed ones. ``make allocation`` splits the slack of the layouts that the
check reads into a new table in ``build/budget_check``, for a deliberate new
allocation.

Timing views
------------

Each level is handed on as a timing view a corner, written on its routed
database with extracted wires, one corner a session, from its ``func``
constraints with ``scan_en`` left free and without a driver on any port. With
``scan_en`` free, one view serves both modes: the scan ports keep their arcs,
``scan_en`` gets setup and hold arcs against each clock, and every other arc
equals that of a view written with ``scan_en`` held at 0, since an arc does
not depend on the period. At the top, the outputs that a reset forces through
a synchronizer's asynchronous clear get clear and preset arcs, which come
from a second model of the same session written with those arcs timed. The
view itself is written without them, so that no clocked arc runs through an
asynchronous clear. The reset inputs' own checks are the synchronizers'
recovery. Each view gives its outline's area.

The timing model writes its setup, hold and recovery checks with the derates
of the session, and its clock-to-output, reset-to-output and clock tree arcs
without them. A reader that derates every cell, as both levels' constraints
do, therefore times a view as the level's own sign-off times it. The top's
sign-off reads the partition's views so. The partition's views for the top's
layout stages stay as they were when the top was closed on them, with
``scan_en`` held at 0, and differ from the hand-off views in ``scan_en``'s
arcs alone. Each mode's hand-off constraints name a register inside the level
as the reference pin of every port delay. For the views they are written once
more for each corner, with each delay moved by that register's arrival at the
corner: an input launches at the late arrival for its largest delay and the
early one for its least, and an output is captured at the early arrival for
its largest delay and the late one for its least, as the timer takes them.

Macro timing margin
~~~~~~~~~~~~~~~~~~~

The banks and window macros have a typical view only (0.7 V, 25 C). Both
levels time them as the kit's cells move from TT to each corner. The figures
come from ``BUFx4_ASAP7_75t_R`` in
``asap7sc7p5t_INVBUF_RVT_{SS,TT,FF}_nldm_220122.lib.gz``, rising output, at
the first entry of ``cell_rise`` (5 ps input slew, 2.88 fF load).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``cell_rise`` (ps)
     - Ratio to TT
     - Macro derate
     - Side that binds
   * - SS
     - 33.51
     - 1.41
     - late 1.41 x 1.05 = 1.481, early 0.90
     - setup
   * - TT
     - 23.76
     - 1
     - late 1.10, early 0.90
     - none
   * - FF
     - 17.94
     - 0.755
     - early 0.755 x 0.95 = 0.717, late 1.10
     - hold

The 5% is the derate that every cell and wire takes on top of its own
corner's Liberty. The side of each corner that does not bind, and TT, keep
twice the cells' derate, the least that sign-off accepts for a typical-only
view. The constraints take the corner from the cell libraries that a session
has read. The layout's sessions hold SS and FF together, and take 1.481 late
and 0.717 early at both, since each figure binds only on its own corner's
side. Over the whole tables the falling edge and the larger entries give
ratios from 1.26 to 1.59 at SS and from 0.68 to 0.78 at FF, so the rising
ratio at the smallest entry is an estimate like the views themselves.

``make macro-derate`` starts from these derates and steps the macros' derate
until setup or hold opens, at each level and in flat timing. It fails where a
level closes only short of 1.481 late or 0.717 early. The limits on the
layouts that the current flow builds are in runs/2026-12-22-release-1.2.

Protocol models
---------------

The transfer protocol (commands, credits, push beats, pull requests, pull
data and completions) is model-checked in Murphi before its RTL is written, at
two partitions, two threads, two banks and two outstanding entries. A second
model follows the partition's outstanding table and push pipeline cycle by
cycle. ``make model`` runs them outside CI. They check ownership, data, order
and deadlock, and hold these rules of the specification:

- a partition sends commands in acceptance order and only while it holds a
  credit, and it starts with 4 credits
- the top serves a partition's commands strictly in order through one request
  register, and a write's next command starts after its last bank write is
  granted
- one idle push cycle follows a marked read and one idle pull-request cycle a
  marked write
- completions leave in request order, at most one a cycle, a read's with its
  last push beat and a write's in the cycle after its last bank write
- every completion sets its signal bit two edges after the partition captures
  it, and an entry is freed when its bit is set
- a set wins over a clear of the same bit at the same edge

The message model (``model/murphi/transfer_messages.m``) reaches 11.4 million
states in about 100 s, and the pipeline model
(``model/murphi/push_pipeline.m``) 1,050 states in under a second, with every
rule above held and every cover reached. Each rule was also broken on purpose
(``make -C model/murphi check-faults``) and the matching model reported it.
They settled these points of the specification:

- a command that arrives while the request register is free goes straight
  into it, and ``cmd_credit`` pulses on that edge
- the idle push cycle counts from the grant of the marked read's last bank
  beat, and holds back only the next read's first bank request
- a write's completion leaves at the same distance from its last grant as a
  read's, so the completions of one partition follow grant order
- the in-order rule of DR-5 must not rest on the pull latency, because with a
  pull answered in its own cycle the models could not tell a read that
  overtakes a write

To stay under five minutes the message model lets partition 1 issue only
one-beat unmarked reads, stores no buffer values (it checks the order of
accesses on each bank instead), fixes the pull latency, and leaves out
transfers over two beats, address wrap, the slot skew, egress and register
access as separate requesters, and reset. The pipeline model leaves out the
signal bitmap and wait masks, the window read path and its row-conflict hold,
byte masks and the operand file. Neither model covers the write half of DR-1,
the pull aligner's extra row read. ``model/murphi/README.rst`` lists the
counterexamples that the models produced, each with its edge sequence, as
cases for the testbench.
