How far the macro timing may move
=================================

The banks (``fakeram_256x128``) and the window macros
(``fakeregfile_128x64``) have a typical view only (0.7 V, 25 C), with a
read access of 218 ps at every slew and load. The constraints time them at
SS with a late derate of 1.10 and at FF with an early derate of 0.90, the
least that sign-off accepts, after the 5% on every cell and wire. This run
finds, with no layout change, the largest late derate at which setup still
closes and the smallest early derate at which hold still closes, at each
level and in flat timing, and compares them with what the kit's own cells do
between corners. Every figure here rests on the typical-only macro views and
is an estimate.

You can repeat it with ``make macro-derate`` (``scripts/macro_derate.tcl``,
``flow/macro_derate.mk``). It reads the routed databases as they stand and
never starts a layout stage. The figures come from commit afaa4aa with those
two files as they were committed next, on the release layouts (the routed
partition and top that make rebuilt at commit 92cf7e5), and on the flat
inputs copied from them.

Method
------

Each session reads one level in one mode at one corner, as its sign-off does:
the partition from ``build/partition/final.odb`` and its SPEF with
``constraints/xfr_partition.sdc``, the top from ``build/top/final.odb`` and
its SPEF with ``constraints/tanana_xfr.sdc`` and the partition's timing view
of that corner as a black box, and the flat design through the flat timing's
own reader. Clocks are propagated, with the constraints' uncertainty (25 ps
setup, 8 ps hold). Only the macros' cell delay derate then changes between
reports (``set_timing_derate`` on the macros' library cells). At SS the late
derate goes up from 1.10 in steps of 0.05 until setup opens, then by 0.01
from the last closed step. At FF the early derate goes down from 0.90 in the
same way. Each step reports the worst path launched by a macro and the worst
path of the design, and setup or hold is closed when both are at least 0. In
flat timing both kinds are stepped together, then each alone. A session stops
with a failure on a missing input, a missing macro or a step that finds no
path through the macros.

The kit's ratios come from ``BUFx4_ASAP7_75t_R`` in
``asap7sc7p5t_INVBUF_RVT_{SS,TT,FF}_nldm_220122.lib.gz``. Each table's first
entry (5 ps input slew, 2.88 fF load) at SS or FF was divided by the same
entry at TT.

.. list-table:: BUFx4_ASAP7_75t_R, smallest table entry, ps
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
     - SS / TT
     - FF / TT
   * - ``cell_rise``
     - 33.51
     - 23.76
     - 17.94
     - 1.41
     - 0.755
   * - ``cell_fall``
     - 39.75
     - 26.23
     - 18.95
     - 1.52
     - 0.722

Over the whole 7 x 7 tables the ratios run from 1.26 to 1.59 at SS and from
0.68 to 0.78 at FF. A cell characterized at SS still takes the 5% derate, so
a macro as slow as the kit's cells would need about 1.41 x 1.05 = 1.48 late,
and 0.755 x 0.95 = 0.717 early. Each session also times these points.

Results
-------

.. list-table:: Limits of the macro derate, functional mode, against the kit's rising ratios
   :header-rows: 1

   * - Level
     - Largest late derate, setup closed at SS
     - Slack at 1.41 (1.48)
     - Smallest early derate, hold closed at FF
     - Slack at 0.755 (0.717)
   * - Partition, window macros
     - 2.25 (+0.7 ps, open at 2.26)
     - +183.8 ps (+168.6 ps)
     - 0.08 (+1.3 ps, open at 0.07)
     - +148.5 ps (+140.2 ps)
   * - Top, banks
     - 1.25 (+0.6 ps, open at 1.26)
     - -34.3 ps (-49.6 ps)
     - 0.13 (+0.9 ps, open at 0.12)
     - +137.1 ps (+128.8 ps)
   * - Flat, both kinds
     - 1.25 (+0.6 ps, open at 1.26)
     - -34.3 ps (-49.6 ps)
     - 0.13 (+0.9 ps, open at 0.12)
     - +137.1 ps (+128.8 ps)
   * - Flat, window macros alone
     - 2.25
     - +183.8 ps (+168.6 ps)
     - 0.08
     - +148.5 ps (+140.2 ps)

At the falling-edge ratios the bank read has -58.3 ps at 1.52 and the hold
limit +129.9 ps at 0.722. Every step of 0.01 moves a macro path by 2.18 ps,
since the access is one table value.

The limiting paths are the same in the level and in flat timing.

.. list-table:: Limiting paths, with their slack at the sign-off derates
   :header-rows: 1

   * - Limit
     - Start
     - End
     - Slack
   * - Setup, banks
     - ``g_bank[7].u_ram.u_macro/rd_out[58]``
     - ``g_partition[0].u_sequencer.push_data[58]$_DFF_P_/D``
     - +33.3 ps
   * - Setup, window macros
     - ``u_write_window_high.u_macro/rdata_out[55]``
     - ``u_pull_aligner.pull_data[127]$_DFF_P_/D``
     - +251.4 ps
   * - Hold, banks
     - ``g_bank[4].u_ram.u_macro/rd_out[3]``
     - ``g_partition[3].u_sequencer.push_data[3]$_DFF_P_/D``
     - +168.7 ps
   * - Hold, window macros
     - ``u_write_window_low.u_macro/rdata_out[61]``
     - ``u_pull_aligner.previous_row_q[61]$_DFF_P_/D``
     - +180.1 ps

In shift mode setup cannot bind, because the period is 10 ns. The search
stops at 3.00 with +8,779.1 ps on the bank path and +8,997.2 ps on the window
path. Hold in shift gives exactly the functional limits and paths (0.13 and
0.08), because hold does not depend on the period and ``scan_en`` does not cut
these paths.

Neither derate changes the macros' own setup and hold checks, which stay at
the view's 50 ps. The worst paths into the macros at the sign-off derates
have +126.9 ps of setup (``g_bank[6].u_arbiter.bank_write_data[1]`` to the
bank's ``wd_in[1]``) and +27.3 ps of hold at FF at the banks. At the window
macros they have +99.3 ps of setup and +13.4 ps of hold, the hold path from
``u_window_access.u_read_queue.head_data[4]`` to ``raddr_in[2]``.

The bank reads at the kit's ratio
---------------------------------

Each session writes the worst path launched by every macro at the sign-off
derate and at the kit's rising ratio (``instances.txt``). Five of the eight
banks miss at 1.41:

.. list-table:: Worst read of each bank at SS, functional mode
   :header-rows: 1

   * - Bank
     - Endpoint
     - At 1.10
     - At 1.41
   * - 0
     - ``u_register_access.response_data[109]``
     - +61.8 ps
     - -5.8 ps
   * - 1
     - push station 1
     - +73.0 ps
     - +5.4 ps
   * - 2
     - push station 1
     - +67.3 ps
     - -0.3 ps
   * - 3
     - push station 1
     - +75.5 ps
     - +8.0 ps
   * - 4
     - push station 0
     - +99.8 ps
     - +32.2 ps
   * - 5
     - push station 0
     - +50.0 ps
     - -17.6 ps
   * - 6
     - push station 0
     - +45.3 ps
     - -22.3 ps
   * - 7
     - push station 0
     - +33.3 ps
     - -34.3 ps

Banks 6 and 7 are clocked late. Their clock pins arrive at 390 ps (late
arrival at SS), while banks 4 and 5 arrive at 330 ps and the push station of
partition 0 captures at 340 ps. So these two banks lag the station they read
into by about 48 ps, instead of leading it as the plan's Clocking section
intends. In the flat clock report bank 4 is the earliest sink of both levels
(311.8 ps), so banks 6 and 7 can be brought to the arrival of banks 4 and 5
without widening the 92.9 ps spread. That would give their reads about 59 ps
(bank 7 about +25 ps at 1.41 and +10 ps at 1.48), and take the same from the
request register paths into them (+126.9 ps and +155.7 ps now).

The other three need faster read wires. Bank 5 needs 17.6 ps more at 1.41
(32.8 ps at 1.48). Its read data take 537 ps over about 274 um to the
station, against 480 ps over about 320 um from bank 7, so a timing repair of
the top that times the banks at the kit's ratio should find it. Bank 0's read
into the register block needs 5.8 ps and bank 2's 0.3 ps. These gains are
estimates from the measured arrivals and were not timed.

What was not run
----------------

No layout was changed, and the timing of other corners (setup at FF, hold at
SS) was not stepped. The macros' setup and hold checks were not scaled. The
top was timed with ``build/partition/views``, the views that its layout reads.
A check with ``build/partition/handoff_views``, which the top's sign-off now
reads, gave the same limits and paths in functional mode. The sessions took 6
to 8 s for the partition, 11 to 26 s for the top and 76 to 143 s for flat
timing, on 4 threads, and ``make macro-derate`` ran all twelve in 8 minutes
31 seconds.
