Bump plan and grid for the top's static IR drop
===============================================

The routed top failed sign-off's ``ir`` check with 5.5% of drop on VDD and
6.8% on VSS against 2.5%. These runs find where that drop accrues, replace the
bump plan and the upper grid, and route the top again. Every run starts from
the same synthesized netlist and the same routed partition, whose own grid is
unchanged. You can repeat the kept run with ``make eco-top`` and
``signoff run signoff/tanana_xfr.toml --only ir``. The banks and window macros
have typical views only, so every power and drop figure is an estimate.

Where the drop accrued
----------------------

The sign-off run of the old grid (``ir/VDD.current.csv`` and its script) shows
how the drop analysis treats a partition. It gives each partition 41.6 mW, the
figure of the partition's own sign-off, which is 59.4 mA at 0.7 V. That current
enters the top's grid at one node on each of the partition's sixteen M6 supply
straps, at the middle of the strap (x = 91.017 um in a west partition), and
nowhere else along their 181 um. The M6 segments that leave those nodes carry
exactly 59.4 mA on each net, up to 4.5 mA (VDD) and 6.5 mA (VSS) each. A real
partition draws the same current across its whole area through its own grid.

The voltage file gives only cell and block terminals, so the drop along the
grid was rebuilt from the current file, in an analysis of this run that is not
part of the flow. Each segment's resistance comes from the routed layout's
strap widths and via cut counts at the sheet and cut resistances in the
sign-off script (0.38 ohm a square on M6, 0.401 on M7 to M9, 8.2 ohm a cut on
V6 and V7, 6.3 on V8). The network above M5 was then solved with the file's own
currents into M5 and into each partition as its loads. The rebuilt drop at the
worst partition terminal is 37.4 mV on VDD and 47.8 mV on VSS, against
sign-off's 38.6 and 47.5 mV. The table splits it by level. The partition's own
current is solved alone and split by the power that each level dissipates, and
the other loads add their share by superposition.

