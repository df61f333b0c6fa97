Top static drop with the partitions' current spread
===================================================

Sign-off's ``ir`` check feeds each partition's whole current into the middle
of its M6 supply straps, and the top's grid was built densest around that
line. A real partition draws its current along the whole 181 um of its straps,
most of it near its four window macros. This run adds the project's own check
of the top's static drop, ``make ir-spread`` (``scripts/ir_spread.py`` and
``scripts/ir_spread.tcl``), which solves the same routed grid twice, once with
the point model and once with the current spread along the straps. It is an
engineering estimate beside sign-off, not a sign-off figure, and the limit
stays sign-off's. You can repeat it with ``make ir-spread`` on the routed top
of commit 1ef9172, which writes ``build/checks/ir_spread/report.txt``. The
banks and window macros have typical views only, and every power here is an
estimate.

How the check is built
----------------------

The check reads the routed ``build/top/final.odb`` and solves both nets with
the layout tool's ``analyze_power_grid`` at 0.7 V. Nothing is written back to
the database.

- Resistance: M1 to M7 and the vias keep the values that the flow's
  ``set_layer_rc`` left in the database (0.380 ohm a square on M6, 0.401 on
  M7, 8.2 ohm a cut on V6 and V7, 6.3 on V8). M8 and M9 have none there and
  get 0.4 ohm a square (1.0e-2 kohm/um at their 40 nm width), slightly above
  the extraction rules' 8.4e-3 and 8.9e-3.
- Sources: the supply pins on the M9 straps are removed, and each feed point
  of ``signoff/tanana_xfr.bumps.toml`` becomes a pin of its net, a square of
  the strap's width on the M9 strap under it (592 on VDD, 560 on VSS). The
  check stops where a point lies on no strap of its net. With the points of one
  bump a net alone the same grid drops 72%, so no other source is modelled.
- Top cells: 44.1 mW, the plan's figure for the top's own logic, shared over
  the 51,984 core cells in proportion to cell area (fillers, decaps, taps and
  ties take none). Each bank takes 6 mW.
- Partitions: 41.61 mW each, ``power_mw`` of the partition's sign-off report.
  Each partition's own supply terminals are cut from the nets and its sixteen
  M6 pin straps are kept as plain metal. The current enters through small tap
  cells, each with one M6 pin the size of the strap's width on a VDD strap and
  one on the VSS strap beside it. A tap's power is drawn from both nets at that
  point.

The two cases differ only in the taps' power:

.. list-table:: Current placement on each partition
   :header-rows: 1

   * - Case
     - Taps with power
     - Current on each tap
   * - Point
     - one at the middle of each of the 8 strap rows
     - 41.61 mW / 8 = 5.20 mW
   * - Spread
     - 38 on each row, at the middle of pieces of at most 5.4 um; each row is
       first cut at the window macros' edges
     - 29.61 mW spread evenly over the 8 rows and their 181.39 um
       (20.4 uW/um a row), plus each macro's 3 mW spread evenly over its
       8.36 um on the 6 rows whose straps cross it (59.8 uW/um a row)

The macro positions come from the partition's floorplan
(``build/partition/final.odb``): read windows at 37.58 to 45.94 and 63.23 to
71.59 um, write windows at 124.99 to 133.35 and 150.64 to 159.00 um, all
from y = 7.44 to 41.04 um, so rows 2 to 7 cross them. Partitions 1 and 3 (MY
and R180) take them mirrored. Every row also has a tap without power at each
end, which reads the drop there.

Results
-------

The check passed on both rails in both cases. A run takes 14 to 19 s, in two
layout sessions, and each of the four solutions takes about 2 s.

.. list-table:: Worst drop, limit 2.5% (17.5 mV)
   :header-rows: 1

   * - Case and rail
     - Worst drop
     - Where
   * - Point, VDD
     - 12.85 mV, 1.84%
     - partition 3, middle of the row nearest the south edge (280.29, 4.50)
   * - Point, VSS
     - 13.66 mV, 1.95%
     - partition 3, the same row's middle (280.29, 4.89)
   * - Spread, VDD
     - 5.37 mV, 0.77%
     - partition 0, west end of the row nearest the north edge (2.98, 181.26)
   * - Spread, VSS
     - 5.90 mV, 0.84%
     - partition 3, east end of the row nearest the south edge (368.32, 4.89)

.. list-table:: Drop at each partition's ends and middle, worst of its rows, mV
   :header-rows: 1

   * - Partition
     - Point VDD west, middle, east
     - Point VSS west, middle, east
     - Spread VDD west, middle, east
     - Spread VSS west, middle, east
   * - 0 (R0)
     - 0.72, 11.32, 0.70
     - 1.35, 12.03, 1.28
     - 5.23, 1.27, 2.30
     - 3.28, 1.30, 3.46
   * - 1 (MY)
     - 0.70, 11.44, 0.61
     - 1.30, 12.07, 1.19
     - 2.32, 1.28, 5.18
     - 3.51, 1.27, 3.31
   * - 2 (MX)
     - 1.10, 12.78, 0.83
     - 0.84, 13.50, 0.89
     - 3.35, 1.38, 2.53
     - 5.47, 1.59, 2.79
   * - 3 (R180)
     - 0.83, 12.85, 0.94
     - 0.96, 13.66, 0.73
     - 2.54, 1.38, 3.18
     - 2.79, 1.63, 5.88

Spreading the current cuts the worst drop to less than half. In the point case
each partition's 59.4 mA on each net leaves its straps at the eight M7 straps
over the middle, and the worst point lies 13.5 um from the nearest feed point
of its net. Spread, the current leaves through every M7 strap along the row
and reaches M9 across the whole partition, so no strap or via array carries
more than a small part of it. The worst points move to the partitions' outer
ends at the die's corners, 44.5 um (VDD) and 47.5 um (VSS) from the nearest
feed point of their net. The grid is therefore not tuned so tightly to the
point model that real current breaks it, and the point model is the
pessimistic one on this grid.

