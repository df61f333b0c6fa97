# Tanana-XFR

Tanana-XFR is the header transfer-register engine of one microengine cluster in
a 400 Gb/s network processor, built in ASAP7 at 1.19 GHz. Four microengines of
eight threads each move packet headers between a 32 KB header buffer (eight
256 x 128 SRAM banks at the top level) and per-thread read and write windows
(four 128 x 64 two-port SRAMs in each of four hardened partitions). Read data
is pushed into a thread's window and write-backs are pulled from it, and a
completion sets the thread's wake bit. Ingress and egress ports move headers in
and out at one 64-byte packet every 8 cycles, and an AHB-Lite slave gives
control, counters and indirect access to the buffer.

![Floorplan of the top level: partitions, banks, hub regions and port strips](doc/pictures/tanana_xfr_floorplan.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). What chip integration must provide and
respect is in [doc/integration.rst](doc/integration.rst), and the review table
is [doc/design_review.rst](doc/design_review.rst). Routed pictures of
[the top](doc/pictures/tanana_xfr_routed.png) and
[the partition](doc/pictures/xfr_partition_routed.png) are in doc/pictures.

## Releases

| Release | Commit | What changed | Main figures |
| --- | --- | --- | --- |
| 1.0 | 92cf7e5, layouts of b13e721 | Both levels and flat timing signed off from one clean `make signoff` | SIGNOFF PASS at both levels; setup +32.6 ps (partition), +16.2 ps (top), +17.3 ps (flat) at SS; hold +8.3, +7.6 and +8.8 ps at FF; 258.0 mW; top drop 1.72% VDD, 1.52% VSS |
| 1.0.1 | 9031daf, layouts of b13e721 | Hand-off corrected on the release 1.0 layouts: views that time both modes, with reset-to-output arcs and outline areas, checked by reading them back; constraints for the views at each corner; the bump supply stated over both rails; the macro timing margin stated | layouts byte for byte those of 1.0 (GDS time stamps aside); SIGNOFF PASS at both levels at the release bars, the top on the new partition views with the same slacks; worst sum of both rails 4.61% against 6% (0.672 V at the bumps); reset to output at most 749.4 ps at SS; banks close setup up to a late derate of 1.25, against the kit's 1.41 |

## Release 1.0.1

Release 1.0.1 is the commit named in the table, and the commit after it
only writes that name into the table. It corrects what the chip
receives and keeps the layouts of release 1.0, which make rebuilds byte for
byte from either commit (runs/2026-12-21-release-1.0.1.rst).

**Both levels and flat timing are signed off.** The partition gave SIGNOFF
PASS at the release bars with the locked limits compared (29 checks). The
top, whose sign-off now reads the partition's new views, gave SIGNOFF PASS
in a whole run that recorded its figures (29 checks) and at
the release bars (30 checks). The new views expose no new
path: the top's slacks are those of release 1.0. Flat timing, the clock
report, the own checks and the hand-off with its view check pass on the same
layouts.

Closed in this release are the five findings of reading release 1.0's
hand-off (review rows RR-1 to RR-5): the supply at the bumps is stated over
both rails with the measured sum, the views of both levels time both modes,
the top's views carry their reset-to-output arcs, both views give their
outline's area, and the macro timing margin is stated. The margin falls short
of the kit's corner ratio, which stays among the known weaknesses. One item
stays open in [signoff/pending](signoff/pending): the partition's port
budgets, measured on the routed top, have not converged port by port. It and
the other open items are listed below.

The RTL was frozen at commit 39af567 and changed once since, at d523b97, for
the AHB-Lite reset (review row FP-1). Release 1.0.1 changes no RTL, layout
script or constraint.

## Hand-off

`make signoff` ends with `make handoff`, which writes the views of each level
into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF for both modes, the
netlist, SPEF, an SDC for `func` and `shift`, and for each mode one SDC at SS
and one at FF for the views. It then reads the views back as a chip's timing
would, one instance in a wrapper at SS and FF in each mode, and fails on a
port without an arc or an unconstrained endpoint. `build/handoff/MANIFEST.txt`
gives the commit and the sha256 of each file. The views are built and never
committed. The [integration notes](doc/integration.rst) say what each view
holds and what the chip must supply: bumps and power, clock arrival, port
budgets with the figures measured at the ports, resets, scan chains and the
AHB-Lite register map.

## Targets

