Banks at the ends of the spine
==============================

The first routing of the top stopped with overflow across the spine (review
row L-1). These runs move the banks and the hub logic until global routing of
the top converges, and then route it in detail. Every run starts from the same
synthesized netlist and the routed partition views. You can repeat the last
one with ``make eco-top``.

Cause
-----

Over a bank only M6 runs east to west, because the banks block M1 to M4 and
M5 and M7 run north to south. With the banks around the centre, every bank's
read and write buses and every station bus crossed the banks near the centre,
3,751 nets against about 2,100 tracks. A bus per station along the spine, the
fix first planned, would still have put about 1,700 nets over a bank.

Fix
---

The banks now stand as a group of four at each end of the spine, 10.8 um from
the die edge, and the hub between the groups holds every requester, the
arbiters, the request registers and the crossbar. Only the banks' own buses,
the edge ports and the west partitions' push buses cross a bank. The RTL is
unchanged. Each step below was judged on a global route of the placed top,
with the nets counted across a cut through each bank by their driver.

.. list-table:: Global route of the placed top
   :header-rows: 1

   * - Step
     - Overflow (tracks)
     - Busiest cut through a bank (nets)
   * - Banks around the centre (before)
     - 63,925
     - 3,751
   * - Banks at the ends, station multiplexers in the thin bands, east pull
       buffers held at the hub's east end
     - 33,977
     - 4,310 (in the hub, pull slots)
   * - Multiplexers in the hub, pull buffers beside their read multiplexers
     - 948
     - 1,680
   * - Bank nearest the hub turned to face it
     - 0
     - 1,425

The second step showed two faults of the regions. A station multiplexer takes
the read data of all eight banks, and in the ten-row band under the push pins
its wires spilled into the edge strip beyond the partition. The east pull
buffers, held at the hub's east end apart from the multiplexer that reads
their eight slots, sent 2,048 slot wires to the centre. The third step left
the west group's inner bank with its pins facing away from the hub, so that
its own bus crossed it, as the third review of the plan also found (R3-1).

Detailed routing
----------------

A first full pass repaired timing on the global routes before detailed
routing. There the bank reads to the push stations read -253.6 ps at SS, and
the repair of 1,778 buffers and 3,368 hold buffers crowded the west end of the
hub until global routing failed again. An experiment that routed the same
clock tree database in detail without that repair and extracted it read
-44.8 ps at SS on the worst station path and -9.2 ps of hold at FF, so the
global routes overstate these long paths by about 200 ps. Repair now waits for
the extracted wires, in a timing ECO on the routed top (``flow/top/eco.tcl``).

The same experiment left 28,119 routing violations, 23,000 of them at the west
end of the hub, where ingress, egress and the station multiplexers were packed
against the mouth of the hub at a density of 0.65. With a soft blockage over
the first 16.2 um of each end of the hub and the regions at 0.5 (0.3 for the
multiplexers, 0.35 for ingress and egress), detailed routing fell to 3,846
violations, in the multiplexer and register regions.

The stations of partitions 0 and 2 now stand with their multiplexers in the
hub, because their push pins lie over the west group. In the band the bank
read from the east group ran about 370 um in one cycle. The banks' clock
buffers now take their input from tree nets within 200 um and aim 40 ps ahead
of the top's flops. Within 100 um the outer pairs could only reach tree nets
that left them 15 to 44 ps behind their target.

Two more changes closed the routing. Global routing of these placements ended
between 0 and 547 tracks short at the west group's inner bank, where about
1,450 nets meet about 1,600 usable tracks. The port-buffer strips between the
partitions and the die edge went from 16 rows to 8, which gives the bands over
the banks 4.32 um more, and global routing then converged with no overflow.
Detailed routing still left 9,304 violations in the bands at the hub's west
end, where the ingress queue, the egress output slots and the west stations
met the group's buses. With the ingress queue moved into the column at the
west edge of the die, beside its ports, detailed routing fell from 26,178
violations to 8 in four rounds. Its last 34 were ends of the M7 supply straps
9 nm outside the die, which the power grid now trims.

.. list-table:: The routed top (make eco-top, commit 47ece6e)
   :header-rows: 1

   * - Figure
     - After routing
     - After the timing ECO
   * - Routing violations
     - 0
     - 0
   * - Setup at SS, worst and total (ps)
     - -21.4, -161.5 (16 endpoints)
     - -12.8, -98.1 (15 endpoints)
   * - Hold at FF, worst (ps)
     - +5.4
     - +9.4
   * - Setup at FF, hold at SS (ps)
     - +157.5, +29.4
     - +161.7, +29.6
   * - Clock spread at SS and FF (ps)
     - 90.3, 65.0
     - 90.4, 65.0
   * - Latest clock arrival at SS (ps)
     - 407.4
     - 407.5
   * - Hold buffers, share of cell area
     - 2.2%
     - 2.5%

