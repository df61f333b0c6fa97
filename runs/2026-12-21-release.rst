Release run
===========

This is the run that release 1.0 stands on. It was one ``make signoff`` from
a fresh clone with an empty ``build/``, at commit b13e721, on 15 cores with
nothing else running but the two ``--release`` sign-off runs below. It built
both levels from the RTL to GDS and passed every step in 88 minutes. A first
attempt at commit 3f0a613 had synthesized the top without the partition's
view and failed sign-off (runs/2026-12-21-release-first). Every figure below
is from this run unless it says otherwise.

::

  === layout-partition: make gds-partition views-partition
  --- layout-partition passed in 111 s
  === signoff-partition: signoff run signoff/xfr_partition.toml -j 4 --out build/signoff/xfr_partition
  --- signoff-partition passed in 1095 s
  === layout-top: make gds-top
  --- layout-top passed in 477 s
  === signoff-top: signoff run signoff/tanana_xfr.toml -j 4 --out build/signoff/tanana_xfr
  --- signoff-top passed in 2743 s
  === floorplan: make check-floorplan-partition check-floorplan-top
  --- floorplan passed in 3 s
  === checks: make checks
  --- checks passed in 813 s
  === flat-timing: make flat-timing
  --- flat-timing passed in 22 s
  === clock-report: make clock-report
  --- clock-report passed in 15 s
  === handoff: make handoff
  --- handoff passed in 23 s
  9 passed, 0 failed

The routed netlists, DEFs and SPEF of both levels are byte for byte those of
the closing build (runs/2026-12-21-closure), and so are the top's hand-off
Liberty, LEF and SDC files. The GDS differ only in their time stamps. The top's synthesis read the same inputs, whose
hashes in ``build/top/stamps/synth`` are equal.

Sign-off
--------

::

  SIGNOFF PASS xfr_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tanana_xfr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

A fresh clone has no copy of the locked limits beside it, so ``lock`` had
nothing to compare. ``signoff run --release`` was then run at both levels in
the development checkout at commit 6004d1f, where the locked files are
present, on its build of the closing layout. That build's netlists, DEFs and
SPEF are byte for byte the release run's, and its GDS differ only in the time
stamps of their library and cell records. The commits between b13e721 and
6004d1f change no file that sign-off reads. Both passed, with ``lock`` among
their checks:

::

  SIGNOFF PASS xfr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tanana_xfr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars found nothing open at either level. The project's own row
``partition_budgets`` in signoff/pending stays open, because the budgets have
not converged port by port (runs/2026-12-21-partition-budgets). Excerpts of
both release-bar runs are in runs/excerpts/xfr_partition-release.txt and
runs/excerpts/tanana_xfr-release.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS
     - +32.6 ps
     - +16.2 ps (``me0_signal_clear_thread[2]`` into partition 0)
   * - Hold at FF
     - +8.3 ps (shift), +10.4 ps (func)
     - +7.6 ps
   * - Reset recovery at SS
     - \-
     - +47.4 ps
   * - Static drop, VDD and VSS
     - 0.42% and 0.42%
     - 1.72% and 1.52%, at partition 3's pin centre
   * - Power at TT, workload activity
     - 41.5 mW
     - 258.0 mW
   * - Mutants caught
     - 30 of 30, 20 of 20 in control
     - 30 of 30, 20 of 20 in control
   * - Lines and branches covered
     - 100% and 100%
     - 99.3% and 99.2%
   * - Die area
     - 7,569 um2
     - 69,014 um2
   * - Cells at synthesis and placed
     - 19,650 and 22,915
     - 26,490 and 53,763
   * - Clock slew at TT, most
     - 35.3 ps
     - 46.5 ps
   * - Port skew at SS
     - 11.8 ps
     - 34.1 ps
   * - DRC and router violations
     - 0 and 0 (36 of 95 windows)
     - 0 and 0 (145 of 722 windows)

The partition's 30th mutant, a bit of the read queue's backlog held at 1,
is caught by the ``directed`` case that holds a backlogged window read over
two edges. It survived in the closing build.

Flat timing and clocks
----------------------

.. list-table:: Flat timing of both routed levels (``make flat-timing``)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +17.3 ps
     - +25.6 ps
   * - ``func`` FF
     - +170.6 ps
     - +8.8 ps
   * - ``shift`` SS
     - +4,624.6 ps
     - +25.6 ps
   * - ``shift`` FF
     - +4,793.6 ps
     - +8.8 ps

.. list-table:: Clock insertion over both levels (``make clock-report``)
   :header-rows: 1

   * - Corner
     - ``clk`` latest
     - ``clk`` spread
     - ``hclk`` latest
     - ``hclk`` spread
   * - SS
     - 404.6 ps
     - 92.9 ps
     - 149.9 ps
     - 4.4 ps
   * - TT
     - 318.9 ps
     - 71.7 ps
     - 117.7 ps
     - 5.7 ps
   * - FF
     - 275.1 ps
     - 67.6 ps
     - 99.9 ps
     - 6.5 ps

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets of both placed levels
     - pass: partition 54.5% at the floorplan, channel 7.236 um, top chains
       of 1,135 (7), 1,129 and 343 flops
   * - Scan shift, partition
     - 8 chains, 5,012 flops, 626 to 627 a chain: pass
   * - Scan shift, top with its partitions
     - 41 chains, 29,465 flops, 343 to 1,135 a chain: pass
   * - Four-state reset
     - pass, with every ready output 1, ``ahb_hreadyout`` 1 and
       ``ahb_hresp`` 0 after reset
   * - SLVT share
     - partition 5.5%, top 9.4%, whole design 7.0% of 145,423 cells
   * - Hold buffers
     - partition 2.6% of cell area (1,220 cells), top 5.8% (5,614 cells)
   * - Static drop, own estimate
     - point model 1.83% VDD and 1.94% VSS; spread model 0.76% and 0.84%;
       worst bank pins 0.56%

Hand-off
--------

``make handoff`` wrote the 18 views of both levels and the manifest, which
names commit b13e721 and lists no changed or untracked file.

After the clone was brought to commit 1a72059, whose later commits change
the stamps' path form and the hand-off rules,
``make gds-partition views-partition gds-top handoff`` rebuilt nothing but
the manifest.

Against the README
------------------

Every figure of the README's targets table was compared with this run. The
layouts being the same, each sign-off, flat timing, clock, scan, share,
floorplan and drop figure equals the closing build's. The README changed in
what this run adds: the partition's mutants (30 of 30, was 29), the power
(258.0 mW, which the README had rounded to 258), the sign-off check counts
at the release bars, and the commit and run that its figures come from.

What was not run
----------------

The drc check samples windows, as noted in the table. The budgets were not
carried to a fourth round. The hand-off views were not signed off on their
own: they are written from the signed-off databases, and the top's Liberty
was read for the port figures of the integration notes.