.. list-table:: Worst partition terminal, old grid (partition 2), mV
   :header-rows: 1

   * - Part of the drop
     - VDD
     - VSS
   * - M6 pins, from the strap's middle to the M7 vias
     - 16.9
     - 15.5
   * - V6
     - 0.7
     - 0.8
   * - M7
     - 2.4
     - 2.7
   * - V7
     - 0.5
     - 0.6
   * - M8
     - 10.9
     - 10.0
   * - V8
     - 0.7
     - 0.8
   * - M9 to the bump feed points
     - 3.3
     - 13.7
   * - Partition's own current, total
     - 35.4
     - 44.0
   * - Other loads' current
     - 2.0
     - 3.8
   * - Rebuilt drop (sign-off's figure)
     - 37.4 (38.6)
     - 47.8 (47.5)

Half of the drop lay in the partition's own 0.288 um M6 pins, between their
middle and the nearest M7 straps 2.5 and 2.9 um away. Most of the rest was M8
and M9 carrying the current sideways and up to bumps 21 to 34 um away. The
nearest ground bumps sat on the partitions' inner edges, which is why VSS lost
13.7 mV in M9. The vias took under 2 mV on either net.

Bump plan
---------

The plan now follows the floorplan. Each rail has 26 bumps with 16 um pads, on
four rows 46.6 um apart, with VDD and VSS alternating every 25 um along a row,
so both rails are on every row. At each column the rail changes from one row to
the next, so bumps of one rail stand at least 50 um apart. The outer rows run
through the partitions' centres, where a VDD and a VSS bump stand 12.5 um
either side of each partition's pin centre. Their other bumps sit 8 um from the
die edge, where the pads cover the port-buffer strips. The west and east halves
are mirrored about the middle of the die, where one more bump closes the gap.
The floorplan stage checks the distances and the equal counts, and stops where
a rule is broken. A pad feeds every M9 strap of its rail whose centre lies
under it, with a feed point every 2 um along the strap under the pad, which
sign-off takes as 2 um squares that cover the strap under the pad. The
integration notes state the plan as the block's requirement on the chip.

.. list-table:: Bump plans
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bumps, VDD and VSS
     - 32, 21
     - 26, 26
   * - Rows with both rails
     - 0 of 7
     - 4 of 4
   * - Nearest VDD and VSS bump to a partition's pin centre
     - 22.6 um, 20.8 um (VSS on the partition's inner edge)
     - 12.5 um, 12.5 um
   * - Nearest ground bump to the south strip
     - 41 um
     - pad over the strip
   * - Feed points on VDD and VSS
     - 64, 42 (one a strap at the bump centre)
     - 592, 560 (the strap under the pad)

Grid
----

The grid was sized from the table above (``flow/top/pdn.tcl``). The partition
pins' middle, their row pitch and the rails' order are read from the placed
partitions.

- M7 over each partition: eight 0.544 um straps, VDD and VSS alternating at a
  0.616 um pitch, stand over the pin centre, which lies midway between a VDD and
  a VSS strap. Every M6 pin row gets a V6 array of 28 cuts 0.31 um from the
  centre on each net. The other straps keep their 5.4 um pitch and end about
  4.5 um from the group on each side.
- M8 over the partitions: one pair a pin row, 1.7 um wide, the lower pin's net
  just below the row and the upper pin's net just above it, so the M7 run from
  pin to strap is 0.31 um on both nets. Over the spine, 2 um pairs every 6 um
  (they were 2 um and 1.2 um every 8 um). The generator fits a narrower pair of
  both nets over each strip, and the floorplan stage checks that both are there.
- M9: 2 um straps (1.6 um before), a VDD and a VSS strap 1.5 um either side of
  each partition's pin centre and pairs every 6 um from there (every 8 um
  before), mirrored for the east half.
- Via arrays: V6 and V7 at a 78 nm cut pitch and V8 at 114 nm, as before, which
  gives 28 cuts at each pin crossing, up to 182 on V7 and up to 306 on V8.

.. list-table:: The kept grid, rebuilt the same way (partition 3, the worst), mV
   :header-rows: 1

   * - Part of the drop
     - VDD
     - VSS
   * - M6 pins
     - 2.0
     - 1.8
   * - V6
     - 0.8
     - 0.8
   * - M7
     - 1.1
     - 1.1
   * - V7
     - 0.4
     - 0.4
   * - M8
     - 5.1
     - 4.8
   * - V8
     - 0.5
     - 0.5
   * - M9 to the bump feed points
     - 1.2
     - 1.3
   * - Other loads' current
     - 0.6
     - 0.2
   * - Rebuilt drop (sign-off's figure)
     - 11.7 (12.0)
     - 10.8 (10.7)

In the new sign-off files the partition's current still enters at the middle
of each pin, now next to a V6 array. M8 is left as the largest part, carrying
each pin row's current 7.5 um sideways to the first M9 strap under a pad.

M7 tracks, hold buffers and clock spread
----------------------------------------

The earlier trial with M7 straps at 2.7 um over the partitions raised the hold
buffers from 2.2% to 3.9% and the spread from 78.8 to 88.9 ps. The top routes
almost nothing on M7 over the partitions, 166 um of signal wire (four nets that
cross partition 0 to the north strip) on the old grid and 177 um on the new
one, and no clock wire. The spine's M7 straps did not change. So no net lost
its tracks to the straps over the partitions.

The hold buffers that rose are scan-shift buffers in the hub. In the new run
the 3,692 hold buffers (2,191 before) feed 2,088 scan inputs (1,502 before) and
161 data inputs (176 before), most of them at the sequencers. Any change of the
grid moves the placement. The control run below kept the old M7 and changed
only M8 and M9, which no signal uses, and still moved 16,401 cells by more than
1 um and came to 3.6% of hold buffers and 92.5 ps of spread. The hold buffers
and the spread therefore vary from one placement to the next by about as much
as the trial moved them, and the new grid is not their cause. Both stay within
their limits (10% and 100 ps).

Results
-------

.. list-table:: Routed top, sign-off's ``ir`` and the flow's reports
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid (kept)
     - New grid, M9 repeated at the pin centre
     - Control: old M7, new M8 and M9
   * - Static drop, VDD (limit 2.5%)
     - 5.5%, 38.6 mV
     - 1.72%, 12.0 mV
     - 1.78%, 12.5 mV
     - not run
   * - Static drop, VSS
     - 6.8%, 47.5 mV
     - 1.53%, 10.7 mV
     - 1.81%, 12.7 mV
     - not run
   * - Worst point
     - partition 2 pin centre (both)
     - partition 3 pin centre (both)
     - partition 0 pin centre (both)
     -
   * - Setup at SS after the ECO, worst
     - -2.2 ps
     - +7.8 ps
     - +7.8 ps
     - +3.5 ps
   * - Hold at FF after the ECO, worst
     - +9.8 ps
     - +9.9 ps
     - +9.9 ps
     - +9.6 ps
   * - Sign-off ``slack``, worst setup and hold
     - +2.7 ps, +9.3 ps
     - +4.0 ps, +7.4 ps
     - not run
     - not run
   * - Hold buffers, share of the top's cell area
     - 2.2%
     - 3.7%
     - 3.7%
     - 3.6%
   * - Clock spread at SS, FF
     - 78.8, 49.3 ps
     - 75.6, 54.7 ps
     - 75.6, 54.8 ps
     - 92.5, 66.2 ps
   * - Global route overflow, routing violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The third run moved the second M9 strap of each net to the inner edge of its
bump pad, 4.5 um past the strap beside the pin centre, and read 0.06 to 0.28
points more than the kept grid, so it was not kept. Its layout was otherwise
the same as the kept one.

The first check of the kept grid read 0.70% and 0.77%, because that build
folder held no sign-off report of the partition and the partitions' 41.6 mW was
left out (92.6 mW in all against 258.5 mW). The figures above come from a run
that found the partition's report.

The feed points stand for each pad along the whole length of strap under it.
With one point a strap at the bump centre instead (74 on VDD and 70 on VSS, as
the old file had), the same layout reads 2.27% on VDD (15.9 mV) and 2.03% on
VSS (14.2 mV), both at partition 3's pin centre, so the grid meets the limit
under either reading of the pad.

What was not run
----------------

The whole sign-off and flat timing were not run on the new grid. Sign-off's
``routing``, ``grid``, ``macros``, ``slack``, ``drc`` and ``lvs`` checks pass
on it, with no router violation, open or short. The ``drc`` deck ran on 145 of
the die's 722 windows, the sample that the check draws. The changed power plan
has not had its design review yet. With both rails within the limit, the
pending row for ``tanana_xfr:ir`` now has nothing failing under it.
