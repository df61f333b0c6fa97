Release 1.2 run
===============

Release 1.2 times the typical-only macros at the kit's corner ratio and
closes timing at both levels and flat on it. This record gives the runs that
decided the top's layout, the bank read paths before and after, the buffer
census against release 1.1, the partition's budgets in both modes, the
views against sign-off, and the sign-off runs, in the order in which they
were made. The sections up to "Far repeater midway between the load groups"
describe layouts that came before the release; the release's layouts are
those of commit f1e1b18, and its runs are in the last section. The release
1.1 figures come from its layouts (commit 0d89179) timed with the new
constraints where a row says so.

Constraints
-----------

Both levels' constraints time the banks and window macros at SS with a late
derate of 1.481 (1.41 x 1.05) and at FF with an early derate of 0.717
(0.755 x 0.95). TT and the other side of each corner keep 1.10 and 0.90. The
corner is that of the cell libraries that a session has read, and the
layout's sessions, which hold SS and FF, take 1.481 and 0.717 at both. The
plan gives the derivation from ``BUFx4_ASAP7_75t_R``.

Bank read paths
---------------

On the routed release 1.1 top, timed with the new constraints, the bank 0
read into partition 1's push station missed by 61.1 ps at SS. Its net ran
365 um from the bank to six loads with no repeater, and extraction gave it
9.1 kohm, 85.9 fF and 352 ps of wire delay::

  322.9  682.7 v g_bank[0].u_ram.u_macro/rd_out[25] (fakeram_256x128)
  351.9 1034.6 v _38953_/A1 (AO332x1_ASAP7_75t_R)
   71.6 1106.2 v _38953_/Y (AO332x1_ASAP7_75t_R)
                -61.1   slack (VIOLATED)

The repeater recovery of release 1.1 had taken out its repeaters because the
estimate, priced on M6 and M5, gave that net 100 ps and the path 179 ps of
slack. On the release 1.2 top the same path passes with +52.2 ps, through the
two repeaters that each bank read net now takes at placement::

  322.9  688.6 v g_bank[0].u_ram.u_macro/rd_out[25] (fakeram_256x128)
   65.5  754.0 v bank_read_near22244/Y (BUFx6f_ASAP7_75t_R)
  169.0  923.0 v bank_read_far22243/Y (BUFx6f_ASAP7_75t_R)
   84.3 1007.2 v _38802_/Y (AO332x1_ASAP7_75t_R)
                 52.2   slack (MET)

The worst bank read is now bank 5 into partition 0's station
(``push_data[122]``), at +11.2 ps, and the worst path into the banks keeps
+187.0 ps (release 1.1: +151.2 ps at the old lead of 25 ps).

Runs that decided the layout
----------------------------

Each run below rebuilt the top from the stage that changed, on the partition
built with the new constraints, and was judged after the clock tree, and the
last ones after routing. The area is that of the top's own standard cells,
and the cells are the inserted buffers and inverters.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Change
     - Area (um2)
     - Cells
     - Result
   * - Estimate priced at extraction's 25.4 ohm and 0.238 fF a micron
     - 8,217
     - 22,835
     - Routed setup +10.7 ps, within 4 ps of the estimate, but 7,857 cells
       on the bank reads and 15,000 cells upsized. Over both limits.
   * - The same price from the clock tree on, M6 and M5 at placement
     - 7,842
     - 18,213
     - The change of price left a path at -322 ps, and repair resized
       24,000 cells at once.
   * - One repeater on each bank read net after the recovery, 0.200 fF
     - 7,436
     - 14,118
     - Repair upsized the repeaters to ``BUFx16f`` and resized 19,000 cells.
   * - M6 and M5 again, the repeater after the recovery, not held
     - 7,196
     - 14,969
     - Repair replaced 1,016 repeaters with 2,450 and left the bank reads
       40 ps slower than two held repeaters would.
   * - Two held repeaters after the recovery
     - 7,137
     - 14,635
     - Routed setup -23.5 ps on microengine inputs to the partitions, and
       the top's flops spread over 80 ps: the tree builder had skewed them
       for bank reads still on the length repair's repeaters.
   * - Two held repeaters at placement, banks led by 15 ps
     - 7,065
     - 14,546
     - Routed setup +11.2 ps, hold +10.1 ps, spread 51.6 ps. Sign-off of
       the top failed its slew limit on 48 far repeater inputs at SS, up to
       387 ps against 320 ps.
   * - A third repeater midway on every bank read net, at placement
     - 7,502
     - 18,624
     - No slew over the limit, and setup +1.2 ps at the top, but the top's
       flops spread over 98 ps at SS, 4,629 hold buffers, and flat timing
       missed setup by 24.1 ps on microengine and egress inputs.
   * - Two held repeaters, and a third inserted by the ECO on the 229 nets
       whose far edge passed 280 ps
     - 7,099
     - about 14,800
     - The new repeaters were legalized up to 24 um away and routed over
       twice their distance in the full hub: setup -23.1 ps.
   * - Two held repeaters, and the near repeater's wire at twice the width in
       routing
     -
     -
     - Global routing without overflow, but detailed routing had not ended
       after 13 minutes. Stopped.
   * - Two held repeaters, and the ECO routing the 229 wires again at twice
       the width
     - 7,065
     -
     - Setup +12.0 ps, hold +10.1 ps, spread 51.4 ps, no routing violation,
       but 23 far edges still over 320 ps on the flow's extraction.
   * - The same at three times the width
     - 7,065
     - 14,546
     - Setup +12.2 ps, hold +10.1 ps, spread 51.3 ps, no routing violation,
       and again 23 far edges over 320 ps (worst 390 ps): the widened wires'
       extracted edges barely moved.

