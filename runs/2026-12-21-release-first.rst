First release run: the top synthesized without the partition's view
=====================================================================

This run was the first ``make signoff`` from a fresh clone with an empty
``build/``, at commit 3f0a613. The partition came out as in the closing build
and gave SIGNOFF PASS. The top did not: sign-off failed it in ``clocks``,
``electrical`` and ``record``. The run was stopped during the own checks.

Cause
-----

The top's synthesis read the partition's slow view only where
``build/partition/xfr_partition_SS.lib`` existed when make started. That view
is the abstract of the placed partition, and only ``make abstract-partition``
writes it. The routed flow that ``make signoff`` runs never does, so in a
clean build the top was synthesized with the partition as a black box. In the
closing build the view had been there since the first placement.

.. list-table::
   :header-rows: 1

   * - Top
     - Closing build
     - This run
   * - Cells at synthesis
     - 26,490
     - 25,594
   * - Cells routed
     - 53,763
     - 62,077
   * - Cell area (sign-off)
     - 8,065.9 um2
     - 8,916.7 um2
   * - Hold buffers, after the tree and routed
     - 4.6% and 5.8% of cell area
     - 9.5% and 14.2%, over the 10% limit
   * - Setup at SS, hold at FF (sign-off)
     - +16.2 ps, +7.6 ps
     - +12.9 ps, +7.8 ps
   * - Drop, VDD (sign-off)
     - 1.72%
     - 1.72%

Without the partition's arcs, synthesis saw no paths into or out of the
partitions and sized that logic for area. The layout then spent 8,300 more
cells on repair. Sign-off's failures were these:

::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 13 pins over; worst clkbuf_leaf_12_clock_registers30798/A 0.3506 ns (at most 0.32)
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.044879 ns (at most 0.042), u_egress.g_output_slot[0].data_entry_q[43]$_DFF_P_/CLK
  FAIL  record       14 of 17 items passed
        fail cell_area_um2: 8916.7, recorded as 8065.9 (within 161)
        fail synth_cells: 25594, recorded as 26490 (within 530)

Fix
---

Commit cd4f1f2 makes the view a prerequisite of the top's synthesis, so every
build places the partition and writes its abstract first. The release run was
started again from a fresh clone at a later commit (runs/2026-12-21-release).

What it shows
-------------

The top's flow closed on the netlist that it was tuned with and not on
another valid one of the same RTL. The black-box netlist broke the clock slew
limit on two leaf buffers and the port skew limit by 2.9 ps, and its hold
buffers went past their 10% share. This is listed
among the weaknesses in the README.
