Release 1.0.1
=============

Release 1.0.1 corrects the hand-off of release 1.0 and keeps its layouts.
The views of both levels now time both modes, the top's carry its
reset-to-output arcs, both give their outline's area, and ``make handoff``
reads them back as a chip's timing would. This record gives the runs that
the release stands on. Every figure here is from them.

Layouts
-------

The build was made by ``make gds-partition views-partition gds-top`` from an
empty ``build/`` at commit 92cf7e5, the commit of release 1.0. A second build
from an empty ``build/``, in a checkout of commit b13e721, where the release
1.0 run was made, gave the same layouts:

::

  make compare-layouts COMPARE_REFERENCE=<build of b13e721>
  Layout comparison: xfr_partition final.def: equal, byte for byte, sha256 5f1793410978cd12 and 5f1793410978cd12
  Layout comparison: xfr_partition final.v: equal, byte for byte, sha256 9a3b4e26933ed828 and 9a3b4e26933ed828
  Layout comparison: xfr_partition final.spef: equal, byte for byte, sha256 a8e840636bc0a4ef and a8e840636bc0a4ef
  Layout comparison: xfr_partition final.gds: equal, time stamps of 237 records left out, sha256 e60eabd54405e694 and e60eabd54405e694
  Layout comparison: tanana_xfr final.def: equal, byte for byte, sha256 2c4946dccadae170 and 2c4946dccadae170
  Layout comparison: tanana_xfr final.v: equal, byte for byte, sha256 021407b4f9caaa16 and 021407b4f9caaa16
  Layout comparison: tanana_xfr final.spef: equal, byte for byte, sha256 e42b2770682a6bbc and e42b2770682a6bbc
  Layout comparison: tanana_xfr final.gds: equal, time stamps of 315 records left out, sha256 08b9e84691ea0f4b and 08b9e84691ea0f4b
  Layout comparison: PASS

The release 1.0 run itself kept no hashes, so the comparison is with a
rebuild of its commit. That rebuild also shows that release 1.0 still builds
from its commit. The commits of release 1.0.1 change no input of a layout
stage: at the release commit ``make -q gds-partition views-partition gds-top``
finds nothing to do in this build. The top's layout stages still read the
partition's views written with ``scan_en`` held at 0, as when the top was
closed on them.

Sign-off
--------

The partition's sign-off reads nothing that this release changed, so it was
run once, at the release bars with the locked limits compared. The top's
sign-off now reads the partition's new views, so it was run whole with
``--record`` and then at the release bars. The partition was signed off first,
because the top's ``ir`` and ``levels`` checks read its report.

::

  signoff run signoff/xfr_partition.toml -j 4 --release
  SIGNOFF PASS xfr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/tanana_xfr.toml -j 6 --record
  SIGNOFF PASS tanana_xfr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  signoff run signoff/tanana_xfr.toml -j 6 --release
  SIGNOFF PASS tanana_xfr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run was started at commit 92cf7e5 with the first changes to
the hand-off scripts not yet committed, none of which its sign-off reads. The
top's recorded run was made at commit ca46079 and its release run at 295cea9.
No later commit of the release changes a file that sign-off reads.

The recorded run wrote the same 15 figures as release 1.0, so
``runs/signoff.csv`` did not change. On the partition's new views the top's
twenty slack items of release 1.0 (setup, hold, recovery and port slacks in
both modes at SS and FF) are unchanged to the last digit: setup +16.2 ps at
SS into ``u_partition_0/me_signal_clear_thread[2]``, hold +7.6 ps at FF,
recovery +47.4 ps. The new views add setup and hold arcs at ``scan_en`` alone,
which both modes hold constant, so they expose no new path, and no ECO was
needed. The views already had arcs at ``scan_in`` and ``scan_out``, because
the kit's scan flop checks its scan input whatever the enable. Excerpts are in
runs/excerpts/xfr_partition-release-1.0.1.txt,
runs/excerpts/tanana_xfr-record-1.0.1.txt and
runs/excerpts/tanana_xfr-release-1.0.1.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup at SS
     - +32.6 ps
     - +16.2 ps
   * - Hold at FF
     - +8.3 ps (shift)
     - +7.6 ps
   * - Static drop, VDD and VSS
     - 0.42% and 0.42%
     - 1.72% and 1.52%
   * - Power at TT, workload activity
     - 41.5 mW
     - 258.0 mW
   * - Mutants caught
     - 30 of 30, 20 of 20 in control
     - 30 of 30, 20 of 20 in control

Flat timing and clocks
----------------------

``make flat-timing clock-report`` on this build gave the figures of release
1.0: setup +17.3 ps in ``func`` at SS and hold +8.8 ps at FF, +4,624.6 ps and
+8.8 ps in ``shift``, and a ``clk`` spread of 92.9 ps at SS, 71.7 ps at TT and
67.6 ps at FF with the latest arrival at 404.6 ps.

Views
-----

