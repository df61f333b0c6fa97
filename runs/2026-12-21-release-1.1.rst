Release 1.1 run
===============

Release 1.1 recovers area and power at the top. This record gives the
``make signoff`` of release 1.1 from a fresh clone, the sign-off runs at the
release bars, and the top's buffer census and power by class before and
after. The release 1.0 figures come from the layouts of commit b13e721,
rebuilt byte for byte in release 1.0.1, and its sign-off power table.

Fresh clone
-----------

This is the run that release 1.1 stands on. It was one ``make signoff`` from
a fresh clone with an empty ``build/``, at commit e9f33a9, on 15 cores with
the release sign-off runs and CI beside it. It built both levels from the RTL
to GDS and passed every step in 143 minutes::

  === layout-partition: make gds-partition views-partition handoff-views-partition
  --- layout-partition passed in 188 s
  === signoff-partition: signoff run signoff/xfr_partition.toml -j 4 --out build/signoff/xfr_partition
  --- signoff-partition passed in 1794 s
  === layout-top: make gds-top
  --- layout-top passed in 612 s
  === signoff-top: signoff run signoff/tanana_xfr.toml -j 4 --out build/signoff/tanana_xfr
  --- signoff-top passed in 4528 s
  === floorplan: make check-floorplan-partition check-floorplan-top
  --- floorplan passed in 5 s
  === checks: make checks
  --- checks passed in 1102 s
  === flat-timing: make flat-timing
  --- flat-timing passed in 53 s
  === clock-report: make clock-report
  --- clock-report passed in 36 s
  === allocation-check: make allocation-check
  --- allocation-check passed in 156 s
  === power-report: make power-report
  --- power-report passed in 4 s
  === handoff: make handoff
  --- handoff passed in 82 s
  11 passed, 0 failed

  SIGNOFF PASS xfr_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tanana_xfr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no copy of the locked limits beside it, so ``lock`` had
nothing to compare there. Its flat timing, clock report, power by class and
drop check give the figures of this record, equal to those of the
development build. The partition's layout is byte for byte that of
release 1.0.

Sign-off at the release bars
----------------------------

``signoff run --release`` ran at both levels in the development checkout,
where the locked files lie beside it, on its own build of the same commits.
That build's routed netlists, DEFs and SPEF equal the fresh clone's byte for
byte (``make compare-layouts``), and its GDS differ only in their time
stamps. The top was first signed off with ``--record``, which wrote its new
figures into ``runs/signoff.csv``, since the release bars compare them::

   signoff run signoff/xfr_partition.toml --release -j 4 --out build/signoff/xfr_partition
   SIGNOFF PASS xfr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/tanana_xfr.toml --record -j 6 --out build/signoff/tanana_xfr
   SIGNOFF PASS tanana_xfr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff run signoff/tanana_xfr.toml --release -j 4 --out build/signoff/tanana_xfr_release
   SIGNOFF PASS tanana_xfr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpts are in ``runs/excerpts/xfr_partition-release-1.1.txt``,
``tanana_xfr-record-1.1.txt`` and ``tanana_xfr-release-1.1.txt``. The
partition's run was made at commit e29cb4a and the top's at 5d83d1a and
e9f33a9, on the build of 5d83d1a; the later commits change no file that
either level's build or sign-off reads, but ``runs/signoff.csv``, which the
record wrote.

The partition's layout is byte for byte that of release 1.0. A rebuild of it
on the allocation's budgets met timing but failed its own sign-off (static
drop 0.62% on VDD against 0.5%, and one input without a port buffer), so the
partition stays on the round-3 budgets that it was signed off on.

Buffer census
-------------

``make buffer-report`` on both releases' routed tops:

.. list-table:: Inserted buffers and inverters of the top
   :header-rows: 1

   * - Class
     - 1.0 cells
     - 1.0 um2
     - 1.1 cells
     - 1.1 um2
   * - Clock tree
     - 431
     - 100.5
     - 501
     - 116.9
   * - Hold
     - 5,614
     - 467.6
     - 1,860
     - 152.0
   * - Repeaters on long nets
     - 14,674
     - 1,569.1
     - 5,894
     - 771.6
   * - Port buffers
     - 1,383
     - 114.4
     - 1,378
     - 120.0
   * - Timing repair on short nets
     - 5,095
     - 458.1
     - 2,903
     - 305.9
   * - Total
     - 27,197
     - 2,709.9
     - 12,536
     - 1,466.4

The top's own standard cells, without partitions, macros, fillers and taps,
take 6,863.0 um2 (8,065.9 in release 1.0): 25,773 cells at synthesis and
38,296 routed. By bus, the bank read data to the push stations fell from
6,784 cells to 211, the scan chain links from 4,302 to 461, ``scan_en`` from
907 to 335, and the bank request registers to the bank pins from 4,370 to
2,940. In release 1.1, 8,518 of the 9,408 scan links join flops on the same
clock net, and 365 links carry 428 hold buffers.

Power by class
--------------

``make power-report`` on the sign-off power tables at TT with the workload's
activity:

::

   class                        1.0 mW   1.1 mW
   clock tree                    2.814    3.111
   clock gates                   0.350    0.440
   flops                         4.127    4.475
   logic                         1.393    1.362
   repeaters on long nets        5.717    2.865
   hold buffers                  0.560    0.679
   port buffers                  1.002    1.059
   timing repair on short nets   1.045    0.715
   banks (Liberty)              26.964    8.761
   own power of the top         43.972   23.466
   partitions                  166.007  166.007
   banks, stated power          48.000   48.000
   total (power_mw)            257.979  237.473