The layouts that the committed flow builds are those of the sixth row, two
held repeaters at placement with the banks led by 15 ps.

The trials behind the repeaters' choice timed every bank read on one clock
tree database at the extracted price: one ``BUFx16f`` a net gave the worst
read -17.1 ps and a load slew of 352 ps, over the 320 ps limit, and two
``BUFx6f`` gave -20.4 ps and 270 ps. That estimate still read the far
repeater's input 30% faster than extraction.

Two mistakes were found on the way. The runs up to the fifth row took the
partition's insertion delay L from the release 1.1 build, since the top's
clock tree stage reads it from ``build/partition``, so their balance aimed at
173.3 ps where the new partition gives 162.5 ps. And an allowance of 10 ps
for routing, set from one of them, aimed one run 10 ps early. With the right
L the routed flops came within 3 ps of the balance, and the allowance is 0.

Buffer census and power by class
--------------------------------

``make buffer-report`` on the routed tops:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 cells
     - um2
     - Release 1.2 cells
     - um2
   * - Clock tree
     - 501
     - 116.9
     - 458
     - 106.8
   * - Hold
     - 1,860
     - 152.0
     - 1,582
     - 128.1
   * - Repeaters on long nets, the bank read repeaters among them
     - 5,894
     - 771.6
     - 8,342
     - 1,046.6
   * - Port buffers
     - 1,378
     - 120.0
     - 1,381
     - 117.3
   * - Timing repair on short nets
     - 2,903
     - 305.9
     - 2,783
     - 277.2
   * - Total
     - 12,536
     - 1,466.4
     - 14,546
     - 1,676.0

The bank read data took 211 cells in release 1.1 and 2,331 now, 2,048 of
them the held repeaters (298.6 um2). The request registers to the bank pins
took 3,046 (2,938), and the writers of those registers 2,909 (2,842). The
top's own standard cells cover 7,065.4 um2 (6,863.0).

Sign-off's power check alone (``--only power,electrical,slack,clocks``) on
the development build gives 238.3 mW at TT on the workload, and
``make power-report`` shares 23.7 mW of it to the top's own cells (release
1.1: 23.5 mW). The same run gives the top's setup slack as +19.1 ps at SS
and its hold slack as +9.4 ps at FF, and fails electrical as below.
Partition budgets
-----------------

``make budget-check`` measured the budgets on the release 1.2 top in both
modes and timed the signed-off partition against them with sign-off's slack
check. It passed in ``func`` and ``shift`` at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +30.5 ps (``me_signal_clear_mask[1]``)
     - +10.2 ps
   * - ``shift``
     - +5,489.5 ps
     - +10.0 ps (``me_cmd_thread[1]``)

On the release 1.1 layouts the new measurement took ``push_data[104]`` in
``shift`` hold at FF from -4.8 to +27.0 ps, and left ``scan_in[1]`` at
-0.4 ps, a scan port that keeps the tester's least delay of 0. The release
1.2 partition, built on the new constraints, repairs it in its own layout.

Views against sign-off
----------------------

