Static drop with one partition at its full rate, and at the banks' pins
=======================================================================

These runs answer review rows P-3, P-4 and P-14 with the project's own drop
check (``make ir-spread``). All of them use the closing build's layout, built
from the inputs of commit 5f08c4c: ``build/top/final.odb``,
``build/partition/final.odb`` and the partition's sign-off report. They are
engineering estimates beside sign-off, not sign-off figures. The banks and
window macros have typical views only, so every power here is an estimate.

You can repeat them with::

   make ir-spread
   make ir-spread IR_SPREAD_FULL_RATE=u_partition_3 IR_SPREAD=build/checks/ir_spread_full_3

Each run took 15 to 16 s, with ``THREADS=2`` on the make command line.

Power of one partition at its full rate
---------------------------------------

The workload gives each partition one header every 32 cycles, and one
partition can serve one every 16. Its traffic then doubles, but not all of its
power does. The partition's sign-off report splits its 41.50 mW at the
typical corner as follows.

.. list-table:: Partition power at the workload's activity (sign-off report)
   :header-rows: 1

   * - Part
     - mW
     - At full rate
   * - Window macros, Liberty view (clock pins and leakage)
     - 26.16
     - stays
   * - Window macros, 3 mW stated for each of the 4
     - 12.00
     - doubles
   * - Standard cells (clock tree 1.03, flops 1.25, logic 1.06)
     - 3.34
     - doubles
   * - Whole partition
     - 41.50
     - 56.84

The report's split into internal (27.66 mW), switching (1.29 mW) and leakage
(0.55 mW) power covers only the 29.50 mW that Liberty gives, and the 12 mW
stated for the macros comes on top of it. Of the internal power, 25.6 mW is the
window macros' own. Their Liberty view charges a fixed energy on every edge of
the read and write clock pins, and those clocks run every cycle, so that power
does not follow the traffic. Doubling the internal and switching power while
leakage stays would therefore overstate the full rate badly (70.5 mW).

The check takes every standard cell and the stated macro power as activity,
15.34 mW in all, and doubles it. That is an upper bound, because the clock
tree and the flops' clock pins also run every cycle. The partition then draws
26.16 + 2 x 15.34 = 56.84 mW, 1.37 times the workload's figure, and each of
its window macros takes 6 mW. If the stated macro power were taken as fixed
instead, only the standard cells would double, which gives 44.84 mW
(1.08 times).

The cells of the transfer sequencer that serves that partition
(``g_partition[N].u_sequencer``, 1,496 cells) take twice their share of the
top's 44.1 mW, 6.06 mW instead of 3.03 mW, since they carry exactly that
partition's commands, push beats, pull beats and completions. The rest of the
top is left at the workload's power. The cluster's rate stays one header every
8 cycles, so the banks, ingress and egress do no more work, and the other
three partitions would in fact slow down. Keeping them at the workload's
power is pessimistic.

Results at full rate
--------------------

Each partition was taken at full rate in turn, with the others at the
workload's power. The limit is the top's 2.5% share (17.5 mV).

.. list-table:: Worst drop at the top, mV and % of 0.7 V
   :header-rows: 1

   * - Run
     - Point VDD
     - Point VSS
     - Spread VDD
     - Spread VSS
   * - Workload (before)
     - 12.80, 1.83%
     - 13.61, 1.94%
     - 5.33, 0.76%
     - 5.87, 0.84%
   * - Partition 0 at full rate
     - 15.43, 2.20%
     - 16.40, 2.34%
     - 6.38, 0.91%
     - 6.21, 0.89%
   * - Partition 1 at full rate
     - 15.60, 2.23%
     - 16.45, 2.35%
     - 6.40, 0.91%
     - 7.32, 1.05%
   * - Partition 2 at full rate
     - 17.42, 2.49%
     - 18.39, 2.63% (fail)
     - 6.45, 0.92%
     - 6.89, 0.98%
   * - Partition 3 at full rate
     - 17.51, 2.50% (fail)
     - 18.61, 2.66% (fail)
     - 6.31, 0.90%
     - 7.17, 1.02%

In the point model the worst point stays at the middle of the full-rate
partition's pin rows, and its drop grows by 1.37 times, as its current does.
The sequencer's extra power hardly reaches that point. Partitions 2 and 3, on
the south edge, miss the top's share by up to 1.1 mV. The spread model stays
under 1.05% for every partition.