The global routes read -77.2 ps at SS on the same database that reads -21.4 ps
once extracted. The ECO resized or added 564 cells and routed 1,091 nets again.
Its 15 misses are the ``meP_signal_clear_thread``, ``meP_signal_clear_valid``
and ``meP_cmd_valid`` inputs into the partitions (-12.8 ps at worst) and one
push station bit (-5.3 ps). An input's budget counts from the mean late arrival
at the top's registers (404 ps), while the partition's pin is clocked on the
early side of its own branch, so the two clock paths' derates take about 20 ps
that the partition's own budget of 356 ps leaves to the top. The measured
budgets count them, and the partition is not rebuilt to them yet. The station
bit's path runs from the crossbar's owner register through a chain of ten
buffers that spreads it over 768 multiplexer gates.

Flat timing and clock report
----------------------------

``make flat-timing clock-report`` on this top and the routed partition, both
with extracted wires, gives the figures below. In flat timing the port budgets
count from the register nearest the mean arrival over both levels, a partition
register at 337.6 ps early at SS, so the ``meP_`` inputs pass there (+4.1 ps)
and the ``egress_data`` outputs fail. Their register sits at the west end of
the hub, 120 um from the ports, behind a clock gate whose flops arrive 30 ps
after the mean.

.. list-table:: Flat timing, ps
   :header-rows: 1

   * - Mode, corner
     - Setup worst
     - Setup TNS
     - Failing endpoints
     - Hold worst
   * - func SS
     - -20.5
     - -182.5
     - 20 (``egress_data`` outputs)
     - +29.6
   * - func FF
     - +156.7
     - 0
     - 0
     - +9.4
   * - shift SS
     - +4,678.8
     - 0
     - 0
     - +29.6
   * - shift FF
     - +4,811.3
     - 0
     - 0
     - +9.4

The single-cycle paths read +119.5 ps (request register to bank pins), +5.2 ps
(bank read to the worst push station, partition 1's) and +83.7 ps (grant loop)
at SS. Across both levels the clock spread is 90.4 ps at SS, 73.4 ps at TT and
65.1 ps at FF, against 100 ps, and the latest arrival 407.7 ps against 595 ps.

Balance for the routed tree
---------------------------

The clock tree stage balances the top's flops against the partition flops
before the bank buffers are hung on the register tree. Those buffers, the
repair and the extracted wires then brought the top's flops 15 to 19 ps later
than the balance read (+171.4 ps after the partition pins against L of
162.9 ps), so the input budgets of the ``meP_`` ports, which count from the
top's mean arrival, lost that much. The balance now aims 17 ps early and adds
no pad ahead of the register root.

Power grid over the strips
--------------------------

The first whole sign-off run of the routed top failed only in ``ir``: 8.2% of
VDD drop at the far end of the south strip and 7.5% of VSS at a partition. The
8-row strips lay between the slots of the M8 mesh, so the port buffers there
were fed along the M6 straps from the channel between the partitions. Each
strip now has an M8 strap pair of its own.

.. list-table:: The routed top after both changes (make eco-top, commit 2dfd11d)
   :header-rows: 1

   * - Figure
     - Value
   * - Routing violations
     - 0
   * - Setup at SS, the flow's extraction, after the ECO
     - -2.2 ps on 2 endpoints
   * - Setup at SS and hold at FF, sign-off
     - +2.7 ps, +9.3 ps
   * - Flat timing, func at SS (setup, hold) and FF (hold)
     - +0.7 ps, +30.2 ps, +9.8 ps
   * - Flat timing, shift at SS and FF (worst hold)
     - +30.2 ps, +9.8 ps
   * - Clock spread across both levels at SS, TT, FF
     - 78.8, 58.5, 49.3 ps
   * - Latest clock arrival at SS, TT, FF
     - 382.6, 298.7, 254.2 ps
   * - Bank read to the worst push station, grant loop, request register to bank pins (flat, SS)
     - +14.9, +16.8, +103.7 ps
   * - Hold buffers, share of the top's cell area
     - 2.2%
   * - Static drop, sign-off (limit 2.5%)
     - VDD 5.5%, VSS 6.8%, both at a partition

In the sign-off drop the partitions' own current, 41.6 mW each, enters the
top's grid at the M6 supply straps nearest each partition's centre, where the
M6 segments carry up to 4 mA each, so the worst drop is at those points (38.6
mV on VDD, 47.5 mV on VSS). The partition spreads that current over eight M6
straps across its width. On the top's own cells the worst drop is 17.8 mV on
VDD (2.5%, north strip) and 32.2 mV on VSS (4.6%, south strip), where the
nearest ground bumps lie 41 um away, because the ground bumps take only three
of the seven 25 um rows of the bump grid.

A trial with the M7 straps over the partitions at 2.7 um in place of 5.4 um,
routed and checked by sign-off's ``ir`` alone, brought the drop to 4.3% on
VDD and 5.8% on VSS, still at the partitions. It also raised the hold buffers
from 2.2% to 3.9% and the clock spread from 78.8 to 88.9 ps, so it was not
kept.

What was not run
----------------

The partition was not rebuilt to the measured budgets, and the power grid was
not changed further for the drop at the partitions and in the strips.