Figures come from the release 1.0 run (`make signoff` at commit b13e721 from
a fresh clone), whose layouts release 1.0.1 keeps byte for byte, unless a row
names the runs of release 1.0.1
([record](runs/2026-12-21-release-1.0.1.rst)). Slacks are at the slow corner for
setup and the fast corner for hold, with 5% OCV and the specification's
uncertainty. The banks and window macros have typical timing views only, so
paths through them are estimates, and their power is stated, not
characterized.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS at the release bars with the lock compared, 29 checks (release 1.0.1; 28 in the release 1.0 run, where no lock was beside the clone) | [excerpt](runs/excerpts/xfr_partition-release-1.0.1.txt) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS on the partition's new views, 29 checks with the figures recorded and 30 at the release bars with the lock compared (release 1.0.1) | [excerpt](runs/excerpts/tanana_xfr-release-1.0.1.txt) |
| Core clock, setup at SS (0.63 V, 100 C) | 840 ps, slack >= 0 | partition +32.6 ps, top +16.2 ps (sign-off); flat +17.3 ps | release run |
| Hold at FF | slack >= 0 | partition +8.3 ps, top +7.6 ps (sign-off); flat +8.8 ps | release run |
| Sustained rate | <= 8 cycles a packet | 8.000 | sign-off bench, `workload` |
| Read latency, 64 bytes, worst alignment | <= 14 cycles | 13 (12 when aligned) | sign-off bench, `latency` |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | 30 of 30 and 20 of 20 at each level | sign-off `mutants` |
| RTL covered | >= 90% of lines and of branches | partition 100% and 100%, top 99.3% and 99.2% | sign-off `coverage` |
| Skew over both levels | <= 100 ps | 92.9 ps at SS, 71.7 ps at TT, 67.6 ps at FF (flat, extracted) | release run, `make clock-report` |
| Insertion delay | <= 595 ps | 404.6 ps at SS (flat, extracted) | release run, `make clock-report` |
| SLVT share | <= 32% of cells | partition 5.5%, top 9.4%, whole design 7.0% | release run, `make checks` |
| Hold buffers | < 8% partition, < 10% top | partition 2.6%, top 5.8% of cell area | release run, `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% a rail | partition 0.42%, top 1.72% VDD and 1.52% VSS (sign-off); both rails with the partition's own drop, at one point: 4.61% in the point model and 2.01% spread, against 6%, so cells see at least 0.640 V for the 0.672 V that the chip must hold from VDD to VSS at the bumps | release 1.0.1, `make ir-spread` ([record](runs/2026-12-21-supply-both-rails.rst)) |
| Power at TT, workload activity | none | 258.0 mW, each partition 41.5 mW (macro power stated, an estimate) | sign-off `power` |
| Hand-off views read back | an arc at every port, no unconstrained endpoint | pass at both levels, SS and FF, `func` and `shift`; 14 reset-to-output arcs at the top, at most 749.4 ps at SS and 423.8 ps at FF; least setup slack at SS +17.7 ps | release 1.0.1, `make handoff` |
| Macro timing margin | none (review row RR-4) | banks close setup up to a late derate of 1.25 and hold down to 0.13, window macros 2.25 and 0.08, against the kit's cell ratios of 1.41 and 0.755 | release 1.0.1, `make macro-derate` ([record](runs/2026-12-21-macro-derate.rst)) |
| Die area (goal) | 7,600 um2 partition, 69,100 um2 top | 7,569 um2 partition; 69,014 um2 top (371.52 x 185.76 um) | sign-off `goals` |
| Partition utilization | 56% at the floorplan | 54.5% (outline 182.034 x 41.580 um) | release run, floorplan check |
| Channels between partitions | <= 8 um | 7.236 um | release run, floorplan check |
| Global route at the inner banks | no overflow | 0 overflow; 1,175 nets west, 1,022 east | release run, `reports/cut_nets.txt` |
| Cells (estimates) | 24,000 a partition, 16,000 top | 19,650 a partition and 26,490 top at synthesis; 22,915 a partition and 53,763 top routed, 27,130 of the top's buffers | release run, `make buffer-report` |
| CI time | about 20 min | 13 min 47 s, 11 steps passed (`bash .ci/run` in a fresh clone with an empty HOME, at commit 59b8f59, machine otherwise idle); the function lane's top bench, mutants and coverage take 482 s of it. Release 1.0 gave 4 min 16 s for the same steps at commit 66dc3cf | `make test` |

## Done

The specification and review tables, the Python reference model, the Murphi
models of the transfer protocol, the RTL of both levels, the self-checking
testbench with mutants and coverage, constraints by mode, synthesis,
floorplan, scan, placement, clock trees, routing, timing ECO and GDS of both
levels, sign-off of both levels at the release bars, flat timing and the
clock report over both levels, the partition closed to the port budgets
measured on the routed top, the own scan shift, reset, cell-share, floorplan
and static drop checks, equivalence of the placed partition with its RTL, the
buffer census of the top, the hand-off views of both modes with their
read-back check and integration notes, the macro derate limits, and a CI that
routes nothing.

## Open items

- **Partition budgets** (`partition_budgets` in signoff/pending). The partition
  reads the budgets measured on the routed top and is signed off against them
  (round 3), but they have not converged port by port. Between rounds 3 and 4
  single budgets moved by up to 136 ps and their means by up to 28 ps, because
  a budget is the time that the top takes on a path and the top's repair stops
  once that path meets its own constraint. The round-3 partition meets round 4
  in `func` and misses hold in `shift` at FF by 4.4 ps on three `push_data`
  inputs. Flat timing of both levels passes
  ([budgets record](runs/2026-12-21-partition-budgets.rst)).
- **Drop at one partition's full rate** (review row P-3). Sign-off's drop is
  taken at the workload's activity, one header every 32 cycles a partition.
  With one south partition at its full rate of one every 16 cycles (its power
  scaled 1.37 times), the own drop check reads up to 2.50% on VDD and 2.66% on
  VSS in the point model that sign-off uses, over the top's 2.5% share, and
  both rails with the partition's own drop sum to 6.31%, over the 6% that the
  0.672 V at the bumps allows, so cells there would see 0.628 V. The spread
  model reads 2.79% in sum. Settling it needs a full-rate workload for
  sign-off's activity or a denser grid over the south partitions
  ([drop rows record](runs/2026-12-21-drop-rows.rst),
  [both rails](runs/2026-12-21-supply-both-rails.rst)).
- **Current density** (review row P-14). The kit's technology LEF has no
  current limits, so no check judges electromigration. The largest wire
  current is 13.2 mA on M9.
- **Top size.** The top's own logic is 26,490 cells at synthesis and 53,763
  routed, 27,130 of them buffers, against the estimate of 16,000. The plan's
  section on the top's size gives where the buffers are: 14,674 repeaters on
  long nets, mostly the bank read data to the push stations (median 209 um)
  and the bank requests (86 um), 5,614 hold buffers, most on scan links
  between clock branches, and 907 cells on `scan_en` (`make buffer-report`).

## Known weaknesses

These were found by probes, reviews of the views and reasoning. None stops
sign-off, and each is stated where it matters.

- Bank timing at the kit's corner ratio (review row RR-4). The banks have
  a typical view only and are timed with a late derate of 1.10. Setup closes
  up to 1.25, while the kit's cells are 1.41 times as slow at SS as at TT. At
  1.41 the bank 7 read into partition 0's push station misses by 34.3 ps, and
  the reads of banks 6, 5, 0 and 2 miss as well (49.6 ps with the cells' 5%
  added). Aiming the tree at the arrival of banks 4 and 5 for banks 6 and 7,
  which are clocked about 59 ps later, and timing the top's repair with the
  banks at 1.48 would remove it. Slow and fast views of the banks would settle
  it ([macro derate record](runs/2026-12-21-macro-derate.rst)).
- The top's flow closes on the netlist that it was tuned with. The first
  release run synthesized the top without the partition's view (25,594
  cells); its layout broke the clock slew limit on two leaf buffers, the port
  skew limit by 2.9 ps and the 10% hold-buffer share
  ([first release run](runs/2026-12-21-release-first.rst)). Make now builds
  the view first.
- Hold margins are thin: +7.6 ps at the top, +8.3 ps in the partition and
  +8.8 ps in flat timing at FF.
- The clock tree gives banks 6 and 7 a lead of 4 ps over the top's flops,
  where it aims at 40 ps, because they hang on a late tree net. Tree building
  varies strongly between placements.
- The top's M9 supply straps reach 9 nm beyond the die's north and south
  edges, and the VSS rails there with their via stacks up to M5 reach 23 nm.
  The hand-off LEF covers them with obstructions, and the integration notes
  give the spacing to keep.
- The views' clock-to-output, reset-to-output and clock tree arcs carry no
  derate, while their checks carry the block's 5%. A chip that derates the
  block as its own cells, as the hand-off SDC does, times them as sign-off
  does; one that leaves the block underated reads its outputs 5% early.
- The top's layout stages were closed on the partition's views with
  `scan_en` held at 0 (`build/partition/views`), while its sign-off and the
  hand-off use the views with `scan_en` free. The two differ in `scan_en`'s
  arcs alone, which both modes hold constant.
- `scan_en` is held constant in each mode of the hand-off SDC, so its change
  is timed only by a chip that leaves it free against its arcs.
- A window write can never be held at two edges in a row from the top's
  ports, so a fault in the write queue's second-hold path passes every bench
  run. Only a partition-level bench that drives the pull requests directly
  could reach it.
- CI checks the top on its synthesized netlist and its floorplan only, so a
  change that breaks the top's placement, scan stitching or placement log is
  found by `make signoff`. At the floorplan the keep-out check sees only tap
  cells, because the macro halos are not written to the DEF.
- Sign-off's top `ir` check leaves the partitions' power out, without an
  error, when the partition's own report is missing or stale, and then reads
  about 0.7%. `make signoff` signs the partition off first.
- Sign-off's drc check runs the deck on sampled windows, 36 of 95 in the
  partition and 145 of 722 at the top.
- Timing repair uses `CKINVDCx20` clock inverters as data repeaters.
- The buffer census classes hold buffers by their name and cell, not by a
  timing run.

## Using it

You need the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Verilator,
Python 3 with pytest, and the sign-off command `signoff`, which is required:
only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make test` | the test suite that CI runs: model tests and the tests of the own checks; the bench, mutants and coverage through sign-off at both levels, beside the flow; the partition through placement, its equivalence with the RTL, its early sign-off check and floorplan check; the top synthesized against the placed partition, its early sign-off check on that netlist, and its floorplan held to the floorplan targets; ends with a table of steps and `N passed, N failed` |
| `make`, `make handoff` | both levels to GDS and the hand-off views |
| `make signoff` | both levels from the RTL to GDS, sign-off of each (the partition first, since the top's drop check reads its power), the floorplan and scan-chain check of both placed levels, the own checks, flat timing, the clock report and the hand-off views; outside CI |
| `make place-partition`, `make place-top` | synthesis, floorplan, scan and placement of a level under `build/` |
| `make model` | the Murphi protocol models (needs the `rumur` package), outside CI |
| `make checks` | scan shift simulation through every chain, four-state reset check, SLVT and hold-buffer shares, and the own static drop check on each rail and in sum over both (`make ir-spread`, which reads the partition's sign-off report, so sign the partition off first; `IR_SPREAD_FULL_RATE=u_partition_N` runs one partition at its full rate) |
| `make flat-timing clock-report` | flat timing of both levels and the clock insertion report |
| `make route-partition gds-partition views-partition` | the partition's back end |
| `make cts-top route-top eco-top gds-top picture-routed-top` | the top's clock tree, routing, timing ECO on the extracted wires, GDS and picture; `make picture-floorplan-top` draws the labelled floorplan |
| `make budgets` | writes the partition's port budgets, their sign-off entries and the top's layout shares from the allocation in `constraints/xfr_partition_allocation.csv` |
| `make budget-check` | measures the budgets on the final top and runs sign-off's slack check of the partition against them; `scripts/budget_shift.py OLD NEW` shows how far each figure lies from the committed one |
| `make handoff` | the hand-off views of each level in `build/handoff/xfr_partition/` and `build/handoff/tanana_xfr/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode), the view check, and `build/handoff/MANIFEST.txt` with their sha256 and the commit. It builds the routed top first where needed, and `make handoff-partition` writes the partition's views alone |
| `make check-views` | reads each level's hand-off LEF, Liberty at SS and FF and SDC of each mode back as one instance in a wrapper, lists each port's timing arcs in `build/check_views/<level>/<mode>_<corner>.txt`, and fails on a port without an arc, an unconstrained endpoint or a constraint that fails. `make check-views-folder CHECK_VIEWS_DESIGN=xfr_partition CHECK_VIEWS_FOLDER=build/partition/views` checks one folder of views (`CHECK_VIEWS_SDC` names another folder for the SDCs). Inputs that the block does not read are listed with their reasons in `flow/check_views_settings.tcl` |
| `make macro-derate` | steps the macros' late derate at SS and early derate at FF on each routed level and flat, with no layout change, and writes the largest and smallest at which setup and hold close, with their limiting paths, into `build/macro_derate/summary.txt` |
| `make compare-layouts COMPARE_REFERENCE=FOLDER` | compares each level's routed DEF, netlist and SPEF with another build's byte for byte, and its GDS with the time stamps left out |
| `make buffer-report` | classes the routed top's inserted buffers by clock tree, hold, port, long-net repeater and short-net repair, with their buses and distances, into `build/top/reports/buffers.txt` |
| `tb/run.sh` | every bench run in Verilator; `tb/run.sh --four-state TEST` runs one in the four-state simulator |
| `python3 -m pytest tests` | the reference model's tests and the tests of the project's own checks |

Run records and their table are in [runs/](runs/README.rst).
