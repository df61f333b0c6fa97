Partition budgets from a fixed allocation
=========================================

The partition's port budgets were the times that the routed top took on each
boundary path, measured round after round, and they did not converge: single
budgets moved by up to 136 ps between rounds 3 and 4, because the top's
repair stops once a path meets its own constraint
(runs/2026-12-21-partition-budgets). These runs replace them by a fixed
allocation of each path between the levels, made once from the release 1.0
layouts, and time both release 1.0 layouts against it. No layout was
rebuilt. The rule is in the plan's section on partition port budgets.

Measuring the top's time
------------------------

``scripts/partition_budgets.tcl`` took the delay of the top's own driver off
each input's arrival, and the partition's timing then added the delay of its
model of that driver, which starts from a sharp edge. Measured on the
release 1.0 top, the same script with the model's delay taken off instead
moves the input budgets as follows (``scripts/budget_shift.py``)::

   figure           count  mean move  largest move
   input max          317      +24.0         -76.5
   input min          317       +9.7         -24.5

So the partition saw its inputs up to 55 ps earlier than the top delivers
them, which is why it read +41.9 ps of setup against round 4 while flat
timing of the same layouts reads +17.3 ps into the partitions. The script
now takes off the model's delay, and the budget check measures twice, the
second time with the driver models that the first chose.

Allocation
----------

The release 1.0 top was measured with the corrected script, and the
release 1.0 partition's slack at each port was taken with
``scripts/partition_port_slack.tcl`` against the round-3 budgets that it was
built on, then moved by the difference between those and the measured
budgets. Each path's slack was split evenly, with a guard band of 20 ps
between the shares, into ``constraints/xfr_partition_allocation.csv``
(581 ports and the 2 straight paths from ``rst_n``). The drivers and loads
are those of round 3. ``make budgets`` wrote the partition's budgets, its
sign-off entries and ``flow/top/partition_shares.tcl`` from the table.
Against round 3, the partition's largest delays rose by 185 ps at the inputs
and 170 ps at the outputs on average, and its least delays fell by 20 and
39 ps, because a path with much slack now leaves half of it to the top.

The table was written by the steps of ``make allocation`` while the round-3
budgets were still committed, and then by ``make budgets``. Run again on the
same layouts once the allocation was committed, ``make allocation`` gave the
same table but for one figure, 0.1 ps apart, because the partition's slack
moves with its budgets by exactly their difference. With
``B=/var/cache/tanana/baseline``::

   make allocation BUDGET_CHECK=build/exp/budgets/alloc BUDGET_CHECK_TOP=$B/top BUDGET_CHECK_PARTITION=$B/partition
   Allocation: 600 rows written to build/exp/budgets/alloc/xfr_partition_allocation.csv, 0 ports without a partition path kept at the top's time

The partition against the allocation
------------------------------------

The release 1.0 partition (``$B/partition/final.def``) was timed by
sign-off's slack check alone, with ``signoff/xfr_partition_budget_check.toml``
pointed at the committed budgets::

   signoff run signoff/xfr_partition_budget_check.toml --only slack -j 4 --out build/exp/budgets/b_new/signoff \
       -D partition=$B/partition -D budgets=signoff -D budget_sdc=constraints/xfr_partition_budgets.sdc
   PASS  slack        36 of 36 items passed, 204 s
   SIGNOFF PARTIAL xfr_partition_budget_check (not signed off): 1 passed

.. list-table:: Release 1.0 partition, sign-off slack (ps)
   :header-rows: 1

   * - Item
     - Round 3
     - Allocation
   * - Setup, ``func``, SS
     - +32.6
     - +4.8, ``me_signal_clear_thread[2]``
   * - Output setup, ``func``, SS
     - +58.3
     - +29.6, ``rst_n`` to ``me_access_ready``
   * - Hold, ``func``, FF
     - +10.4
     - +1.8, ``me_signal_clear_mask[3]``
   * - Output hold, ``func``, FF
     - +29.1
     - +0.4, ``pull_data[49]``
   * - Hold, ``shift``, SS and FF
     - +25.7, +8.3
     - +25.7, +8.3
   * - Setup, ``shift``, SS
     - +5,477
     - +5,477

The partition meets the allocation at both corners in both modes and need not
be rebuilt for it. The margins are small because the rule leaves each level
half of the slack less 10 ps. The layout's own timer reads these ports 8 to
10 ps worse than sign-off on the same layout and the same extracted wires: it
puts setup at -4.3 ps on 2 ports and hold at -12.0 ps on 24, so a rebuilt
partition would repair them.

The top against the allocation
------------------------------

``flow/top/partition_shares.tcl`` was read after the top's constraints on the
release 1.0 top with its extracted wires and the release 1.0 views, in the
layout tool with SS and FF loaded. It read without an error or a warning in
0.14 s. The top's slack at each partition pin then equals its share less its
measured time, within 0.2 ps at the median of every kind of pin.

.. list-table:: Release 1.0 top, layout timer (ps)
   :header-rows: 1

   * - Figure
     - Views as they are
     - Shares read
   * - Setup, SS
     - +10.5, ``u_partition_0/me_signal_clear_thread[2]``
     - -5.9, ``u_partition_0/me_signal_clear_mask[1]``, 18 pins, TNS -63
   * - Setup, FF
     - +168.9
     - +14.0
   * - Hold, SS
     - +27.3
     - -11.9, ``u_partition_3/pull_data[49]``, 22 pins
   * - Hold, FF
     - +8.8
     - -4.9, ``u_partition_1/cmd_address[10]``, 6 pins

The top misses its share at the same ports as the partition does in the
layout's timer, by the same amounts, as an even split gives. A top rebuilt
with the shares would repair them.

Budget check
------------

``make budget-check`` on the release 1.0 layouts fails on hold in ``shift``
at FF, as round 4 did::

   make budget-check BUDGET_CHECK=build/exp/budgets/check BUDGET_CHECK_TOP=$B/top BUDGET_CHECK_PARTITION=$B/partition
   FAIL  slack        35 of 36 items passed, 293 s
           fail hold/shift/FF: -0.004375 ns (at least 0), push_data[123] to u_push_aligner.beat_data_q[123]$_DFF_P_/D; 3 of 10639 endpoints miss, by 0.00926 ns in all
   budget check: FAIL

In ``func`` the partition meets the measured budgets, with +21.9 ps of setup
at SS and +7.8 ps of output hold at FF. Scan shift takes a least delay of 0 at
every port, so the top's own least time is not counted there, and the
measured driver at the three ``push_data`` inputs is stronger than round 3's.
In ``func``, where the measured least delay of ``push_data[123]`` is
44.2 ps, the same path keeps +39.8 ps of hold at FF, and flat timing of both
levels passes hold in ``shift`` at FF with +8.8 ps. With
``BUDGET_CHECK_SDC=tests/cases/budgets_one_port_tighter.sdc``, which makes
``me_cmd_valid`` 200 ps tighter, the check fails on that port as well::

   fail setup/func/SS: -0.16441 ns (at least 0), me_cmd_valid to u_command_input.reserved_q[3]$_DFF_P_/D; 7 of 10639 endpoints miss, by 0.6805 ns in all

What was not run
----------------

Neither level was rebuilt with the allocation, and flat timing was not run
again, since no layout changed. The top's shares are not yet read by its
layout stages. Whether a stronger driver at the top should count in scan
shift is open: the budget check fails on it while flat timing passes.