Two variations, run the same way, bound the assumptions:

.. list-table:: Variations of the spread case
   :header-rows: 1

   * - Variation
     - VDD
     - VSS
   * - Window macros at 6.54 mW each (26.2 mW), the partition's own sign-off
       power per macro, and the other 15.4 mW spread
     - 5.52 mV, 0.79%, partition 2's write window
     - 6.32 mV, 0.90%, partition 1's write window
   * - Top cells and banks without power (partitions alone); point case
     - 12.76 mV, 1.82%
     - 13.55 mV, 1.94%

The second line shows that the top's own cells add at most 0.1 mV at the
partitions' middles, so the share of the top's power by cell area instead of
the workload's activity hardly moves the point case's worst point. It does
move the spread case's, as the comparison below shows.

Against sign-off
----------------

Sign-off's ``ir`` was run on the same layout for comparison
(``signoff run signoff/tanana_xfr.toml --only ir --out
build/signoff/tanana_xfr_ir``, 22 minutes). It read 0.73% (5.13 mV) on VDD
and 0.89% (6.22 mV) on VSS, both at clock buffers at the west end of the spine
(8.86, 107.19 and 9.18, 106.92), from a total of 93.6 mW. That total leaves
the partitions out: the partition report in this build folder was made on an
older partition GDS and DEF, and sign-off takes a block's power only from a run
on the same GDS. The check notes the same mismatch and still uses the report's
41.61 mW. So sign-off's figure on this layout is not yet a figure with the
partitions' current, and the partition's sign-off has to run again on its
current layout first.

.. list-table:: Same layout, mV and % of 0.7 V
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst point
   * - Sign-off ``ir``, partitions left out
     - 5.13, 0.73%
     - 6.22, 0.89%
     - west end of the spine (clock buffers)
   * - This check, partitions at zero
     - 3.73, 0.53%
     - 3.67, 0.52%
     - west end of the spine (ingress registers)
   * - This check, point model
     - 12.85, 1.84%
     - 13.66, 1.95%
     - partition 3, middle of the row nearest the edge
   * - This check, spread model
     - 5.37, 0.77%
     - 5.90, 0.84%
     - partition 0 and 3 ends at the die's corners

With the partitions left out, both find the worst point in the same place. The
check reads 1.4 mV and 2.6 mV less because it shares the top's 44.1 mW by cell
area, while sign-off's workload puts more of it in the clock buffers and
ingress registers at the west end. In the spread case the partitions add 0.5
mV (VDD) and 0.8 mV (VSS) at sign-off's worst cells, so with the workload's
top power the spread case's worst point likely moves there, at about 5.6 mV
(0.81%) and 7.1 mV (1.01%) by superposition. That is still far below 2.5%.

On the grid of the `top IR <2026-12-21-top-ir.rst>`_ record, before the east
partitions were mirrored, sign-off read 12.0 mV (1.72%) on VDD and 10.7 mV
(1.53%) on VSS with the partitions' current, at partition 3's pin middle. The
point case lands at the same place, 0.9 mV higher on VDD and 3.0 mV higher on
VSS, on a grid built by the same rules. This check gives
every row exactly an eighth of the partition's current. Sign-off feeds a node
at the middle of each strap and lets the grid share the current among them,
and its current file of the older grid showed unequal shares (strap segments
up to 6.5 mA on VSS against 3.7 mA on average). The rows of partition 3
differ by 1.1 mV on VDD (11.75 to 12.85 mV) and 2.4 mV on VSS (11.28 to 13.66
mV) here, about the size of the two gaps, and the row nearest the edge takes
the worst drop. That is the likely cause, together with the different top cell
powers.

Failing input
-------------

``tests/test_ir_spread.py`` runs the check through make. With
``tests/cases/ir_partition_report_hot.json``, a partition report of 166.43 mW
(four times the current), the check fails with a non-zero exit:

.. code-block:: text

   point  VDD: worst  51.12 mV  7.30% at (280.29, 4.50), tap of u_partition_3: FAIL
   point  VSS: worst  54.32 mV  7.76% at (280.29, 4.89), tap of u_partition_3: FAIL
   spread VDD: worst  24.29 mV  3.47% at (368.32, 181.26), tap of u_partition_1: FAIL
   spread VSS: worst  26.04 mV  3.72% at (368.32, 4.89), tap of u_partition_3: FAIL
   IR spread: FAIL: point model VDD drop 51.12 mV (7.30%) at (280.29, 4.50) is over 17.5 mV

The same test file fails the check on a missing bump file, on a bump file
without ``sources.VSS`` (``tests/cases/ir_bumps_no_vss.toml``), on a partition
report without ``power_mw`` and on a missing database. A layout session that
ends with an error or writes no voltages also fails it.

What was not checked
--------------------

- The test with four times the current needs the routed top in ``build/`` and
  is skipped where there is none, as in CI. The tests of missing inputs run
  everywhere.
- The partition's own grid is not in this model. Its current enters the top's
  grid at its M6 pins, and its own drop (0.42% with its grid as built) comes on
  top, as in sign-off.
- A window macro's current is put on the rows that cross it. Some of it
  reaches rows 0 and 1 through the partition's M5 straps in reality, which
  would spread it further.
- The top's cells take power by area, not by the workload's activity, which
  reads 1.4 to 2.6 mV low at the west end of the spine.
- The partition's power comes from a report made on an older partition layout.
- Current density is not judged.
