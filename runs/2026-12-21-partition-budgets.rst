Partition closed to its measured budgets
========================================

These runs rebuild ``xfr_partition`` from synthesis to its routed views
against the port budgets measured on the routed top, and sign it off against
them. The top is the routed, extracted build of the last top record
(``build/top/final.odb`` and ``final.spef``), timed with the partition views
that it was built on. The window macros have a typical view only, so the paths
that touch them are estimates.

You can repeat them with ``make budgets``, then ``make route-partition
gds-partition views-partition`` and ``signoff run signoff/xfr_partition.toml
-j 4 --out build/signoff_part``. Here the two budget scripts were run by hand
with the arguments of ``make budgets``, because make would first rebuild the
top from the partition's changed constraints. Each corner's view is written in
a session of its own. A second build from the same inputs gave the same DEF,
netlist, SPEF and views.

What changed
------------

``constraints/xfr_partition.sdc`` now reads
``constraints/xfr_partition_budgets.sdc`` twice: first for the drivers and
loads, before the reference register of the budgets is chosen, and then in
``func`` for the budgets. The clock port keeps ``BUFx4`` as its driver, and
the views are still written with no driver at all.

``scripts/partition_budgets.tcl`` writes three things from the routed top:

* At every input, the top's driving cell and the load that the top's net puts
  on it beyond the partition's pin. They are taken from the partition whose
  setup slack at that pin is least at SS, because that slack counts the slew
  at the pin through the partition's view. Each input's budget then ends at
  the input of that driving cell, and the partition's own timing adds the
  driver back, so it sees the top's arrival at every pin. 200 of the 322
  inputs are driven by ``BUFx2`` and 49 by an inverter. Sign-off takes no
  driver above drive 8, so ``BUFx8`` stands in for the top's ``BUFx10`` at
  ``push_data[59]`` and ``BUFx12f`` at ``push_tag[1]``.
* At every output, the load of the top's net, the largest of the four
  partitions at either corner for setup (0.22 to 10.09 fF, 4.5 fF on average)
  and the smallest for hold. This replaces the 10 fF of every output.
* The port entries of sign-off in ``signoff/xfr_partition.ports.toml``, one
  for each port, with its driver or load and its budget. The configuration
  includes that file, so the entries and the constraints come from one run
  and cannot drift apart. The clock and the ports that no path of the top
  reaches in ``func`` (``pull_tag``, ``push_tag``, ``scan_en``, ``scan_out``)
  keep their entries and first estimates in ``signoff/xfr_partition.toml``.

``scripts/partition_reference.tcl`` now records the delay of the partition's
own driver model at each input, which the budgets leave out, lists every path
that runs from an input port straight to an output port, and measures only
paths that are timed against the clock.

The floorplan keeps the outline frozen at RTL freeze, 182.034 x 41.580 um
(7,568.97 um2), in place of a height sized from each synthesis. This build
synthesized to 4,113.2 um2 of cells and macros, which is 56.0% of the core.

Reset feed-through
------------------

``rst_n`` reaches ``me_cmd_ready`` and ``me_access_ready`` through one gate
each, because the ready outputs close as soon as the reset is asserted. In the
top it is one path, from the reset synchronizer through the partition to the
``meP_`` ports. Timed against the partition's clock, it took its input budget
from the early arrival of the top's clock at the partition's clock pin
(183.6 ps at SS, partition 1) and its output budget from the late one
(206.3 ps, partition 3), so the partition saw a spread that the path does not
have. The two budgets were also each the worst of the four partitions, not
those of one path.

The budgets script now measures each such path in the top, for each partition
and corner: the time from the input of the top's driver at ``rst_n`` to the
top's requirement at the output pin. Plain input and output delays cannot
express it, because ``rst_n`` and the ready outputs also carry register paths
that need the early and the late clock arrival. So each path gets a
``set_max_delay -ignore_clock_latency`` from ``rst_n`` to its output, with
its reason above it in the budgets. Its value is the least such time over the
partitions and corners, plus the input and output delays of the file and the
late arrival of the reference register, from which the input delay starts.
At FF the bound is tighter than the top's own, so one value serves every
corner. Hold of the same paths stays timed against the clock. The top times
the same paths through the partition's view against the clock, and so does
flat timing. Until flat timing runs on these layouts, the bound rests on the
top's measurement alone.

.. list-table:: Reset to ready outputs, SS (ps)
   :header-rows: 1

   * - Figure
     - ``me_cmd_ready``
     - ``me_access_ready``
   * - Top, partition 1: time from its driver's input to the requirement
     - 149.9
     - 150.7
   * - Top, partition 1: path through the old view, pin to pin, and slack
     - 102.7, +18.0
     - 97.2, +24.3
   * - Bound in the budgets
     - 990.6
     - 993.2
   * - Old partition, old budgets (``BUFx4``, 10 fF)
     - -14.3
     - -1.2
   * - Old partition, new budgets
     - +31.9
     - +40.1
   * - New partition, new budgets
     - +65.8
     - +64.3
   * - New partition, new drivers and loads, timed against the clock
     - +31.9
     - +27.8