The top's own power fell by 46.6%. The bank clock gates cut the banks'
Liberty power, which is charged at their clock pins, by 18.2 mW, and the
repeaters' fell by 2.9 mW. The clock tree, the clock gates and the flops
rose by 0.8 mW together, with the bank feed and pad buffers, eight more
gates, and a register tree built again on another placement.

Clock
-----

``make clock-report`` reads the latest ``clk`` arrival at 399.4 ps and a
spread over both levels of 61.8 ps at SS, 52.2 ps at TT and 51.5 ps at FF
(release 1.0: 92.9, 71.7 and 67.6 ps). The banks are now the earliest sinks
at 337.6 to 348.1 ps against the top flops' mean of 377.0 ps, so they lead by
28.9 to 39.4 ps, inside the plan's window of 15 to 45 ps. The latest sink is
a top flop at 399.4 ps, and the partitions' flops arrive at 360.6 to 387.7 ps.

Timing
------

Flat timing of both routed levels passes in both modes at both corners:
``func`` setup +8.5 ps at SS and hold +10.0 ps at FF, ``shift`` hold +23.7 ps
at SS and +10.0 ps at FF. The top's sign-off gives +13.9 ps of setup at SS on
``egress_ready`` and +8.5 ps of hold at FF.

Partition budgets
-----------------

``make allocation-check`` passes: the signed-off partition meets the
allocation's budgets in both modes at SS, TT and FF, with +4.8 ps of setup at
SS and +0.4 ps of output hold at FF at the least, as the allocation leaves
each level half of a path's slack less 10 ps. ``make budget-check``
measures the budgets on the release 1.1 top and fails on hold in ``shift``::

   FAIL  slack        34 of 36 items passed, 208 s
           fail hold/shift/TT: -3.1e-05 ns (at least 0), push_data[104] to u_push_aligner.beat_data_q[104]$_DFF_P_/D; 1 of 10639 endpoints miss, by 3.1e-05 ns in all
           fail hold/shift/FF: -0.004823 ns (at least 0), push_data[104] to u_push_aligner.beat_data_q[104]$_DFF_P_/D; 6 of 10639 endpoints miss, by 0.01545 ns in all
   budget check: FAIL

In ``func`` the partition meets the measured budgets with +25.9 ps of setup
at SS and +10.4 ps of hold at FF. In ``shift`` every port takes a least delay
of 0, so the top's own least time is not counted, and the top's measured
driver at the ``push_data`` inputs is stronger than round 3's. Flat timing
passes the same hold with +10.0 ps.

The top was first held to the partition's shares at every pin, hold
included. At the microengine outputs the top then missed the specification's
336 ps by 48 ps, and its hold repair padded the ``scan_in`` paths with six
buffers each, which flat timing then missed by 16 ps, and every
``push_data`` path, 1,802 hold buffers in all. The shares now hold the top
to its setup share at the spine pins alone.

Drop at one partition's full rate
---------------------------------

``make ir-spread`` now spreads the top's own power from its sign-off report
in place of release 1.0's fixed 44.1 mW. At the workload the sum of both
rails is 4.60% in the point model and 2.00% spread. With one partition at
its full rate:

.. list-table:: Sum of both rails, point model and spread model
   :header-rows: 1

   * - Full rate
     - Point
     - Spread
   * - Partition 0
     - 5.69%
     - 2.64%
   * - Partition 1
     - 5.72%
     - 2.75%
   * - Partition 2
     - 6.26% (fails)
     - 2.63%
   * - Partition 3
     - 6.30% (fails)
     - 2.75%

Release 1.0.1 read 6.31% for partition 3. The drop there comes from the
partition's current, so the top's lower power moves it little.

Attempts at the targets
-----------------------

Each target of the release was reached, but the partition budgets. The tries
on the way, each judged at the clock tree stage or after routing:

- Giving the long nets M5 to M7 in routing: global routing found no overflow,
  but detailed routing left 286,039 violations, most on M6 in the hub, and
  M4 to M7 left 251,277. Routing keeps its own layers.
- Recovering every repeater on nets with slack, without a slew limit: 8,686
  inserted cells and 6,550 um2, but a bank write data pin reached 645 ps of
  slew and the ECO then added 8,562 buffers. A slew limit of 150 ps still let
  routed slews reach 271 ps. At 120 ps the routed top is clean.
- The repeater recovery also took out the buffer behind 36 input ports,
  which sign-off's electrical check fails, so nets that join a port keep
  theirs.
- Aiming the banks at a 40 ps lead gave a routed spread of 94.4 ps, with the
  banks leading by 44 to 60 ps. The balance against the partitions still
  allowed for banks on the register tree and left the top's flops 27 ps
  early, which cost 16 ps in flat timing at the ``me<p>_`` inputs.

Figures of the macro margin, the hand-off views and the drop are given in
the plan and the integration notes.

What was not run
----------------

The current density on M9 was not measured again. The reset-to-output times
of the views were not compared with the routed netlist, as release 1.0.1 did.
The per-bank list of bank reads that miss at the kit's 1.41 was not made;
only the worst is given. CI ran as the README gives.