The views were traced and corrected on the release 1.1 layouts, timed with
the new constraints, against a sign-off run of the same layouts with
``--only slack``. On the top, ``egress_data[99]`` read -4.5 ps on the views
and +49.4 ps in sign-off at SS. Term by term:

.. list-table::
   :header-rows: 1

   * - Term
     - Views (release 1.1)
     - Sign-off
     - Share of the gap
   * - Reference arrival that moves the output delay
     - early, 345.1 ps at ``u_ingress.head_bank_q[7]``
     - late, 402.1 ps at its own reference register
     - +51.5 ps, of which about 37 ps are the 5% derates on 371 ps
   * - Another reference register, and sign-off's driver on ``clk``
     -
     -
     - +5.5 ps
   * - Arrival at the port
     - 744.6 ps (the arc, derated)
     - 747.7 ps
     - \-3.1 ps
   * - Reconvergence credit
     - none
     - none, both sides late
     - 0

The views' constraints now move each delay by the reference's arrival on the
delay's own side, choose the reference at each corner alone, and lower the
bounds without clock latency by the latency that the views hold. The top's
``rst_n`` had read 131.6 ps above sign-off and the partition's
``me_cmd_ready`` 161 ps for that reason. On those layouts the corrected
views read ``egress_data[99]`` at +47.4 ps, every port of both levels at a
positive slack, and at most 14.8 ps above sign-off (on hold, ``scan_out[9]``
in ``shift``). A copy of the view with that output slowed by 60 ps fails
``make check-views``, as does the test ``test_negative_slack_fails`` on a
view slowed by 300 ps.

``make handoff`` and ``make check-views`` were not run on the new layouts,
since the check compares each port with a sign-off report of the same
layouts, and the top's sign-off was not run to its end.

Release runs
------------

Sign-off of the partition, built on the new constraints and budgets::

  signoff run signoff/xfr_partition.toml --record
  SIGNOFF PASS xfr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff run signoff/xfr_partition.toml --release
  SIGNOFF PASS xfr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its setup slack is +27.8 ps at SS and its hold slack +10.2 ps at FF, and it
draws 41.66 mW. The ``--record`` run wrote its figures into
``runs/signoff.csv``.

Sign-off of the top with ``--record`` on the layouts of the sixth row was
stopped after 58 minutes, once every check but drc, goals and record had
reported. All passed, slack among them, but one::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 48 pins over; worst bank_read_far23257/A 0.3868 ns (at most 0.32)
        fail slew/func/TT: 21 pins over; worst bank_read_far23257/A 0.3651 ns (at most 0.32)
        fail slew/func/FF: 14 pins over; worst bank_read_far23257/A 0.3555 ns (at most 0.32)

The same in ``shift``. Every pin over the limit is the input of a far bank
read repeater.

Flat timing of both levels on those layouts passes in both modes::

  func SS  Setup: worst slack 8.9 ps     func FF  Hold: worst slack 10.1 ps
  shift SS Setup: worst slack 4746.8 ps  shift FF Hold: worst slack 10.1 ps