The partition rows are its own timing on its extracted wires, in the order
sign-off reads them. The miss of 24.4 ps in the last partition record was
measured with the budgets of the top's clock-tree database. The table's figure
of -14.3 ps is the old layout against the budgets as committed before this
change. Reading the path gives its causes:

* The clock spread above: the same layout reads 34 to 37 ps more against the
  bound than against the clock.
* The 10 fF load: the old output buffer (``BUFx3``) took 41.4 ps into
  10.3 fF, where the top puts 1.2 fF on the pin (28.2 ps).
* Inside the old partition, ``rst_n`` ran through its input buffer, an
  inverter shared with the command accept logic, and a repair buffer (26 ps)
  before the ``NOR2`` gate. In the new layout the inverter drives only the two
  ``NOR2`` gates: input buffer, inverter, gate and output buffer take 77.5 ps
  from pin to pin at SS. The new view's arc from ``rst_n`` to
  ``me_cmd_ready`` is 50.4 to 64.0 ps at SS (81.6 to 92.5 before) and 31.1 to
  37.4 ps at FF (46.4 to 51.7).
* In the top, ``rst_n`` reaches partition 1 through a chain of six ``BUFx3``
  repeaters, 290 ps after the synchronizer's clock, against 178 ps at
  partition 0. Partition 1 therefore binds both paths. That wire is the top's.

Hold in scan shift
------------------

The first whole sign-off on the new budgets failed in ``slack``, on hold in
``shift``, and was stopped before its last checks::

   FAIL  slack        33 of 36 items passed, 2124 s
           fail hold/shift/SS: -0.009007 ns (at least 0), push_data[119] to u_push_aligner.beat_data_q[119]$_DFF_P_/D; 4 of 10639 endpoints miss, by 0.01675 ns in all
           fail hold/shift/FF: -0.017346 ns (at least 0), cmpl_thread[1] to u_signal_map.completion_thread_q[1]$_DFF_P_/D; 43 of 10639 endpoints miss, by 0.2321 ns in all

The layout repairs hold in one session with the scan enable free, against the
``func`` constraints. The measured budgets raised the least delay of 170 spine
inputs above 0, up to 74 ps, while scan shift keeps 0 at every port, so hold
into the push and completion registers was repaired for ``func`` only. The
budgets now take every least delay above 0 as 0 in layout, and sign-off still
reads the measured figures. The layout was then rebuilt, and the rows below
are the rebuilt layout's.

Results
-------

