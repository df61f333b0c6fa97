Supply across both rails
========================

A cell sees its VDD minus its VSS, so the drops of the two rails add, and so
do the top's and the partition's. The chip must therefore hold VDD minus VSS
at the bumps at 0.672 V or more, which is the slow corner's 0.63 V, at which
timing is signed off, plus the block's 3% of 0.7 V on each rail (2.5% at the
top and 0.5% in a partition). Until now the own drop check
(``make ir-spread``) judged the top's drop on each rail alone against 2.5%,
and the partition's drop was added by hand in the records.

How the sum is taken
--------------------

The check now adds the top's VDD drop and VSS drop at every instance that has
a voltage on both nets. Where the instance is a tap of a partition, it also
adds that partition's own drop on each rail. The worst sum of each model is
printed and written to ``report.txt``, and the check fails when it is over 6%
of 0.7 V (42 mV), where cells would fall below 0.63 V. The limits of 2.5% on
each rail stay as they were.

The partition's own drop comes from its sign-off report
(``build/signoff/xfr_partition/report.json``). The report gives each rail only
as the text of its ``ir`` item (``drop/VDD``: ``0.42129 % (at most 0.5),
2.95 mV at u_write_window_high.u_macro``) and the worse rail as the figure
``ir_drop_pct``. The check reads both and fails unless they agree. It also
fails on a report without them, on an item in error and on text that does not
begin with a number. These are the partition's worst points anywhere inside
it, measured from its pins, and the check adds them at every tap of that
partition, so the sum is an upper bound. With one partition at full rate, that
partition's own drop is scaled with its power (1.37 times), because its
sign-off ran at the workload only.

.. code-block:: text

   IR spread: point model, both rails at point tap of u_partition_3 row 7 (280.29, 4.70): VDD 1.83% + VSS 1.94% (top) + partition 0.42% + 0.42% = 4.61% of 0.7 V, cells see at least 0.640 V for 0.672 V at the bumps: pass
   IR spread: spread model, both rails at segment tap of u_partition_3 row 4 (368.32, 20.89): VDD 0.38% + VSS 0.78% (top) + partition 0.42% + 0.42% = 2.01% of 0.7 V, cells see at least 0.658 V for 0.672 V at the bumps: pass

Results
-------

.. list-table:: Worst sum of both rails at one point, % of 0.7 V, limit 6%
   :header-rows: 1

   * - Run and model
     - Where
     - Top VDD + VSS
     - Partition VDD + VSS
     - Sum
     - Cells see at least
   * - Workload, point
     - partition 3, middle of its south pin row (280.29, 4.70)
     - 1.83 + 1.94
     - 0.42 + 0.42
     - 4.61 (32.3 mV)
     - 0.640 V
   * - Workload, spread
     - partition 3, east end (368.32, 20.89)
     - 0.38 + 0.78
     - 0.42 + 0.42
     - 2.01
     - 0.658 V
   * - Partition 3 at full rate, point
     - partition 3, middle of its south pin row (280.29, 4.70)
     - 2.50 + 2.66
     - 0.58 + 0.57
     - 6.31 (44.2 mV), fail
     - 0.628 V
   * - Partition 3 at full rate, spread
     - partition 3, over its low write window (214.39, 31.70)
     - 0.88 + 0.77
     - 0.58 + 0.57
     - 2.79
     - 0.652 V
   * - Partition 2 at full rate, point
     - partition 2, middle of its south pin row (91.02, 4.70)
     - 2.49 + 2.63
     - 0.58 + 0.57
     - 6.26 (43.8 mV), fail
     - 0.628 V
   * - Partition 2 at full rate, spread
     - partition 2, over its low write window (156.91, 31.70)
     - 0.90 + 0.65
     - 0.58 + 0.57
     - 2.69
     - 0.653 V
   * - Partition 1 at full rate, point
     - partition 1, middle of its north pin row (280.29, 181.06)
     - 2.23 + 2.35
     - 0.58 + 0.57
     - 5.73
     - 0.632 V
   * - Partition 1 at full rate, spread
     - partition 1, over its low write window (214.39, 154.06)
     - 0.70 + 0.99
     - 0.58 + 0.57
     - 2.83
     - 0.652 V
   * - Partition 0 at full rate, point
     - partition 0, middle of its north pin row (91.02, 181.06)
     - 2.20 + 2.34
     - 0.58 + 0.57
     - 5.69
     - 0.632 V
   * - Partition 0 at full rate, spread
     - partition 0, over its low write window (156.91, 154.06)
     - 0.72 + 0.85
     - 0.58 + 0.57
     - 2.71
     - 0.653 V
   * - Sign-off of the release run, each rail's worst
     - partition 3's pin centre
     - 1.72 + 1.52
     - 0.42 + 0.42
     - 4.08
     - 0.643 V