``make clock-report`` gives a spread over both levels of 52.0 ps at SS,
52.4 ps at TT and 52.9 ps at FF, and a latest arrival of 388.6 ps at SS.
``make macro-derate`` passes: the banks close setup up to a late derate of
1.531 (bank 5 into partition 0's station, +26.6 ps at 1.41 and +2.7 ps at the
falling edge's 1.52), and hold down to 0.007; the window macros close up to
2.261 and down to 0.117, at each level and flat. ``make budget-check``
passes, as above.

Drop at each partition's full rate
----------------------------------

Not measured again: ``make checks`` reads the top's power from its sign-off
report, and the top's sign-off did not reach its end.

Not run or not met
------------------

- The top's sign-off failed its slew limit, and ``--release`` was not run at
  the top.
- ``make checks``, ``make handoff``, the drop at each
  partition's full rate and a ``make signoff`` from a fresh clone were not
  run on the new layouts.
- The views were corrected and checked on the release 1.1 layouts only.
- The trials that chose the repeaters timed estimates on one database; only
  the runs in the table were routed.

Far repeater midway between the load groups
-------------------------------------------

A later run moved each bank read net's far repeater from just short of the
far group to midway between the near group's last load and the far group's
first, and rebuilt the top from placement on the same partition. On bank 0
the near repeater had stood at x = 119 um, its near loads at 131 to 141 um
and the far repeater at 226 um, with the near loads spread over 40 um in y,
so the far repeater's input carried the whole span.

.. list-table::
   :header-rows: 1

   * - Figure
     - Far repeater at the far group
     - Far repeater midway
   * - Setup at SS after the clock tree
     - +7.3 ps
     - +26.8 ps
   * - Routed setup at SS, hold at FF (after the ECO)
     - +11.2 ps, +10.1 ps
     - +16.0 ps, +10.1 ps
   * - Spread at SS, banks' lead (routed)
     - 51.6 ps, 14.1 to 21.8 ps
     - 55.1 ps, 17.1 to 27.0 ps
   * - Endpoints under the 10 ps hold margin at FF before the ECO
     - 3 (worst +6.7 ps)
     - 552 (worst +2.2 ps)
   * - Hold buffers inserted by the ECO
     - 381
     - 942
   * - Inserted buffers and inverters, area
     - 14,546, 1,676.0 um2
     - 15,659, 1,754.3 um2
   * - The top's own standard-cell area
     - 7,065.4 um2
     - 7,149.6 um2
   * - Sign-off ``--only electrical,slack,clocks``
     - electrical failed, 48 slew pins at SS
     - electrical 13 of 13 and slack 42 of 42 passed

The slew failure is gone, but the census and the area are over the targets
of 15,000 and 7,100 um2, through the ECO's hold buffers. Which endpoints
took them, and why routing left 552 under the margin, has not been traced.
The full sign-off of the top, flat timing, the clock report, the macro
derate limits, the budgets, the checks and the hand-off were not run on this
layout.

Port delays counted from a register chosen without wires
--------------------------------------------------------

The constraints take every port delay from the register nearest the mean
clock arrival, and that register is chosen when the constraints are read.
The top's ECO read its constraints before the routed SPEF, so it chose the
register on a tree without wires. On the routed database of the layout
above, read in both orders:

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register
     - Its arrival at FF
     - Endpoints under the 10 ps hold margin at FF
   * - Constraints, then SPEF (the ECO as it was)
     - ``u_register_access.address_q[7]``
     - 210.3 ps
     - 552 (worst +2.2 ps)
   * - SPEF, then constraints
     - another register nearer the mean
     - 223.1 ps
     - 11 (worst +7.4 ps)

Every input port thus read about 13 ps less hold in the ECO than on the
extracted wires: 111 of the 552 were ``ingress_data`` inputs and the rest
microengine inputs into the partitions. Their 942 hold buffers slowed the
same inputs, and flat timing at SS then read +0.2 ps, on
``me2_signal_clear_mask[11]`` into partition 2.

The top's ECO now reads the SPEF first, the routing stage estimates the
placement wires before its constraints, the clock tree stage estimates them
before its second reading (its reference and figures are unchanged), and the
views read the SPEF first. Rebuilt from the clock tree on the same partition
(flow reports, commit 52ac885):

.. list-table::
   :header-rows: 1

   * - Figure
     - Constraints before the wires
     - Wires first
   * - Routed, before the ECO: setup at SS, hold at FF
     - -9.5 ps, +2.2 ps
     - -15.8 ps, +6.4 ps
   * - ECO: new or resized cells, nets routed again
     - 1,042, 1,817
     - 376, 751
   * - After the ECO: setup at SS, hold at FF
     - +16.0 ps, +10.1 ps
     - +16.4 ps, +10.2 ps
   * - Spread at SS, banks' lead
     - 55.1 ps, 17.1 to 27.0 ps
     - 53.9 ps, 18.8 to 25.4 ps
   * - Hold buffers, all inserted buffers and inverters (``make buffer-report``)
     - 2,028, 15,659
     - 1,350, 14,981
   * - The top's own standard-cell area
     - 7,149.6 um2
     - 7,096.9 um2

The partition's routing stage reads its constraints before any wires too.
On the partition's final database the register chosen without wires
arrives 6.3 ps earlier at SS and 6.0 ps earlier at FF than the one chosen on
the extracted wires. A trial build of the partition with its routing stage
estimating the wires first repaired differently on the global routes, and
its detailed routing ended with 46 violations over the read window macro,
so extraction stopped. The release keeps the partition as it was signed
off, and the order stays as it was in the partition's flow.

Flat timing at the constraints' macro derates
---------------------------------------------

Flat timing had set 1.10 late and 0.90 early on both macro kinds after
reading the top's constraints, in place of their 1.481 at SS and 0.717 at
FF. On the small flat case the bank's clock-to-output arc read 239.8 ps and
its path +558.2 ps; at the constraints' derate 322.9 ps and +475.1 ps. Every
bank read in flat timing at SS was thus 83.1 ps optimistic, and hold on
paths launched by a macro at FF about 40 ps. The release 1.2 figures of
flat timing before this change (+8.9 ps at SS on the sixth row's layout)
came from such runs. ``make macro-derate`` had set the macros' derate
itself, so its limits were right.

Flat timing on the layouts of commit 52ac885, with the constraints'
derates:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +15.0 ps, ``me1_signal_clear_mask[1]`` into partition 1
     - +27.6 ps
   * - ``func`` FF
     - +176.7 ps
     - +10.2 ps, the top's pull slot of partition 3 into bank 5's write
       data register
   * - ``shift`` SS
     - +4,732.8 ps
     - +27.6 ps
   * - ``shift`` FF
     - +4,854.1 ps
     - +10.2 ps

The bank reads keep +32.0 ps at SS, into the push stations +44.1 ps
(register 0; 1 +65.4, 2 +53.2, 3 +48.6 ps), and the grant loop +23.5 ps. The same
flat timing on the layout before the port reference change read +0.2 ps at
SS and +10.3 ps at FF.

A clock leaf split in the ECO
-----------------------------

Sign-off of the top with ``--record`` on the layout of commit 52ac885
passed 28 checks and failed one::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 63.779 ps (at most 60), g_bank[5].u_arbiter.bank_write_data[0]$_DFF_P_/CLK; 10 of 9425 pins over
        fail slew/shift/TT: 63.779 ps (at most 60), g_bank[5].u_arbiter.bank_write_data[0]$_DFF_P_/CLK; 10 of 9425 pins over

All ten pins hang on one leaf, ``clknet_leaf_0__11108_``: a ``BUFx12``
whose own edge is 24.6 ps drives 19 of bank 5's write data registers over
40 x 47 um of wire, which reads 64.0 ps at TT and 69.1 ps at SS at the far
flops. The next slowest leaf reads 50.1 ps at TT. The leaf's routing had
changed with the routing stage's new read order.

The ECO now splits every flop clock leaf whose worst sink reads over 62 ps
at SS after the repair, about 1.08 times its TT edge on these leaves: a
second driver of the same cell, fed from the same net, at the centre of the
half of the sinks farther from the first driver. On the same routed
database (commit f1e1b18): 9 of the 19 sinks moved, 377 new or resized
cells, setup +16.4 ps at SS and hold +8.5 ps at FF in the flow's reports,
no routing violation; 14,982 inserted buffers and inverters and 7,097.1 um2
of the top's own cells. The hold is that of a scan path into a moved flop,
``g_bank[5].u_arbiter.bank_write_data[88]``, which the repair, run before
the split, did not see. Split ahead of the repair, the same path kept the
same slack and the repair added 21 cells, since the session times the
changed leaves without wires. Sign-off's clocks check then passes, with
the slowest flop clock edge at 50.6 ps at TT.

Release runs on the layouts of commit f1e1b18
---------------------------------------------

The partition is the one signed off before (the same netlist, DEF, SPEF and
GDS, rebuilt byte for byte on this machine). Sign-off, in the development
build::

  signoff run signoff/xfr_partition.toml --release
  SIGNOFF PASS xfr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/tanana_xfr.toml --record
  SIGNOFF PASS tanana_xfr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff run signoff/tanana_xfr.toml --release
  SIGNOFF PASS tanana_xfr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's setup slack is +23.7 ps at SS (``me1_signal_clear_mask[1]`` into
partition 1) and its hold slack +8.2 ps at FF (the scan path into
``g_bank[5].u_arbiter.bank_write_data[88]``); it draws 238.3 mW, and its drop
is 1.72% on VDD and 1.52% on VSS. The ``--record`` run wrote its figures into
``runs/signoff.csv``. Excerpts: ``runs/excerpts/xfr_partition-release-1.2.txt``,
``runs/excerpts/tanana_xfr-record-1.2.txt`` and
``runs/excerpts/tanana_xfr-release-1.2.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make flat-timing``
     - passes: ``func`` setup +15.3 ps at SS (``me1_signal_clear_mask[1]``
       into partition 1), hold +8.5 ps at FF (the same scan path);
       ``shift`` setup +4,732.8 ps, hold +8.5 ps; the bank reads +32.1 ps
       at SS, into the push stations +44.1 ps
   * - ``make clock-report``
     - passes: spread 53.9 ps at SS, 47.6 ps at TT, 48.2 ps at FF; latest
       ``clk`` arrival 398.8 ps at SS
   * - ``make macro-derate``
     - passes: the banks close setup up to 1.621 (bank 0 into the egress's
       output slot 0: +32.1 ps at 1.481, +47.6 ps at 1.41, +23.6 ps at 1.52)
       and hold down to 0.007; the window macros 2.261 and 0.117; at each
       level and flat
   * - ``make budget-check``
     - passes: ``func`` setup +24.0 ps at SS (``me_signal_clear_mask[1]``),
       hold +10.2 ps at FF; ``shift`` hold +9.7 ps at FF
       (``me_cmd_offset[4]``)
   * - ``make allocation-check``
     - fails three ``func`` checks against the allocation: setup at SS
       -22.2 ps from ``scan_in[0]`` (2 endpoints), output hold at FF
       -8.2 ps at ``cmd_tag[1]`` (3 outputs), hold at FF -6.2 ps from
       ``me_signal_wait_mask[10]`` (20 endpoints)
   * - ``make checks``
     - passes: scan shift through every chain of both levels, the reset
       check, SLVT 11.1% (partition), 5.7% (top), 9.5% (whole design), hold
       buffers 2.6% and 1.6% of cell area, both rails' drop summed at one
       point 4.62% (point model) and 2.01% (spread model)
   * - ``IR_SPREAD_FULL_RATE=u_partition_3 make ir-spread``
     - fails: 6.33% summed at one point in the point model (2.51% VDD and
       2.67% VSS at the top), cells at 0.628 V; 2.76% in the spread model.
       Partition 2: 6.29%
   * - ``make buffer-report power-report``
     - 14,982 inserted buffers and inverters, 1,701.8 um2; the top's own
       standard cells 7,097.1 um2 and 23.66 mW
   * - ``make handoff``
     - writes every view and fails the view check of the top at SS in both
       modes: ``ahb_hwdata[31]``, ``scan_in[11]`` and ``ahb_hwdata[24]``
       read 15.7, 15.2 and 15.1 ps more hold slack on the views than in
       sign-off, over the 15 ps allowed. No port is negative. The other
       checks of both levels pass, so no manifest is written.

The views' excess on ``ahb_hwdata[24]`` is extraction: timed by the layout
tool on the flow's SPEF its hold slack at SS is 232.2 ps (the views read
234.1 ps), and on sign-off's own SPEF of the same layout 219.0 ps, sign-off's
figure. The data path's wires read about 13 ps faster in sign-off's
extraction.

