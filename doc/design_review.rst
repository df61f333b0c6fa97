Design review
=============

The plan was reviewed before any design work, against the requirements alone.
Each finding was shown with a concrete case, and the plan
was changed as its fix says. The rows R2-1 to R2-5 come from a second review of the changed plan,
rows starting with L from the layout runs, the rows R3-1 to R3-5 from a third review, of the
floorplan that moved the banks to the ends of the spine, rows starting with FP from a review
of what the first full pass had landed, rows P-1 to P-14 from a review of the top's changed
power plan against the requirements and the plan alone, rows RR-1 to RR-5 from reading the
hand-off of release 1.0 (views, integration notes, constraints and release record) as a chip
integrator reads it, rows RR-6 to RR-8 from the same review of release 1.0's layouts, row
PC-1 from the power by class of the release 1.0 top, and rows R11-1 to R11-3 from a review of
release 1.1's timing against the kit's corners. A serious finding breaks the
function, a target or a limit, and a moderate one breaks them only in a
case that the plan had left open.

The bench runs belong to the top-level testbench tb/tanana_xfr_tb.sv. Written
means that the case, assertion or check exists, not that it has been seen to
pass, and planned means that it does not exist yet. Run means that it has
been run and passed, with the record named.

.. list-table::
   :header-rows: 1
   :widths: 6 29 9 27 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - Two reads of one partition back to back, the first rotated (thread 0
       reads 16 bytes from 0x0000 to offset 8, thread 1 from 0x0080 to offset
       0). The first read's flush row and the second read's first row need
       the read window's one write port at one edge, and ``push_`` has no
       ready. A write from an unaligned window offset needs n + 1 row reads
       for n pull beats in the same way.
     - serious
     - ``cmd_extra_row`` marks such transfers. The top leaves one idle push
       cycle after a marked read and one idle pull-request cycle after a
       marked write.
     - The ``directed`` case DR-1 with that pair as reads and as writes, and
       the RTL assertions ``write_port_single`` in ``xfr_push_aligner`` and
       ``read_port_single`` in ``xfr_pull_aligner``.
     - written
   * - DR-2
     - A 16-byte read from 0x0000 to offset 8. The completion comes with the
       only beat, so the wake rises one edge before the flush row is written,
       and a window read of word 4 meets the flush write.
     - serious
     - The wake rises no earlier than the last row write, flush included, and
       the window read path has a register before the macro.
     - The ``directed`` case DR-2, which reads the window back in the wake
       cycle over every ``A[3:0]`` and ``offset[3:0]``, and the ``latency``
       run.
     - written
   * - DR-3
     - A thread queues a write-back with signal 2 and then a read with signal
       1. The write's completion raises the wake, then the OR of all 16 bits,
       while the read's rows are still old. Clearing every bit on wake loses a
       completion that lands in the same cycle.
     - serious
     - A wait mask for each thread, ``me_wake[t]`` as the OR of the bits under
       it, a set that wins over a clear at one edge, and a stated edge at
       which the wake falls after a clear.
     - The ``directed`` case DR-3 of that thread, checking that it is not woken
       before the read's last row, and a clear of all bits on the edge of a
       set.
     - written
   * - DR-4
     - An eight-beat read followed by a one-beat write whose pull data are
       already buffered. Both completions leave the top at the same edge on
       the single ``cmpl_`` port.
     - moderate
     - A write's completion leaves in the cycle after its last bank write, so
       completions leave in request order, at most one a cycle.
     - The ``directed`` case DR-4 of that pair on one partition, checking both
       wake bits.
     - written
   * - DR-5
     - Thread 0 writes back 0x0100 and thread 1 of the same microengine reads
       0x0100 one cycle later. A pipelined sequencer starts the read while
       the write's pull data are in flight, returns the old header and lets
       the read's completion overtake the write's.
     - moderate
     - Each partition's commands go through one request register strictly in
       order, so a read's first bank access follows every earlier write's
       last bank write.
     - The ``directed`` case DR-5, checking the data and the order of
       completions, and the Murphi message model run by ``make model``.
     - run (bench, and the model with its fault variant)
   * - DR-6
     - Port budgets counted from the ``clk`` port. A registered output behind
       500 ps of insertion (``me0_wake``, ``egress_data``) misses
       840 - 336 - 25 ps by 135 ps or more.
     - moderate
     - Port budgets count from the mean clock arrival at the level's
       registers, because the microengines and the network interface share
       the cluster tree.
     - Sign-off ``sdc`` and ``slack`` at the top after the first clock tree,
       with the worst paths to ``me0_wake``, ``me0_operand_a_data`` and
       ``egress_data`` in a run record in runs/.
     - partly run: placed and clock-tree timing of the top in runs/
       (2026-12-20-top-tracks-and-budgets), sign-off of the top planned
   * - DR-7
     - Banks and window macros turned by 90 degrees. Their M4 supply stripes
       then run parallel to the M5 straps, so about 31% of bank positions and
       59% of window-macro positions get no via, and their M4 pins cannot be
       reached from a horizontal edge.
     - serious
     - Every macro keeps R0, MY, MX or R180. The banks stand as four facing
       pairs in a spine set by their 84 um height, which makes the outline
       about 362 x 181 um and a partition about 177 x 38 um.
     - ``check_power_grid`` and sign-off ``macros`` and ``grid`` on the first
       floorplan, a routing trial of one bank's pins in runs/, and the
       floorplan check scripts/check_floorplan.py, whose test turns a bank.
     - run at the partition (sign-off ``macros``, ``grid``, ``routing``);
       the top's routing trial found L-1
   * - DR-8
     - Static IR drop. The dense bands draw about 2.3 to 2.8 W/mm2, which with
       one feed a rail every 50 um gives about 2.3% at the top, over a 2%
       share, while a partition's own drop is near 0.2%.
     - serious
     - The 3% is split as 0.5% for a partition and 2.5% for the top, and the
       M8 and M9 straps are widened over the dense bands.
     - Sign-off ``ir`` at each level, with the bump feed points and the stated
       macro powers.
     - run at the partition (0.42%, runs/2026-12-20-partition-route). The
       top fails (VDD 5.5%, VSS 6.8% at the partitions, VSS 4.6% on its own
       cells, runs/2026-12-20-top-floorplan-ends)
   * - DR-9
     - The grant loop from a requester at the east end to the west-most bank
       and back is about 680 um of wire plus arbitration, 860 to 940 ps at the
       slow corner against 840 ps.
     - serious
     - Sequencers, arbiters and bank request registers sit at the spine
       centre, the grant loop is a listed single-cycle path, and the read
       pipeline gains one stage.
     - Placed timing of the grant loop at the slow corner after global
       placement, in runs/.
     - run (+70.8 ps placed, +16.8 ps in flat timing of both routed levels,
       runs/2026-12-20-top-placement and 2026-12-20-top-floorplan-ends)
   * - DR-10
     - ``hresetn`` pulses for two cycles while an indirect read is open. The
       core side still answers, and its late acknowledge ends the first
       access after reset with the withdrawn access's data and OKAY.
     - serious
     - The held address and data registers have no reset, the core
       acknowledges only while it sees the request, and after ``hresetn`` the
       fabric side opens no request until its synchronized acknowledge has
       been low for a full round trip.
     - The ``reset_fabric`` run, which pulses ``hresetn`` during an open
       indirect read and reads a known beat after release, over 16 ``hclk``
       phases.
     - written
   * - DR-11
     - ``rst_n`` falls one ``clk`` cycle after the core acknowledges an
       indirect read. The acknowledge is shorter than an ``hclk`` period, so
       the access is either served twice or returns zeros with OKAY.
     - serious
     - The core reset reaches ``hclk`` as a flag, and a core access during
       which the flag is or was set ends with ERROR. An access stays open for
       two ``hclk`` cycles after its acknowledge arrives. The core answers
       only requests that rose after its reset ended, and its read data
       register has no reset.
     - The DR-11 sweep of the ``reset_core`` run, over 16 phases. It expects
       ERROR when the reset follows the acknowledge within a core cycle, and
       OKAY with the right beat only for an access that ended before the
       reset reached it. Its bound is 30 ``hclk`` cycles, looser than the
       specification's 6.
     - written
   * - DR-12
     - ``rst_n`` falls mid-traffic. The top resets at the next edge and the
       partitions one or two edges later, while the registered
       ``me_cmd_ready`` and ``ingress_ready`` stay high, so commands are
       accepted that the reset top never serves.
     - moderate
     - One synchronizer per domain at the top. Its asynchronously asserted
       output closes every ready output at once and feeds one reset register
       in each level, so every flop of the domain enters and leaves reset at
       the same edge.
     - The ``reset_core`` run, which asserts ``rst_n`` mid-traffic with an
       access held on every port, and the bench assertions that every ready
       output is low while ``rst_n`` is low.
     - written
   * - R2-1
     - A beat accepted on ingress can still wait in the skid buffer or for a
       bank grant, so a thread that is told of the packet can read the bank
       before the beat is in it.
     - serious
     - ``ingress_written`` pulses once for each beat after the bank wrote it,
       and a packet is announced only after the pulse of its last beat.
     - The ``directed`` case R2-1, a read issued in the cycle of the last
       beat's pulse.
     - written
   * - R2-2
     - The core-reset flag is set asynchronously, so it can change in the
       middle of the AHB logic's update of a running access and leave that
       logic in an inconsistent state.
     - serious
     - Two more ``hclk`` flops with no asynchronous set or clear follow the
       flag, and the AHB logic uses only their output.
     - Sign-off ``crossings`` with the flag's scheme listed, and the DR-11
       sweep of the ``reset_core`` run.
     - sweep run, sign-off ``crossings`` of the top planned
   * - R2-3
     - A marked read sets its signal at the flush edge, and the next write's
       completion, one cycle behind it, sets its signal at the same edge. One
       of the two sets is lost and its thread never wakes.
     - serious
     - Every signal is set two edges after its completion arrives. The
       aligned read then wakes at edge 12 and the worst alignment at 13.
     - The ``directed`` case R2-3 of a marked read followed by a one-beat write
       on one partition, checking both bits, and the ``latency`` run.
     - written
   * - R2-4
     - The window and signal ports have no ready, so they cannot refuse an
       access while the partition is in reset, and such accesses are lost.
     - serious
     - ``me_access_ready`` gates every window and signal access. It falls as
       ``rst_n`` falls and stays low until the partition's flops have left
       reset, and for one cycle after each held access.
     - The ``reset_core`` run, which offers a window read, a window write, a
       wait and a clear on every partition through the reset and checks the
       first ones accepted after it.
     - written
   * - R2-5
     - A microengine read of word 0 and a push write of bytes 8 to 15 of the
       same window row reach the two-port SRAM at one edge, which gives
       unknown read data. A microengine write and a pull read of one row
       collide in the same way.
     - serious
     - The microengine read (or write) is held one cycle on an equal row, and
       the specification states that accesses to different bytes never
       disturb each other.
     - The ``directed`` case R2-5 of both collisions on other bytes of the row,
       its held-read case of a read held at two edges in a row with the next
       read behind it, and the RTL assertions ``read_window_row_free`` and
       ``write_window_row_free`` in ``xfr_partition``.
     - written
   * - L-1
     - The first global route of the top: at x = 228.6 um, 3,751 nets (bank
       read data 1,010, pull data and buffers 621, bank write data 445) must
       cross 2,134 horizontal tracks, because the partitions block M1 to M6
       and the banks M1 to M4. Every bank's data runs to and from the spine
       centre, so the demand exceeds the capacity even with an ideal layout.
     - serious
     - The banks stand at the ends of the spine, where only their own buses,
       the edge ports and the west partitions' push buses cross them, and
       the hub between the groups holds every requester, the arbiters, the
       pull buffers and the station multiplexers. The RTL is unchanged. The
       bus-per-station change that was first planned would still have
       carried about 1,700 nets over a bank near the centre.
     - Global route of the placed top, and the nets across a cut through
       each bank (runs/2026-12-20-top-floorplan-ends).
     - run (no overflow, 1,425 nets at the busiest bank)
   * - L-2
     - The first detailed routing of the moved floorplan left 28,119
       violations, 23,000 of them where the hub meets the west group. About
       1,400 nets of the group, its ports and the west stations enter the
       hub there, and ingress, egress and the station multiplexers were
       packed against that edge. Global routing also came out up to 547
       tracks short at the west group's inner bank.
     - serious
     - The first 16.2 um of each end of the hub are kept free of logic, the
       multiplexer and port regions are spread thinner, the ingress queue
       stands in the west column beside its ports, and the port-buffer
       strips are 8 rows high, which gives the spine 4.32 um more for the
       bands over the banks.
     - Detailed routing of the top (runs/2026-12-20-top-floorplan-ends).
     - run (no routing violation left)
   * - L-3
     - Global routing at the west group's inner bank ended between 0 and 547
       tracks short on nearly identical placements, with 1,438 nets through
       that cut and 1,359 through the east inner bank. The push buses of
       partitions 0 and 2 and the pull and command buses of partitions 1 and
       3 crossed these banks, because the partition's push and pull pins lay
       at opposite ends of its spine edge and no partition was mirrored in x.
     - serious
     - The partition's spine pins lie in the half of its spine edge nearer
       the hub, and partitions 1 and 3 are mirrored about the y axis. The
       route stage stops on any global overflow and reports the nets through
       both cuts by bus.
     - Global route and timing ECO of the top with the cut counts
       (runs/2026-12-21-top-cuts).
     - run (1,153 nets west, 1,009 east, no overflow)
   * - R3-1
     - The moved floorplan left two facing pairs in each group, so the bank
       nearest the hub (R0 in the west group) has its pins on the side away
       from the hub, and its own bus crosses it. With the scan, reset and
       clock ports, a cut through it carries about 1,740 nets, 87 to 104% of
       its horizontal tracks, against the 798 first counted.
     - serious
     - The bank nearest the hub in each group faces the hub (MY in the west
       group, R0 in the east), which takes its bus off the cut.
     - Global route of the placed top and the cut counts
       (runs/2026-12-20-top-floorplan-ends).
     - run (1,425 nets west, 1,262 east, no overflow)
   * - R3-2
     - The bank read to the farthest push station runs about 370 um (east
       group's read pins to the station of partition 0), not 275 um. At
       1.16 ps/um with derate it leaves about -25 ps without the bank clock
       lead and +25 ps with 50 ps of lead.
     - moderate
     - The station registers of partitions 0 and 2 stood with their
       multiplexers at the west end of the hub, which brought the path to
       about 300 um and put the wire over the west group into the push bus's
       own cycle. Since L-3 every partition's push pins and station lie in
       the hub's half of its partition, which brings the path to about
       260 um. The bank clock pins lead the top's flops by 40 ps.
     - Setup of the bank to push station paths at SS in flat timing of both
       routed levels (runs/2026-12-20-top-floorplan-ends).
     - run (+14.9 ps at the worst station)
   * - R3-3
     - The plan's table gave a spine of 94.68 um, but 185.76 - 2 x (41.58 +
       4.32) is 93.96 um.
     - minor
     - The table is corrected. The floorplan computes the spine from the
       partition abstract and never read the table.
     - none needed
     - fixed
   * - R3-4
     - The power density over a partition (1.77 W/mm2) used the first core
       estimate. On the present core it is 1.63 W/mm2.
     - minor
     - The figure is corrected.
     - none needed
     - fixed
   * - R3-5
     - The plan's list of what the hub holds left out the pull buffers and
       the station multiplexers of the east partitions.
     - minor
     - The list names them.
     - none needed
     - fixed
   * - FP-1
     - A multi-slave AHB-Lite system shares ``hresetn`` with its master. The
       master starts a NONSEQ write to the block at the first ``hclk`` edge
       after ``hresetn`` rises, with ``ahb_hready`` high from the
       interconnect's default slave. The block is still in its synchronized
       reset and does not register the address phase. Its
       ``ahb_hreadyout``, selected for the data phase, rises at the third
       edge with OKAY, so the write is lost, and a read returns stale
       ``ahb_hrdata``. The block also held ``ahb_hreadyout`` low in reset,
       against the AHB-Lite reset rule. The bench tied ``ahb_hready`` to
       ``ahb_hreadyout`` and could not show the case.
     - serious
     - The AHB-Lite port registers take ``hresetn`` directly as a
       synchronous reset, so they register an address phase from the first
       edge after the release, and ``ahb_hreadyout`` is high from the fall
       of ``hresetn``. A transfer registered while the register block is
       still in reset is held in its data phase with ``ahb_hreadyout`` low
       and served from the edge at which the block leaves reset, which adds
       at most three wait states. The rest of the block keeps its
       synchronized reset.
     - Bench case ``ahb_reset``: ``ahb_hready`` from a model of the
       interconnect's multiplexer with a default slave, ``ahb_hreadyout``
       checked in reset, and a read and a write in the first cycle after
       ``hresetn`` rises, over the synchronizer's phases. It failed on the
       RTL before the fix (write lost, read of stale data, ``ahb_hreadyout``
       low in reset).
     - run (``tb/run.sh --start all``: 33 of 33 runs pass)

   * - P-1
     - The top's drop of 1.7% VDD and 1.5% VSS comes from an analysis that
       feeds each partition's 59.4 mA into the middle of its M6 supply
       straps, and the top's grid is densest exactly there. A real partition
       draws its current along its whole 182 um width, with its window
       macros near both ends, where the top has M7 straps at 5.4 um and bumps
       37.5 to 62.5 um away.
     - serious
     - The project's own drop check (``make ir-spread``) solves the same grid
       twice, once with the current at the strap middles and once spread
       along the M6 pins, with each window macro's share over its own span.
     - Own check on the closing layout (runs/2026-12-21-closure): point
       model 1.83% VDD and 1.94% VSS, spread model 0.76% and 0.84%, worst at
       the partitions' outer ends.
     - run (estimate beside sign-off)
   * - P-2
     - The partition's own 0.42% assumes its M6 pins fed along their whole
       length, and the top's figure takes the partition as a load at one
       line, so the drop along the M6 pins between the top's M7 crossings is
       in neither.
     - moderate
     - The spread model of the own check keeps the M6 pins as metal and feeds
       the current into them along their length, so it counts that drop.
     - As P-1. The spread model's worst 0.84% and the partition's 0.42% sum to
       1.26%, within 3%.
     - run (estimate)
   * - P-3
     - The drop is taken at the workload's activity, one header every 32
       cycles a partition, while one partition may serve one every 16
       cycles. The corner of the power figure and how the timing voltage
       allows for the drop were not stated.
     - moderate
     - The integration notes state the power at the typical corner and that
       the slow corner's 0.63 V leaves 10% below the nominal 0.7 V, of which
       the block takes 3%. The own drop check takes one partition at its full
       rate (``IR_SPREAD_FULL_RATE``). Its standard cells and the 3 mW stated
       for each window macro (15.34 mW) double, while the macros' clock pins
       and leakage (26.16 mW) stay, so it draws 56.84 mW, 1.37 times the
       workload's 41.50 mW, and its sequencer's cells take twice their share
       of the top's power. That bounds the full rate from above.
     - Own check on the closing layout, inputs of commit 5f08c4c
       (runs/2026-12-21-drop-rows), each partition at full rate in turn.
       Point model at worst 17.51 mV (2.50%) VDD and 18.61 mV (2.66%) VSS,
       with partition 3, over the top's 2.5% share, and 2.63% VSS with
       partition 2. Spread model at worst 1.05% (partition 1, VSS). With the
       partition's own 0.42% scaled to about 0.58%, the point model sums to
       3.24% and the spread model to 1.63%. The check now also adds both
       rails (RR-1): with partition 3 at full rate the point model's sum is
       6.31%, over the 6% of both rails, and the spread model's 2.79%
       (runs/2026-12-21-supply-both-rails).
     - open (point model over 2.5% a rail and 6% in sum at full rate)
   * - P-4
     - The plan gave no figures for the top's M5, M6 and M7 straps below the
       mesh, for the straps over the banks or for the pair over each strip.
     - moderate
     - The plan gives them: M5 0.12 um at 2.7 um, M6 0.288 um at 5.4 um, M7
       0.544 um at 10.8 um over the spine, and strip pairs of 0.424 um
       (south) and 0.212 um (north).
     - Own check (runs/2026-12-21-drop-rows), with probes on the ends and
       middle of every supply stripe of each bank. At the workload the worst
       bank pin drop is 3.90 mV (0.56%, bank 0, spread model, VSS) and the
       means are 1.4 to 2.8 mV. With one partition at full rate it is at most
       4.48 mV (0.64%).
     - fixed, run (estimate)
   * - P-5
     - Eight M8 pairs over a partition take 42.2 um against its 41.58 um, so
       the strip's own pair might not fit.
     - moderate
     - The strip pairs exist in the layout at the widths above, and the
       floorplan stage stops if either rail's pair over a strip is missing.
     - Sign-off's grid, routing and drc on the routed top.
     - run
   * - P-6
     - The eight M7 straps over a partition stand 0.072 um apart, and a
       wide-metal spacing rule on M7 would break them.
     - moderate
     - None needed if the deck passes.
     - Sign-off's drc, which samples 145 of the die's 722 windows a run.
     - run (sampled)
   * - P-7
     - A pad 12.5 um from a partition's centre has its edge on a strap's
       centre line, so "every strap whose centre lies under it" is
       ambiguous, and north and south centre bumps land on different numbers
       of straps.
     - moderate
     - The integration notes make the feed points that
       ``signoff/tanana_xfr.bumps.toml`` lists for each bump the requirement,
       so the strap count of each bump is defined by that file.
     - none needed
     - fixed
   * - P-8
     - The integration notes left out the supply the chip must hold, the
       current per rail and bump, the pad's shape and the placement rule, and
       they put the supply pins on M9 where the hand-off table says M8 and
       M9.
     - moderate
     - The notes give 0.651 V at every bump, 369 mA a rail and 14.2 mA a
       bump, square 16 um pads over the listed feed points, and the
       orientations. The hand-off LEF keeps its supply pins to the M9 straps,
       and the 40 nm rail and strap ends at the die edge on M1, M2, M6 and M8,
       which the abstract made pins too, are left to its obstructions.
     - The hand-off LEF's supply pins (``make handoff``).
     - fixed
   * - P-9
     - Mirrored about the x axis the bump map lands every bump on the other
       rail, and the outer pads reach the block's edges.
     - moderate
     - The notes allow R0 and MY only, MY with its own mirrored map, and keep
       other instances' bumps 9 um beyond the north and south edges.
     - none needed
     - fixed
   * - P-10
     - The spine's power density of 1.38 W/mm2 used the old spine height.
     - minor
     - It is 1.32 W/mm2 on the 98.28 um spine.
     - none needed
     - fixed
   * - P-11
     - The channel of 7.182 um and east margin of 0.270 um no longer hold.
     - minor
     - The plan gives 7.236 um and 0.216 um, as the floorplan stage reports.
     - none needed
     - fixed
   * - P-12
     - The two halves' M9 grids might put two straps of one net 0.27 um apart
       at the die's centre.
     - minor
     - None needed: the generator leaves a 4.27 um gap between the west
       half's last VDD strap (184.517 to 186.517 um) and the east half's
       first (190.787 um), with no strap merged.
     - The routed top's M9 shapes.
     - checked
   * - P-13
     - The bump rails do not alternate every 25 um at the centre column.
     - minor
     - The plan gives the 32 um step there.
     - none needed
     - fixed
   * - P-14
     - Electromigration cannot be judged from the plan.
     - minor
     - None. The kit's technology LEF has no DCCURRENTDENSITY,
       ACCURRENTDENSITY or MAXCURRENT entry, as was checked, so no check
       judges current density.
     - The own drop check writes each wire piece's current (at most 13.2 mA,
       on M9, with partition 3 at full rate), with no limit to hold it to.
     - open
   * - RR-1
     - The notes asked the chip to hold every bump at 0.651 V, which leaves
       the block 3% of the supply in all. Cells see both rails' drops: at
       partition 3's pin centre sign-off's drops add to 2.14% on VDD (1.72%
       top, 0.42% partition) and 1.94% on VSS, so cells there would get
       about 0.622 V, below the 0.63 V at which timing is signed off.
     - serious
     - The notes state the chip's requirement as VDD minus VSS at the bumps
       of at least 0.672 V (0.63 V plus 3% of 0.7 V for each rail), with
       the measured worst sum of both rails beside it. The own drop check
       adds both rails, top and partition, at each point and fails over 6%.
     - ``make ir-spread`` on the release layouts
       (runs/2026-12-21-supply-both-rails): 4.61% at partition 3's pin row
       in the point model and 2.01% in the spread model, 6.31% and 2.79%
       with partition 3 at full rate. Its test with a weak partition grid
       fails at 6.55%.
     - fixed; full rate open with P-3
   * - RR-2
     - The Liberty of both levels was written in ``func`` with ``scan_en``
       held at 0, so a chip's timing in ``shift`` finds no arc at
       ``scan_en``. On reading the views, ``scan_in`` and ``scan_out`` did
       have arcs, since the kit's scan flop checks its scan input whatever
       the enable, so only ``scan_en`` lacked them. The hand-off SDC named
       a register inside the block as every delay's reference pin, so it
       could not be read against the views at all.
     - serious
     - One view a corner, written with ``scan_en`` free, serves both modes.
       It equals the ``func`` view in every other arc. The top's sign-off
       reads the partition's new views. Each mode's hand-off SDC gets one
       file a corner for the views, with each delay moved by its reference
       register's arrival. The ``scan_en`` window is carried by its setup
       and hold arcs.
     - The view check of ``make handoff`` at SS and FF in each mode: every
       port has an arc, no endpoint is unconstrained, and the least setup
       slack at SS, +17.7 ps on ``me0_signal_clear_thread[2]``, matches the
       netlist's. The top's sign-off on the new views
       (runs/2026-12-21-release-1.0.1).
     - fixed
   * - RR-3
     - The outputs that a reset forces without a clock edge had no arc in
       the views, so a chip's timing left them unconstrained, and their
       times (up to 749 ps at SS) had been measured by hand.
       ``ingress_written`` and ``egress_valid`` are forced too, which the
       notes did not say.
     - moderate
     - The top's views carry clear and preset arcs from ``rst_n`` and
       ``hresetn`` to the 14 outputs, and recovery arcs on both resets. The
       notes take the times from the views. In the partition the reset
       reaches its ready outputs through gates only, so its arcs stay
       combinational.
     - The view check lists the 14 reset-to-output arcs with their times:
       749.4 ps at SS and 423.8 ps at FF at most, within 1 ps of the routed
       netlist without a driver at the port (748.8 ps and 423.3 ps).
     - fixed
   * - RR-4
     - The banks and window macros have typical views only and are timed at
       SS with a late derate of 1.10 and at FF with an early derate of 0.90.
       The kit's BUFx4 is 1.41 times as slow at SS and 0.755 times as fast
       at FF. The bank read into a push station has +33.3 ps in flat timing.
     - moderate
     - The plan and the notes give how far the macro derates may move with
       setup and hold closed, beside the kit's ratios, and the README lists
       the risk with the change that would remove it.
     - ``make macro-derate`` on the release layouts
       (runs/2026-12-21-macro-derate): banks 1.25 late and 0.13 early, window
       macros 2.25 and 0.08, at each level and flat. At 1.41 the bank 7 read
       into partition 0's station misses by 34.3 ps.
     - open (setup does not close at the kit's ratio)
   * - RR-5
     - The partition's Liberty gave its cell area, not its outline, so a
       chip's area accounting counted it at about half.
     - minor
     - Every view gives its outline's area: 7,568.974 um2 for the partition
       and 69,013.555 um2 for the top.
     - The hand-off Liberty of both levels (``make handoff``).
     - fixed
   * - RR-6
     - Half of the top's 53,763 routed cells were inserted buffers: 4,275
       hold buffers on scan links stitched before the clock tree across
       2,929 changes of clock net, 907 cells on ``scan_en`` repaired at the
       functional period, clock inverters used as data repeaters, and
       repeaters placed on estimated wires and never recovered where routed
       slack was 127 ps.
     - moderate
     - The chains are stitched again after the tree, one leaf net after
       another. ``scan_en`` gets a tree built for slew and load. Signal
       wires are priced on M6 and M5, and the repeaters of nets with few
       loads and 100 ps of slack come out after the tree unless a slew
       limit would break. Clock inverters stay off data nets.
     - Buffer census and power by class before and after, with sign-off
       (runs/2026-12-21-release-1.1).
     - fixed
   * - RR-7
     - The partition's budgets were the times that the top took, which the
       top's repair changed each round, so they could not converge (single
       budgets moved 136 ps between rounds 3 and 4).
     - moderate
     - Each boundary path's slack is split evenly between the levels with
       a guard band of 20 ps, frozen from the release 1.0 layouts. The top's
       layout is held to its setup share at the spine pins. The partition
       stays on the round-3 budgets that it is signed off on, and a check
       shows that it meets the allocation too.
     - ``make allocation-check`` and ``make budget-check`` on the final
       layouts (runs/2026-12-21-release-1.1, runs/2026-12-22-release-1.2).
     - open (release 1.2 meets the measured budgets in both modes, but
       misses the allocation in ``func`` by 22.2 ps of setup at
       ``scan_in[0]``, 8.2 ps of output hold at ``cmd_tag[1]`` and 6.2 ps
       of hold at ``me_signal_wait_mask[10]``)
   * - RR-8
     - Clock spread was 92.9 ps against 100 ps at SS, tree building varied
       strongly between placements, and banks 6 and 7 led the top's flops
       by 4 ps where 40 ps was planned.
     - minor
     - Each bank pair is fed from the centre node through a feed buffer
       in its pin channel and a pair buffer, and pad stages set its lead
       after the register tree, at a target of 25 ps. The balance of the
       top's flops against the partitions no longer allows for banks on
       the register tree.
     - ``make clock-report`` at SS, TT and FF (runs/2026-12-21-release-1.1).
     - fixed
   * - PC-1
     - The power by class of the release 1.0 top gave 27.0 mW of its own
       44.0 mW to the banks' clock pins, charged at every edge while a bank
       is enabled in 23% of the cycles of the workload.
     - minor
     - Each bank's clock passes a clock gate in ``xfr_bank_ram``, opened by
       ``bank_enable``, the request register output that also drives
       ``ce_in``, and by ``scan_en`` in shift. An idle bank does nothing at
       the edge and holds its read data, so the function does not change.
     - The locked bench with mutants and coverage (30 of 30, 20 of 20,
       99.3% of lines, 99.2% of branches, 8.000 cycles a packet, 13 cycles
       of read latency), ``make equiv-top``, and power by class
       (runs/2026-12-21-release-1.1).
     - fixed

   * - R11-1
     - The banks and window macros have typical views only, and every level
       timed them at SS with a late derate of 1.10, the least that sign-off
       accepts. At the kit's ratio (1.41 for ``BUFx4_ASAP7_75t_R`` at SS,
       with the cells' 5%: 1.481) the bank 0 read into partition 1's push
       station missed by 60.9 ps on the release 1.1 top, over a bank read
       net of 365 um without repeaters (352 ps of wire delay).
     - serious
     - Both levels' constraints time the typical-only macros at 1.481 late
       at SS and 0.717 early at FF, in the layout as in sign-off. Each bank
       read net takes two held repeaters at placement, the far one midway
       between its load groups. The recovery keeps the repeaters whose
       removal would miss setup, and the banks lead by 15 ps. Flat timing
       takes the macros' derates from the constraints too.
     - Sign-off of both levels at the release bars, flat timing and
       ``make macro-derate`` on the release 1.2 layouts
       (runs/2026-12-22-release-1.2): the bank read +32.1 ps at the top and
       flat, banks closing up to 1.621.
     - fixed
   * - R11-2
     - The partition's ``shift`` constraints gave every port the tester's
       least delay of 0, but the spine ports are driven by the same top
       registers in ``shift`` as in ``func``. Against the budgets measured
       on the release 1.1 top, ``shift`` hold at FF missed by 4.8 ps on
       five ``push_data`` inputs and by 0.4 ps on ``scan_in[1]``.
     - moderate
     - The spine ports' least delays and hold-side drivers are measured on
       the top in ``shift`` as in ``func`` and written into the budgets'
       ``shift`` section. The microengine and scan ports keep the tester's
       budget.
     - ``make budget-check`` on the release 1.2 layouts
       (runs/2026-12-22-release-1.2): ``shift`` hold at FF +9.7 ps.
     - fixed
   * - R11-3
     - The top's views read ``egress_data[99]`` at -4.5 ps at SS, where
       sign-off passes it by +49.4 ps, and ``make check-views`` passed the
       negative slack. The views' constraints moved each output delay by the
       reference register's early arrival for its largest delay, while
       sign-off's timer takes the late one: 51.5 ps of the gap, of which
       about 37 ps are the derates on the shared clock path. A further 5.5 ps
       came from another reference register and the clock port's driver.
     - moderate
     - The views' constraints move every port delay by the reference's
       arrival on the delay's own side, choose the reference at each corner
       alone, and lower the bounds without clock latency by the latency
       that the views hold. ``make check-views`` lists each port's slack
       beside sign-off's and fails on a negative slack, on a view more than
       15 ps above sign-off and on a sign-off report that is missing or
       older than the views' inputs.
     - ``tests/test_check_views_signoff.py``, which fails on a view slowed by
       300 ps, and the view check on the release 1.1 layouts with the new
       constraints, and on the release 1.2 layouts
       (runs/2026-12-22-release-1.2), where no port is negative but three
       inputs read hold at SS up to 15.7 ps above sign-off, over the 15 ps
       allowed.
     - open (views above sign-off by 15.1 to 15.7 ps on three inputs' hold
       at SS)

The reviews also recomputed figures that held. Sustained traffic loads each
used bank at 50% or less, and the pin counts fit every edge. After R2-3
the read latency is 12 cycles aligned and 13 at worst, within 14.

Risks noted without a shown failure:

.. list-table::
   :header-rows: 1
   :widths: 55 35 10

   * - Risk
     - Check
     - State
   * - The top's hold buffers (about 1,100 bank input pins with 50 ps of hold,
       plus scan shift) are estimated at 9 to 12% of its cell area, near the
       10% limit. The bank clock pins may lead the top's flops for this
       reason.
     - Hold-buffer share script on the final top netlist.
     - 2.2% on the routed top (make checks)
   * - A partition of 177 x 38 um may land slightly above 56% at the
       floorplan.
     - The partition floorplan sizes the core from the synthesized area,
       and scripts/check_floorplan.py holds it to 56%.
     - written
