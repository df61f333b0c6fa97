Closing build of both levels
============================

These runs take both levels to sign-off on one build: the partition with its
spine pins toward the hub and its third round of measured budgets, and the
top with the AHB-Lite reset change, the grid built around the partitions'
supply pins, mirrored east partitions and the clock gates balanced after the
tree. You can repeat them with ``make signoff`` at the commit named in the
README. Each figure below is from this build.

What changed since the first full pass
--------------------------------------

* The partition's spine pins lie in the half of its edge nearer the hub, and
  partitions 1 and 3 are mirrored (runs/2026-12-21-top-cuts).
* The top's grid and bump plan follow the partitions' supply pins
  (runs/2026-12-21-top-ir), and the own drop check spreads each partition's
  current over its pins (runs/2026-12-21-top-ir-spread).
* The partition reads the budgets measured on the routed top, with the reset
  feed-through bounded as one path (runs/2026-12-21-partition-budgets).
* The AHB-Lite port registers leave reset at the first ``hclk`` edge after
  ``hresetn`` rises, with ``ahb_hreadyout`` high in reset (review row FP-1).
* After the clock tree, each clock gate stands at the middle of its flops,
  the flops behind each gate are balanced against the ungated flops, and each
  bank pair is tried on sixteen tree nets, with a pad when it runs early.

Clock tree
----------

On the round-3 partition the tree builder left the flops behind the
pull-slot and bank-request gates 40 to 58 ps after the ungated flops, and the
routed top read 111.3 ps of spread at SS. The new step after the tree moved
34 gates to earlier tree nets and padded 5, which brought the spread to
92.9 ps. The banks 6 and 7 then hung on a late net, 4 ps ahead of the top's
flops, where the tree aims 40 ps.

.. list-table:: Clock insertion over both levels, flat, extracted (``make clock-report``)
   :header-rows: 1

   * - Corner
     - ``clk`` latest
     - ``clk`` spread
     - ``hclk`` latest
     - ``hclk`` spread
   * - SS
     - 404.6 ps
     - 92.9 ps
     - 149.9 ps
     - 4.4 ps
   * - TT
     - 318.9 ps
     - 71.7 ps
     - 117.7 ps
     - 5.7 ps
   * - FF
     - 275.1 ps
     - 67.6 ps
     - 99.9 ps
     - 6.5 ps

Flat timing
-----------

Both routed netlists, each with its extracted wires, timed as one design
(``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +17.3 ps
     - +25.6 ps
   * - ``func`` FF
     - +170.6 ps
     - +8.8 ps
   * - ``shift`` SS
     - +4,624.6 ps
     - +25.6 ps
   * - ``shift`` FF
     - +4,793.6 ps
     - +8.8 ps

.. list-table:: Level crossings and single-cycle paths, ``func``, worst slack
   :header-rows: 1

   * - Path group
     - Setup at SS
     - Hold at FF
   * - ``me_`` into the partitions
     - +17.3 ps
     - +23.1 ps
   * - ``me_`` out of the partitions
     - +36.0 ps
     - +39.4 ps
   * - ``cmd_`` into / out of the partitions
     - +473.0 / +96.2 ps
     - +57.9 / +11.2 ps
   * - ``push_`` into the partitions
     - +415.0 ps
     - +41.2 ps
   * - ``pull_request_`` into / ``pull_`` out of the partitions
     - +463.4 / +233.3 ps
     - +44.8 / +11.4 ps
   * - ``cmpl_`` into the partitions
     - +408.9 ps
     - +49.3 ps
   * - Bank request register to bank pins
     - +126.9 ps
     - +27.3 ps
   * - Bank read to any push station
     - +33.3 ps
     - +168.7 ps
   * - Grant loop
     - +47.2 ps
     - +13.0 ps

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, partition (``make checks``)
     - 8 chains, 5,012 flops, 626 to 627 a chain: pass
   * - Scan shift, top with its partitions
     - 41 chains, 29,465 flops, 343 to 1,135 a chain: pass
   * - Four-state reset
     - pass, with ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 in reset
   * - SLVT share
     - partition 5.5%, top 9.4%, whole design 7.0% of 145,423 cells
   * - Hold buffers
     - partition 2.6% of cell area, top 5.8%
   * - Floorplan, utilization and channels (``make check-floorplan-top
       check-floorplan-partition``)
     - pass: partition 54.5% at the floorplan, channel 7.236 um
   * - Static drop, own estimate (``make ir-spread``)
     - point model 1.83% VDD and 1.94% VSS; spread model 0.76% and 0.84%

The partition's floorplan check first stopped on two chains, because timing
repair had put a ``CKINVDCx20`` pair on them and the check followed only
buffers and plain inverters. The scan shift simulation of those chains had
passed. The check now follows clock inverters too.

Sign-off
--------

The partition gives SIGNOFF PASS with 28 checks passed
(runs/excerpts/xfr_partition-signoff.txt): setup +32.6 ps at SS, hold
+8.3 ps at FF, drop 0.42% on both rails, 41.5 mW, 29 of 30 mutants caught,
100% of lines and branches covered.

The top, run after the partition so that its power and drop take the
partition's own 41.5 mW, gives SIGNOFF PASS with 29 checks passed
(runs/excerpts/tanana_xfr-signoff.txt): setup +16.2 ps at SS (``me0_`` port
into partition 0), hold +7.6 ps, recovery +47.4 ps on the core reset
synchronizer, drop 1.72% VDD and 1.52% VSS at partition 3's pin centre,
258 mW, 30 of 30 mutants caught, 99.3% of lines and 99.2% of branches
covered, no routing violation, and the die area goal met at 69,014 um2.
Both runs were made with ``--record``, which renewed ``runs/signoff.csv``.

What was not run
----------------

The drc check samples the die's windows, 36 of 95 at the partition. The
budgets were not carried to a fourth round, so they are not shown to have
converged port by port (runs/2026-12-21-partition-budgets). Hold at FF is
+8.8 ps in flat timing and +8.3 ps in the partition alone, within the 10 ps
that the flow keeps in hand.
