Release 1.2 run
===============

Release 1.2 times the typical-only macros at the kit's corner ratio and
closes both levels on it. This record gives the runs that decided the top's
layout, the bank read paths before and after, the buffer census and power by
class against release 1.1, the partition's budgets in both modes, the views
against sign-off, and the release runs. The release 1.1 figures come from its
layouts (commit 0d89179) timed with the new constraints where a row says so.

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
built with the new constraints, and was judged after the clock tree. The
area is that of the top's own standard cells, and the cells are the inserted
buffers and inverters.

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
     - Routed setup +10.7 ps and the estimate within 4 ps of it, but 7,857
       cells on the bank reads and 15,000 cells upsized. Over both limits.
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
     - Routed and after the ECO: setup +11.2 ps, hold +10.1 ps, spread
       51.6 ps. This is release 1.2.

The trials behind the repeaters' choice timed every bank read on one clock
tree database with the extracted price: one ``BUFx16f`` a net gave the worst
read -17.1 ps and a load slew of 352 ps, over the 320 ps limit, and two
``BUFx6f`` gave -20.4 ps and 270 ps. Routed, the two give +11.2 ps.

Two mistakes were found on the way. The runs before the last took the
partition's insertion delay L from the release 1.1 build, since the top's
clock tree stage reads it from ``build/partition``, so their balance aimed at
173.3 ps where the new partition gives 162.5 ps. And an allowance of 10 ps
for routing, set from one of them, aimed the last but one 10 ps early; with
the right L the routed flops came within 3 ps of the balance, and the
allowance is 0 again.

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

POWER_TABLE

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

VIEWS_SECTION

Release runs
------------

RELEASE_RUNS

Drop at each partition's full rate
----------------------------------

FULL_RATE

Not run or not met
------------------

NOT_RUN