The partition's own drop, 0.42% in its sign-off at 41.50 mW, was not run at
full rate. Scaled with the partition's power it comes to about 0.58%, over
its 0.5% share. Summed as the budget adds them, the point model reaches
2.66 + 0.58 = 3.24% against the 3% limit, and the spread model 1.63%.
Sign-off's own top figure at the workload, 1.72% VDD and 1.52% VSS at
partition 3's pin middle, scaled by the same 1.37 would read about 2.35% and
2.09%. With the stated macro power held fixed (1.08 times), the point model
would reach about 2.10%.

Drop at the banks' supply pins
------------------------------

The check now places probes without power on the west end, the middle and the
east end of every VDD and VSS stripe of each bank, 327 points on VDD and 330
on VSS a bank, and reads the grid's voltage there. The solver joins the
middles of a macro's stripes to one node and draws the macro's current there.

.. list-table:: Drop at each bank's supply pins at the workload, worst / mean, mV
   :header-rows: 1

   * - Bank
     - Point VDD
     - Point VSS
     - Spread VDD
     - Spread VSS
   * - 0
     - 2.91 / 2.18
     - 2.93 / 2.10
     - 3.71 / 2.79
     - 3.90 / 2.78
   * - 1
     - 2.32 / 1.71
     - 2.49 / 2.07
     - 2.51 / 1.91
     - 3.03 / 2.39
   * - 2
     - 2.33 / 1.84
     - 2.80 / 2.20
     - 2.35 / 1.80
     - 2.79 / 2.18
   * - 3
     - 3.07 / 1.83
     - 3.56 / 1.93
     - 1.83 / 1.49
     - 1.97 / 1.52
   * - 4
     - 3.07 / 1.70
     - 3.57 / 1.83
     - 1.88 / 1.38
     - 1.89 / 1.42
   * - 5
     - 2.26 / 1.80
     - 2.85 / 2.10
     - 2.20 / 1.80
     - 2.64 / 2.10
   * - 6
     - 2.37 / 1.77
     - 2.59 / 2.10
     - 2.57 / 2.01
     - 3.06 / 2.44
   * - 7
     - 2.50 / 1.86
     - 2.76 / 1.98
     - 3.49 / 2.46
     - 3.82 / 2.64

The worst bank pin drop is 3.90 mV (0.56%) at the workload, at bank 0 on the
die's west edge. With one partition at full rate it is at most 4.48 mV
(0.64%), at bank 4 with partition 3 in the point model. Banks 3 and 4, beside
the hub, take the most in the point model and the outer banks 0 and 7 in the
spread model. The drop changes more along a bank's 84 um height than along a
stripe. In the spread model the east ends of bank 0's VDD stripes range from
0.99 to 3.69 mV, while the means of its west ends, middles and east ends are
2.93, 2.82 and 2.62 mV. The probes leave the worst figures of the partitions unchanged.

Current limits
--------------

The kit's technology LEF has no DCCURRENTDENSITY, ACCURRENTDENSITY or
MAXCURRENT entry, so no check can judge electromigration. The check writes the
current of every wire piece. With partition 3 at full rate in the point model
the largest are 13.2 mA in a piece of M9, 8.6 mA on M8, 4.5 mA on M7 and
3.4 mA on M6, which nothing here holds to a limit.

Failing input
-------------

``tests/test_ir_spread.py`` runs the new option through make. It fails on a
partition report without ``macro_power_mw``
(``tests/cases/ir_partition_report_no_macro_power.json``), on a name that is
not a partition instance, on a ratio below 1, and, with the routed top, on a
partition that the top does not hold. With
``tests/cases/ir_partition_report_workload.json`` and partition 3 at six times
its rate (118.20 mW) the check fails on the limit:

.. code-block:: text

   point  VDD: worst  36.36 mV  5.19% at (280.29, 4.50), tap of u_partition_3: FAIL

What was not run
----------------

- Sign-off was not run at full rate. Its power comes from the bench's
  workload, and no workload at one partition's full rate exists.
- The partition's own drop at full rate is a scaled estimate.
- The full-rate power is an upper bound on the stated assumptions. The
  other three partitions are not slowed down, and the top's cells other than
  the sequencer keep their share by area, not by activity.
- The solver joins every pin of a macro to one node and draws the macro's
  current there, so the bank figures do not show the current spread over the
  bank's array.
- The tests that need the routed top are skipped where there is none, as in
  CI.