A fresh clone at commit f1e1b18 built both levels byte for byte equal to
the development build (``make compare-layouts``: PASS, the GDS with its
time stamps left out), as did one at commit 52ac885 before it. The ECO
script of commit c83c809, whose comments alone changed, rebuilt the top byte
for byte equal again. The ``make signoff`` of the fresh clone at f1e1b18
gave SIGNOFF PASS for the partition (28 checks, the lock check having nothing to compare in that clone, in
1,055 s) and failed the top on record alone, 28 checks passing: that
commit's ``runs/signoff.csv`` still held release 1.1's figures, which the
``--record`` run above replaced in commit c9bdd6b. It was stopped there.

CI at commit dca3d17, ``bash .ci/run`` in a fresh clone with an empty HOME,
beside a ``make signoff`` of another clone: 13 steps passed, 0 failed, in
7 min 52 s (suite 465 s). The function lane's top bench, mutants and coverage
took 288 s and the partition's, with mutants and coverage now in CI, 170 s.

``make signoff`` in a fresh clone at commit dca3d17, which holds the flow of
the release and the recorded figures, took 80 min 49 s beside the CI run
above: 11 steps passed and 2 failed, the two open items. Both levels' layouts
came out byte for byte equal to the development build
(``make compare-layouts``: PASS). Sign-off gave SIGNOFF PASS for the
partition (28 checks) and the top (29 checks, record among them); the lock
check had nothing to compare in that clone. ``allocation-check`` failed with
the three ``func`` misses above, and ``handoff`` with the view check of the
top at SS on the same three inputs; every other step (floorplan, checks, flat
timing, clock report, budget check, macro derate, power report) passed.