At the workload the point model's worst sum lies where each rail has its own
worst top drop, at the middle of partition 3's pin row nearest the die's south
edge. Cells there see at least 0.640 V, 10 mV above 0.63 V. The spread model
sums to less than half of that. Sign-off's own top figures from the release
run, summed with the partition's, give 4.08%.

With partition 3 at full rate (review row P-3), the point model sums to 6.31%,
so the cells at the middle of its south pin row would see 0.628 V, 2.2 mV
below 0.63 V. Partition 2 at full rate reaches 6.26%. The north partitions
stay under the limit, and the spread model stays at or below 2.83% in every
run, with the worst points over the low write window macro. P-3 therefore
stays open in the point model, now on the sum of both rails as well as on each
rail, and passes in the spread model. The figures on each rail are those of
the drop rows record (`drop rows <2026-12-21-drop-rows.rst>`_) to the
hundredth of a millivolt.

What was run
------------

The layouts are those rebuilt in ``build/`` at commit 92cf7e5
(``build/top/final.odb`` and ``build/partition/final.odb``). The partition's
sign-off at the release bars then ran on that layout and gave SIGNOFF PASS,
41.50 mW, and 0.42129% on VDD and 0.41657% on VSS. The layout hashes that its
report records match ``build/partition/final.def`` and ``final.gds``, so the
check printed no note of an older layout. The runs on that report are commit
3225eca with the changes of this record (``scripts/ir_spread.py``,
``tests/test_ir_spread.py`` and ``tests/cases/``) not yet committed. The
commits after 92cf7e5 change neither the scripts that build the two
databases nor this check, and neither database changed between the runs. Each
run took 36 s with 4 threads::

   make ir-spread
   make ir-spread IR_SPREAD_FULL_RATE=u_partition_3 IR_SPREAD=build/checks/ir_spread_full_3

and the same for partitions 0, 1 and 2. Before the partition's sign-off
report was ready, the same runs with
``IR_SPREAD_PARTITION_REPORT=tests/cases/ir_partition_report_workload.json``,
which holds the release run's partition figures, gave the same results within
0.01 mV, since the case gives 41.50 mW against the report's 41.502 mW.

Failing input
-------------

``tests/cases/ir_partition_report_weak_grid.json`` is a partition report whose
own drop is 1.40% on VDD and 1.38% on VSS, as from a partition grid that has
lost straps. The top's drop stays within 2.5% on each rail, and only the sum
fails:

.. code-block:: text

   point  VDD: worst  12.80 mV  1.83% at (280.29, 4.50), tap of u_partition_3: pass
   point  VSS: worst  13.61 mV  1.94% at (280.29, 4.89), tap of u_partition_3: pass
   IR spread: point model, both rails at point tap of u_partition_3 row 7 (280.29, 4.70): VDD 1.83% + VSS 1.94% (top) + partition 1.40% + 1.38% = 6.55% of 0.7 V, cells see at least 0.626 V for 0.672 V at the bumps: FAIL
   IR spread: FAIL: point model, both rails, 6.55% (45.87 mV) at point tap of u_partition_3 row 7 (280.29, 4.70) is over 6.0% (42.0 mV)

The check of commit 92cf7e5 passed the same input, so the test fails there.
The tests of a report without the ``ir`` check, without ``ir_drop_pct``,
with a rail's item in error, with a rail's text that is not a number and with
``ir_drop_pct`` that does not match its items run without a layout and fail
before any solve. The workload
case now also holds the release run's partition drop, and the hot case four
times that drop.

What was not checked
--------------------

- The test of the weak partition grid needs the routed top and is skipped
  where there is none, as in CI.
- The partition's own drop at full rate is scaled with its power, not solved.
- Both drops are solved at 0.7 V and taken unchanged at 0.672 V.
- Sign-off of the top was not run on this layout. Its row in the table comes
  from the release run.
- The banks and window macros have typical views only, so every power and drop
  here is an estimate.