``make handoff`` wrote both levels' views and read them back, one instance in
a wrapper with the kit's technology LEF, the level's LEF, its Liberty at SS or
FF and the hand-off SDC of one mode at that corner:

::

  View check: PASS: 599 ports, 595 with arcs, 4 allowed and 0 faulty without an arc, arcs by kind 318 setup,
    318 hold, 0 recovery, 0 removal, 276 clock to output, 0 reset to output, 2 combinational, 2 clock tree path,
    0 unconstrained endpoints                                    (xfr_partition, each mode at SS and FF)
  View check: tanana_xfr func SS: 14 reset-to-output arcs, latest 749.4 ps after the reset's fall at the port
  View check: PASS: 1470 ports, 1469 with arcs, 1 allowed and 0 faulty without an arc, arcs by kind 830 setup,
    830 hold, 3 recovery, 0 removal, 636 clock to output, 14 reset to output, 0 combinational, 4 clock tree path,
    0 unconstrained endpoints                                    (tanana_xfr, each mode at SS and FF)

The first read-back of the release 1.0 views failed at both levels, in
three ways. Every port delay of the hand-off SDC named a register inside the
block as its reference pin, which a view does not have, so every delay was
dropped and 591 of the partition's and 1,464 of the top's endpoints were
unconstrained. ``scan_en`` had no arc. The reset-to-output paths had no arc.
The views are now written with ``scan_en`` free, the top's take clear and
preset arcs from a second model of the same session, and each mode's SDC is
written once more for each corner with each delay moved by its reference
register's arrival. Once those constraints were read, the top's least setup
slack in the views at SS was +17.7 ps on ``me0_signal_clear_thread[2]``,
where sign-off, with a ``BUFx4_ASAP7_75t_R`` at the input, gives +16.2 ps.

The timing model writes its checks with the session's derates but its delay
arcs without them. The first read-back gave 713.7 ps from ``rst_n`` to
``me2_access_ready`` at SS, against 748.8 ps on the routed netlist, a ratio of
1.049. With the cells' derates kept in the views' SDC, the views give
749.4 ps at SS and 423.8 ps at FF, and 533.7 ps and 273.6 ps from ``hresetn``
to ``ahb_hreadyout``. The same paths on the routed netlist without a driver
at the port read 748.8, 423.3, 532.9 and 273.3 ps, the figures that the
integration notes of release 1.0 gave from a measurement by hand. With a
``BUFx4_ASAP7_75t_R`` at the port they read 765.0, 430.3, 548.8 and 280.4 ps.
The outline areas in the views are 7,568.974 um2 for the partition and
69,013.555 um2 for the top.

The check was seen to fail on a view with ``scan_en``'s arcs removed, on a
missing view, on an unconstrained output and on a reference pin inside the
block (tests/test_check_views.py).

Supply and macro margin
-----------------------

The own drop check now adds both rails, top and partition, at each point:
4.61% of 0.7 V at the workload in the point model and 2.01% in the spread
model, against 6% (runs/2026-12-21-supply-both-rails). The macros' derates
were stepped on the same layouts: the banks close setup up to a late derate
of 1.25 and the window macros up to 2.25, and at the kit's ratio of 1.41 the
bank 7 read into partition 0's push station misses by 34.3 ps
(runs/2026-12-21-macro-derate).

Own checks
----------

``make checks`` on this build passed with the figures of release 1.0: scan
shift through the partition's 8 chains of 5,012 flops and the top's 41 chains
of 29,465 flops, the four-state reset check, SLVT 5.5% in the partition, 9.4%
at the top and 7.0% of the whole design's 145,423 cells, hold buffers 2.6%
and 5.8% of cell area, and the own drop check with its new sum of both rails.

A clean clone
-------------

``make handoff`` in a fresh clone with an empty ``build/``, at commit
1c76551, rebuilt both levels from the RTL and wrote the views of release
1.0.1 with their manifest, which lists no changed or untracked file. Its view
check passed at both levels. Its layouts equal those of this build
(``scripts/compare_layouts.py``, GDS time stamps aside), and every view in
its manifest has the sha256 of this build's but the two GDS, which differ in
their time stamps alone. The later commits of the release change documents
only.

CI
--

``bash .ci/run`` in a fresh clone at commit 59b8f59, with an empty HOME, on
an otherwise idle machine: 11 passed, 0 failed, in 827 s. The model step's
new tests pass there with the routed-top tests skipped, as in CI.
An earlier run at commit 295cea9, with the top's sign-off running beside it,
gave 11 passed, 0 failed, in 909 s.

Not run
-------

No layout stage ran, so no ECO was needed or made. ``make signoff`` was not
run whole from a fresh clone in this release, because its layouts are those
of the release 1.0 run, rebuilt here and compared. The partition was not
signed off with ``--record``, because nothing that its sign-off reads
changed, and its run at the release bars passed the ``record`` check against
the figures of release 1.0. The drop of one partition at its full rate
remains a scaled estimate (review row P-3).