.. list-table:: Before and after (sign-off figures unless noted)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS, worst
     - +35.4, ``me_signal_clear_thread[2]`` to ``u_signal_map.me_wake[7]``
     - +53.1, ``me_cmd_valid`` to ``u_command_input.reserved_q[4]``
   * - Hold at FF, worst
     - +10.4, ``me_cmd_offset[6]`` to ``u_command_input.offset_q[6]``
     - +4.7, ``me_signal_clear_mask[7]`` to ``u_signal_map.bitmap_q[23]``
   * - Setup at FF, hold at SS
     - +117.0, +37.7
     - +165.7, +36.3
   * - Setup and hold at TT
     - +97.3, +20.4
     - +130.7, +17.9
   * - Worst output path at SS
     - +53.5, ``u_operand_file.select_a_q[0]`` to ``me_operand_a_data[15]``
     - +56.2, ``u_operand_file.select_a_q[81]`` to ``me_operand_a_data[9]``
   * - Worst output hold at FF
     - +44.5, ``rst_n`` to ``me_access_ready``
     - +38.0, ``u_pull_aligner.pull_data[111]`` to ``pull_data[111]``
   * - Hold in ``shift`` at FF
     - not listed
     - +7.0, ``pull_request_tag[3]`` to ``u_pull_aligner.request_tag_q[3]``
   * - Mean clock arrival at SS, TT, FF (sign-off)
     - 160.8, 122.7, 102.4
     - 154.3, 118.4, 99.7
   * - Clock skew, port registers from the mean (sign-off, SS)
     - 21.9, 12.3
     - 29.6, 14.9
   * - Signal wire length
     - 168,283 um
     - 154,549 um
   * - Power of the workload, TT
     - 41.61 mW
     - 41.38 mW
   * - Static drop, VDD and VSS
     - 0.42%, 0.42%
     - 0.42%, 0.42%
   * - Standard cells, area
     - 23,457, 3,655.5 um2
     - 23,547, 3,620.3 um2
   * - Utilization after routing, with taps and macros
     - 65.7%
     - 65.2%
   * - Hold buffers, share of cell area
     - 1,264, 96.7 um2, 2.6%
     - 1,326, 101.2 um2, 2.8%
   * - SLVT share
     - 2.6%
     - 4.9%
   * - Clock tree buffers
     - 219
     - 166
   * - Clock arrival at SS, least to most, and spread (flow's extraction)
     - 153.2 to 175.7, 22.4
     - 140.2 to 170.9, 30.7
   * - Clock arrival at FF, least to most, and spread (flow's extraction)
     - 96.5 to 114.1, 17.6
     - 86.8 to 114.5, 27.7
   * - Router violations
     - 0
     - 0

The partition's insertion delay L fell from 160.8 to 154.3 ps at SS, so the
top's balance, which aims at the old figure, is to be redone on these views.
Hold at FF is now 4.7 ps, inside the 4 to 6 ps by which flat timing has read
hold inside a partition worse than the partition alone.

Views by corner
---------------

Each view is written in a session with one corner loaded. The figures are
the first point of each table (least clock slew and load), in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - Clock tree path, min rise to max fall
     - 136.8 to 177.5
     - 123.9 to 175.5
     - 89.3 to 115.5
     - 79.2 to 120.2
   * - Clock to output, least and most over 276 outputs
     - 283.7 to 534.2
     - 270.6 to 513.7
     - 160.9 to 319.7
     - 150.6 to 292.6
   * - Clock to output, ``cmd_valid``
     - 343.6 to 381.6
     - 326.1 to 344.9
     - 192.0 to 201.6
     - 179.4 to 187.5
   * - ``rst_n`` to ``me_cmd_ready``
     - 81.6 to 92.5
     - 50.4 to 64.0
     - 46.4 to 51.7
     - 31.1 to 37.4

FF is faster than SS throughout: its clock paths and outputs take 0.54 to 0.69
of the time at SS.

Convergence
-----------

The budgets above are round 1, measured on the top of commit 2dfd11d. The
partition's spine pins then moved to the hub's side of its edge
(runs/2026-12-21-top-cuts), so round 2 was measured on the routed top with
the moved pins, the new grid and the AHB-Lite change, and each later round
rebuilt the partition on the last round, re-timed the top with its ECO stage
on the new views and measured again. ``scripts/budget_shift.py`` compares
two rounds, figure by figure.

.. list-table:: Moves between rounds, ps (loads in fF)
   :header-rows: 1

   * - Figure
     - Count
     - Round 2 to 3, mean and largest
     - Round 3 to 4, mean and largest
   * - Input, largest
     - 317
     - +12.3, +99.7
     - -4.6, +110.0
   * - Input, least
     - 317
     - +1.2, -52.4
     - +3.5, +56.7
   * - Output, largest
     - 264
     - -5.3, +109.9
     - +27.6, +136.3
   * - Output, least
     - 264
     - -6.5, -49.9
     - -6.0, -38.1
   * - Reset bounds
     - 2
     - +25.7, +30.4
     - -13.6, -17.6
   * - Input loads
     - 322
     - +0.3, +15.1
     - -0.2, -15.1

The means settle within 28 ps, but single ports still move by up to 136 ps
between rounds, so the budgets have not converged port by port. A budget is
the time that the top takes on that path, and the top's repair stops once a
path meets its own constraint, so a path with slack in the top lengthens or
shortens with each new placement of the top. The largest moves are on
``pull_data`` and ``cmd_`` outputs, whose paths in the top end at the pull
buffers and sequencer registers at the spine's centre with slack to spare.

Round 3 is committed, and the partition is built and signed off on it. Timed
against round 4 without a rebuild, in a sign-off run of ``slack`` alone, the
same partition keeps +41.9 ps of setup and meets hold in ``func`` at both
corners, and misses hold in ``shift`` at FF by 4.4 ps on three ``push_data``
inputs, whose round-4 driver is stronger. Flat timing of both routed levels
passes in ``func`` and ``shift`` at SS and FF (runs/2026-12-21-closure), which
is what the budgets stand for.

Sign-off
--------

The whole sign-off run on the rebuilt layout, without ``--record``, passed
every check but ``record``::

   SIGNOFF FAIL xfr_partition (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       11 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): max_delays_ns
           fail excepted_endpoints: 2, recorded as 0 (within 0.02)
           fail exceptions: 3, recorded as 1 (within 0.02)
           fail setup_slack_ns: 0.053092, recorded as 0.035358 (within 0.0168)
           fail wire_length_um: 1.5455e+05, recorded as 1.6828e+05 (within 3.37e+03)

``record`` compares the run's figures with ``runs/signoff.csv``, which still
holds the last layout's. The two bounded reset paths add two exceptions and
the new figure ``max_delays_ns``, and setup and wire length moved with the
layout. The row is renewed by a run with ``--record``, which was not made
here. The ``goals`` check passed with ``die_area_um2`` at 7,569 against 7,600,
``ir`` at 0.42% on both rails, ``drc`` with no violation, and ``mutants`` with
29 of 30 caught.

What was not run
----------------

The sign-off figures above are those of the round-1 build. The whole
``--record`` run of the round-3 build is in runs/2026-12-21-closure. Budgets
that move by less between rounds would need the top to hold each measured
path at its budget, which the flow does not do.
