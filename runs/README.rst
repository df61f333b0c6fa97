Runs
====

Each row is one run of a level. Slacks are at the slow corner (SS, 0.63 V,
100 C) with the derates and clock uncertainty of the constraints. Synthesis
rows give the estimate of synthesis under ideal clocks, and placement rows are
timed on placed wires with ideal clocks. Area counts standard cells and
macros. A dash marks a figure that the stage does not reach. From the clock
tree on, the hold column gives the worst corner, named in parentheses.
Sign-off rows take their figures from the sign-off report, whose area leaves
out the tap cells.

.. list-table::
   :header-rows: 1

   * - Date
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 2026-12-20
     - xfr_partition
     - synthesis
     - -3
     - \-
     - \-
     - \-
     - \-
     - 3,351
     - `first synthesis <2026-12-20-first-synthesis.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - synthesis
     - -131
     - \-
     - \-
     - \-
     - \-
     - 15,492
     - `first synthesis <2026-12-20-first-synthesis.rst>`_
   * - 2026-12-20
     - xfr_partition
     - placement
     - +48
     - 0
     - +26
     - \-
     - \-
     - 3,855
     - `first placement <2026-12-20-first-placement.rst>`_
   * - 2026-12-20
     - xfr_partition
     - placement
     - +39
     - 0
     - +27
     - \-
     - \-
     - 3,861
     - `first placement <2026-12-20-first-placement.rst>`_
   * - 2026-12-20
     - xfr_partition
     - placement, 182 um wide, 48 flop bytes
     - +37
     - 0
     - \-
     - \-
     - \-
     - 4,651
     - `top placement <2026-12-20-top-placement.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - placement
     - -57
     - -435
     - \-
     - \-
     - \-
     - 49,712
     - `top placement <2026-12-20-top-placement.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - placement
     - +28
     - 0
     - \-
     - \-
     - \-
     - 49,745
     - `top placement <2026-12-20-top-placement.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - clock tree
     - +0.5
     - 0
     - +5.2 (FF)
     - \-
     - \-
     - 50,160
     - `top clock and route <2026-12-20-top-clock-and-route.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - global route, stopped
     - \-
     - \-
     - \-
     - 79,713 tracks
     - \-
     - 50,160
     - `top clock and route <2026-12-20-top-clock-and-route.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - placement, blocks on the tracks, routed views
     - +39
     - 0
     - \-
     - \-
     - \-
     - 49,947
     - `top tracks and budgets <2026-12-20-top-tracks-and-budgets.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - clock tree
     - +5.5
     - 0
     - +10.0 (FF)
     - \-
     - \-
     - 50,331
     - `top tracks and budgets <2026-12-20-top-tracks-and-budgets.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - global route, stopped
     - \-
     - \-
     - \-
     - 63,925 tracks
     - \-
     - 50,331
     - `top tracks and budgets <2026-12-20-top-tracks-and-budgets.rst>`_
   * - 2026-12-20
     - xfr_partition
     - clock tree
     - +3.0
     - 0
     - +9.8 (FF)
     - \-
     - \-
     - 4,763
     - `partition route <2026-12-20-partition-route.rst>`_
   * - 2026-12-20
     - xfr_partition
     - routing
     - +25.0
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 4,826
     - `partition route <2026-12-20-partition-route.rst>`_
   * - 2026-12-20
     - xfr_partition
     - sign-off, M5 straps at 5.4 um, failed
     - +21.8
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 4,781
     - `partition route <2026-12-20-partition-route.rst>`_
   * - 2026-12-20
     - xfr_partition
     - sign-off, SIGNOFF PASS
     - +35.4
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 4,779
     - `partition route <2026-12-20-partition-route.rst>`_
   * - 2026-12-20
     - flat, both levels
     - top clock tree, wires estimated
     - -2.1
     - -12.6
     - +10.0 (FF)
     - \-
     - \-
     - \-
     - `flat timing <2026-12-20-flat-timing.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - global route, banks at the ends, stopped at the repair
     - -253.6
     - -33,179.1
     - -42.7 (FF)
     - 0 tracks (4,875 after repair)
     - \-
     - \-
     - `top floorplan ends <2026-12-20-top-floorplan-ends.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - detailed route, hub crowded
     - -44.8
     - -147.9
     - -9.2 (FF)
     - 1 track
     - 3,846
     - \-
     - `top floorplan ends <2026-12-20-top-floorplan-ends.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - routing, ingress at the west edge
     - -21.4
     - -161.5
     - +5.4 (FF)
     - 0 tracks
     - 0
     - 49,801
     - `top floorplan ends <2026-12-20-top-floorplan-ends.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - timing ECO on the routed top
     - -12.8
     - -98.1
     - +9.4 (FF)
     - 0 tracks
     - 0
     - 49,832
     - `top floorplan ends <2026-12-20-top-floorplan-ends.rst>`_
   * - 2026-12-20
     - flat, both levels
     - both levels routed and extracted
     - -20.5
     - -182.5
     - +9.4 (FF)
     - \-
     - \-
     - \-
     - `top floorplan ends <2026-12-20-top-floorplan-ends.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - sign-off, slack met, failed in ir (8.2% VDD in the south strip)
     - \-
     - 0
     - \-
     - 0 tracks
     - 0
     - \-
     - `top floorplan ends <2026-12-20-top-floorplan-ends.rst>`_
   * - 2026-12-20
     - tanana_xfr
     - timing ECO, M8 straps over the strips
     - -2.2
     - -4.3
     - +9.8 (FF)
     - 0 tracks
     - 0
     - 49,620
     - `top floorplan ends <2026-12-20-top-floorplan-ends.rst>`_
   * - 2026-12-20
     - flat, both levels
     - both levels routed and extracted, after the balance
     - +0.7
     - 0
     - +9.8 (FF)
     - \-
     - \-
     - \-
     - `top floorplan ends <2026-12-20-top-floorplan-ends.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - timing ECO, bump plan and grid at the partitions' pin centres, sign-off ir 1.72% VDD and 1.53% VSS
     - +7.8
     - 0
     - +9.9 (FF)
     - 0 tracks
     - 0
     - 50,025
     - `top IR <2026-12-21-top-ir.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - timing ECO, second M9 strap moved to the pad edge, sign-off ir 1.78% and 1.81%, not kept
     - +7.8
     - 0
     - +9.9 (FF)
     - 0 tracks
     - 0
     - 50,024
     - `top IR <2026-12-21-top-ir.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - timing ECO, control with the old M7 and the new M8 and M9
     - +3.5
     - 0
     - +9.6 (FF)
     - 0 tracks
     - 0
     - 49,923
     - `top IR <2026-12-21-top-ir.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - timing ECO, spine pins toward the hub, east partitions mirrored
     - +3.4
     - 0
     - +9.5 (FF)
     - 0 tracks
     - 0
     - 49,637
     - `top cuts <2026-12-21-top-cuts.rst>`_
   * - 2026-12-21
     - xfr_partition
     - routing, measured budgets
     - +28.8
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 4,774
     - `partition budgets <2026-12-21-partition-budgets.rst>`_
   * - 2026-12-21
     - xfr_partition
     - sign-off, measured budgets, failed in hold (shift), stopped
     - \-
     - 0
     - -17.3 (FF, shift)
     - 0
     - 0
     - \-
     - `partition budgets <2026-12-21-partition-budgets.rst>`_
   * - 2026-12-21
     - xfr_partition
     - routing, shift hold repaired in layout
     - +33.7
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 4,791
     - `partition budgets <2026-12-21-partition-budgets.rst>`_
   * - 2026-12-21
     - xfr_partition
     - sign-off, measured budgets, failed only in record
     - +53.1
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 4,744
     - `partition budgets <2026-12-21-partition-budgets.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - own static drop check on the routed top, point model 1.84% VDD and 1.95% VSS, spread model 0.77% and 0.84%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `top IR spread <2026-12-21-top-ir-spread.rst>`_
   * - 2026-12-21
     - xfr_partition
     - sign-off, budgets round 3, spine pins toward the hub, SIGNOFF PASS
     - +32.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 3,576
     - `closing build <2026-12-21-closure.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - sign-off, clock gates balanced, new grid, AHB-Lite reset change, SIGNOFF PASS
     - +16.2
     - 0
     - +7.6
     - 0 tracks
     - 0
     - 8,066
     - `closing build <2026-12-21-closure.rst>`_
   * - 2026-12-21
     - flat, both levels
     - both levels routed and extracted, func and shift at SS and FF
     - +17.3
     - 0
     - +8.8 (FF)
     - \-
     - \-
     - \-
     - `closing build <2026-12-21-closure.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - sign-off, first release run, top synthesized without the partition's view, failed in clocks, electrical and record
     - +12.9
     - 0
     - +7.8
     - 0 tracks
     - 0
     - 8,917
     - `first release run <2026-12-21-release-first.rst>`_
   * - 2026-12-21
     - xfr_partition
     - sign-off, release run (``make signoff`` from a fresh clone), SIGNOFF PASS, and PASS at the release bars
     - +32.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 3,576
     - `release run <2026-12-21-release.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - sign-off, release run (``make signoff`` from a fresh clone), SIGNOFF PASS, and PASS at the release bars
     - +16.2
     - 0
     - +7.6
     - 0 tracks
     - 0
     - 8,066
     - `release run <2026-12-21-release.rst>`_
   * - 2026-12-21
     - flat, both levels
     - release run, func and shift at SS and FF
     - +17.3
     - 0
     - +8.8 (FF)
     - \-
     - \-
     - \-
     - `release run <2026-12-21-release.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - own static drop check, both rails with the partition's own drop, point model 4.61% and spread model 2.01% (limit 6%), partition 3 at full rate 6.31% (fail)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `supply across both rails <2026-12-21-supply-both-rails.rst>`_
   * - 2026-12-21
     - flat, both levels
     - macro derate stepped on the routed levels, no layout change: banks close setup up to 1.25 late and hold down to 0.13 early, window macros 2.25 and 0.08
     - +17.3
     - 0
     - +8.8 (FF)
     - \-
     - \-
     - \-
     - `macro derate <2026-12-21-macro-derate.rst>`_
   * - 2026-12-21
     - xfr_partition
     - release 1.0.1, the release 1.0 layout rebuilt byte for byte, PASS at the release bars
     - +32.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 3,576
     - `release 1.0.1 <2026-12-21-release-1.0.1.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - release 1.0.1, the release 1.0 layout on the partition's views of both modes, SIGNOFF PASS with the figures recorded, and PASS at the release bars
     - +16.2
     - 0
     - +7.6
     - 0 tracks
     - 0
     - 8,066
     - `release 1.0.1 <2026-12-21-release-1.0.1.rst>`_
   * - 2026-12-21
     - xfr_partition
     - release 1.0 layout against the budgets of the fixed allocation, sign-off's slack check alone, PASS
     - +4.8
     - 0
     - +0.4 (FF)
     - \-
     - \-
     - \-
     - `budget allocation <2026-12-21-budget-allocation.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - release 1.0 layout with the partition shares read, layout timer, no layout change
     - -5.9
     - -63
     - -11.9 (SS)
     - \-
     - \-
     - \-
     - `budget allocation <2026-12-21-budget-allocation.rst>`_
   * - 2026-12-21
     - xfr_partition
     - budget check of the release 1.0 layouts against the measured budgets, failed in hold (shift, FF)
     - +21.9
     - 0
     - -4.4 (FF)
     - \-
     - \-
     - \-
     - `budget allocation <2026-12-21-budget-allocation.rst>`_
   * - 2026-12-21
     - tanana_xfr
     - release 1.1 layout, sign-off with ``--record`` and at the release bars
     - +13.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 6,873
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - 2026-12-21
     - xfr_partition
     - release 1.1, layout of release 1.0, budget check against the release 1.1 top, failed in hold (shift, FF)
     - +25.9
     - 0
     - -4.8 (FF)
     - \-
     - \-
     - \-
     - `release 1.1 <2026-12-21-release-1.1.rst>`_
   * - 2026-12-22
     - xfr_partition
     - release 1.2 layout, sign-off with ``--record`` and at the release bars
     - +27.8
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 3,599
     - `release 1.2 <2026-12-22-release-1.2.rst>`_
   * - 2026-12-22
     - tanana_xfr
     - layout of the far repeater midway, ECO before the port reference fix, sign-off ``--only electrical,slack,clocks``
     - +16.0 (layout timer)
     - 0
     - +10.1 (FF, layout timer)
     - 0
     - 0
     - 7,150
     - `release 1.2 <2026-12-22-release-1.2.rst>`_
   * - 2026-12-22
     - tanana_xfr
     - layout of commit 52ac885, sign-off with ``--record``, failed clocks (slew at TT on one leaf)
     - +24.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 7,097
     - `release 1.2 <2026-12-22-release-1.2.rst>`_
   * - 2026-12-22
     - tanana_xfr
     - release 1.2 layout (commit f1e1b18), sign-off with ``--record`` and at the release bars
     - +23.7
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 7,097
     - `release 1.2 <2026-12-22-release-1.2.rst>`_
