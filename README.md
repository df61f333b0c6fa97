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
| 1.1 | 0d89179 | Area and power recovered at the top: scan chains stitched again by clock net, a scan enable tree, repeaters priced on the upper layers and recovered where paths have slack, bank clocks gated by the bank's enable, bank pairs fed from the centre node with a 25 ps lead, partition budgets allocated by a fixed rule and checked on the final layouts | SIGNOFF PASS at both levels at the release bars; setup +32.6 ps (partition), +13.9 ps (top), +8.5 ps (flat) at SS; hold +8.3, +8.5 and +10.0 ps at FF; 237.5 mW, the top's own 23.5 mW against 44.0; 12,536 inserted buffers and inverters against 27,197; the top's cells 6,863 um2 against 8,066; clock spread 61.8 ps at SS against 92.9 |

## Work towards release 1.2 (not released)

Release 1.1 stays the current release: its commit, figures and sign-off are
in the table above and under Targets. The work towards release 1.2 times the
banks and window macros, which have typical views only, at the kit's corner
ratio. It has not been released, because the top's sign-off fails one
check. Its record is
[runs/2026-12-22-release-1.2.rst](runs/2026-12-22-release-1.2.rst), and the
figures below come from the layouts that the committed flow builds, made in
the development build at commit 35ced91.

**Latest flow change (commit 18d2845).** The far bank read repeater
now stands midway between the near and the far group of loads. On that
layout, rebuilt from placement, sign-off's electrical, slack and clocks
checks of the top (`--only`) passed: no slew over the limit. Routed setup is
+16.0 ps at SS and hold +10.1 ps at FF, and the spread 55.1 ps at SS with the
banks leading by 17.1 to 27.0 ps (flow reports). But the ECO on the routed
top found 552 endpoints under its 10 ps hold margin at FF (3 before) and
inserted 942 hold buffers (381 before), so the census is 15,659 inserted
buffers and inverters (1,754.3 um2) and the top's own cell area 7,149.6 um2,
over the targets of 15,000 and 7,100 um2 (`make buffer-report` on that
layout). The cause of the new hold misses has not been traced, and the full
sign-off, flat timing and the other checks were not run on that layout. The
rest of this section describes the layout before the change.

**The top's sign-off fails its slew limit.** Each bank read net now carries
two held repeaters, one before each group of its loads. The wire between
them runs 110 to 170 um across the hub, and on 48 nets its edge at the far
repeater reaches 387 ps at SS against the cells' 320 ps limit (21 pins at TT,
14 at FF). Every other check of the top that ran passed, slack included,
but the run was stopped before drc, goals and record. The partition gave
SIGNOFF PASS with its figures recorded (28 checks) and at the release bars
with the lock compared (29 checks). Flat timing passes in `func` and
`shift`. The fixes tried for the slew and why each failed are in the record:
wider wires left 23 edges over the limit, a third repeater inserted by the
ECO slowed the reads by 35 ps, and a third repeater on every net at
placement skewed the top's flops over 98 ps, failed flat timing by 24.1 ps
and took 18,624 inserted cells and 7,502 um2.

| Figure | Release 1.1 | Development build | Target |
| --- | --- | --- | --- |
| Bank read at SS, late derate 1.481 | -61.1 ps (bank 0 into partition 1's station) | +11.2 ps top, +8.9 ps flat (bank 5 into partition 0's station) | closed at both levels and flat |
| Macro derate limits | banks late 1.20, early 0.08 | banks late 1.531 and early 0.007, window macros 2.261 and 0.117, at each level and flat | late at least 1.481, early at most 0.717 |
| Inserted buffers and inverters at the top | 12,536 (1,466.4 um2) | 14,546 (1,676.0 um2) | at most 15,000 |
| The top's own standard-cell area | 6,863.0 um2 | 7,065.4 um2 | at most 7,100 um2 |
| The top's own power at TT on the workload | 23.5 mW | 23.7 mW, of 238.3 mW in all (sign-off `--only power` on the development build) | at most 25.0 mW |
| Clock spread over both levels at SS | 61.8 ps, banks leading by 28.9 to 39.4 ps | 52.0 ps, banks leading by 14.1 to 21.8 ps | at most 85 ps, banks within 5 to 35 ps |
| Partition budgets | measured budgets missed in `shift` hold at FF by 4.8 ps | met in `func` and `shift` at SS, TT and FF: setup +30.5 ps, hold +10.2 and +10.0 ps | met on the final layouts |
| Views against sign-off | `egress_data[99]` -4.5 ps on the views, +49.4 ps in sign-off | on the release 1.1 layouts with the new constraints: every port positive, `egress_data[99]` +47.4 ps, at most 14.8 ps above sign-off; not run on the new layouts | no negative slack on the views |

Both levels' constraints time the typical-only macros at SS with a late
derate of 1.481, the kit's 1.41 with the cells' 5%, and at FF with an early
derate of 0.717, in the layout as in sign-off (review row R11-1). The bank
read, the design's longest single-cycle path, had lost its repeaters to the
recovery of release 1.1, because the estimate priced its 300 um nets on M6
and M5 alone, and missed by 61.1 ps. Each bank read net now takes two held
repeaters at placement, and the recovery keeps the repeaters whose removal
would miss setup. The banks lead the top's flops by a target of 15 ps, where
25 ps put the earliest bank too far ahead, and the plan's window moves with
it to 5 to 35 ps. The partition's spine ports take their least delays and
hold-side drivers in `shift` measured on the top, as in `func` (R11-2). The
views' constraints move each port delay by the reference register's arrival
on the delay's own side, as sign-off reads it, and `make check-views`
compares every port with sign-off (R11-3).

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

Figures come from the layouts of release 1.1, built by `make signoff` from a
fresh clone and byte for byte equal to the development build on which the
release sign-off runs were made
([record](runs/2026-12-21-release-1.1.rst)). Slacks are at the slow corner
for setup and the fast corner for hold, with 5% OCV and the specification's
uncertainty. The banks and window macros have typical timing views only, so
paths through them are estimates, and their power is stated, not
characterized.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS at the release bars with the lock compared, 29 checks | [excerpt](runs/excerpts/xfr_partition-release-1.1.txt) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the figures recorded, and at the release bars with the lock compared | [excerpt](runs/excerpts/tanana_xfr-release-1.1.txt) |
| Core clock, setup at SS (0.63 V, 100 C) | 840 ps, slack >= 0 | partition +32.6 ps, top +13.9 ps (sign-off); flat +8.5 ps | release 1.1 |
| Hold at FF | slack >= 0 | partition +8.3 ps, top +8.5 ps (sign-off); flat +10.0 ps | release 1.1 |
| Sustained rate | <= 8 cycles a packet | 8.000 | sign-off bench, `workload` |
| Read latency, 64 bytes, worst alignment | <= 14 cycles | 13 (12 when aligned) | sign-off bench, `latency` |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | 30 of 30 and 20 of 20 at each level | sign-off `mutants` |
| RTL covered | >= 90% of lines and of branches | partition 100% and 100%, top 99.3% and 99.2% | sign-off `coverage` |
| Skew over both levels | <= 100 ps | 61.8 ps at SS, 52.2 ps at TT, 51.5 ps at FF (flat, extracted) | release 1.1, `make clock-report` |
| Insertion delay | <= 595 ps | 399.4 ps at SS (flat, extracted) | release 1.1, `make clock-report` |
| SLVT share | <= 32% of cells | partition 5.5%, top 6.2%, whole design 5.7% | release 1.1, `make checks` |
| Hold buffers | < 8% partition, < 10% top | partition 2.6%, top 2.2% of cell area | release 1.1, `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% a rail | partition 0.42%, top 1.71% VDD and 1.52% VSS (sign-off); both rails with the partition's own drop, at one point: 4.60% in the point model and 2.00% spread, against 6%, so cells see at least 0.640 V for the 0.672 V that the chip must hold from VDD to VSS at the bumps | release 1.1, `make ir-spread` |
| Power at TT, workload activity | none | 237.5 mW, each partition 41.5 mW, the top's own 23.5 mW (macro power stated, an estimate) | sign-off `power`, `make power-report` |
| Inserted buffers and inverters at the top | at most 15,000 (release 1.1) | 12,536, 1,466.4 um2 | release 1.1, `make buffer-report` |
| The top's own standard-cell area | at most 6,900 um2 (release 1.1) | 6,863.0 um2 | release 1.1, `make buffer-report` |
| The top's own power at TT | 15% under release 1.0's 44.0 mW (release 1.1) | 23.5 mW, 46.6% lower | release 1.1, `make power-report` |
| Banks' clock lead over the top's flops | 15 to 45 ps at SS | 28.9 to 39.4 ps | release 1.1, `make clock-report` |
| Partition budgets | met by the signed-off partition on the top built with it | allocation met in `func` and `shift` at SS and FF; measured budgets met in `func`, `shift` hold at FF misses by 4.8 ps | release 1.1, `make allocation-check budget-check` |
| Hand-off views read back | an arc at every port, no unconstrained endpoint | pass at both levels, SS and FF, `func` and `shift`; 14 reset-to-output arcs at the top, at most 589.2 ps at SS and 348.8 ps at FF; least setup slack in the views -4.5 ps at SS on `egress_data[99]`, where sign-off gives +49.4 ps | release 1.1, `make handoff` |
| Macro timing margin | none (review row RR-4) | banks close setup up to a late derate of 1.20 and hold down to 0.08, window macros 2.25 and 0.08, against the kit's cell ratios of 1.41 and 0.755 | release 1.1, `make macro-derate` |
| Die area (goal) | 7,600 um2 partition, 69,100 um2 top | 7,569 um2 partition; 69,014 um2 top (371.52 x 185.76 um) | sign-off `goals` |
| Partition utilization | 56% at the floorplan | 54.5% (outline 182.034 x 41.580 um) | release 1.1, floorplan check |
| Channels between partitions | <= 8 um | 7.236 um | release 1.1, floorplan check |
| Global route at the inner banks | no overflow | 0 overflow; 1,138 nets west, 1,024 east | release 1.1, `reports/cut_nets.txt` |
| Cells (estimates) | 24,000 a partition, 16,000 top | 19,650 a partition and 25,773 top at synthesis; 22,915 a partition and 38,296 top routed, 12,526 of the top's buffers | release 1.1, `make buffer-report` |
| CI time | about 20 min | 11 min 44 s, 13 steps passed (`bash .ci/run` in a fresh clone with an empty HOME, at commit ebaec3c, with a sign-off run of the top beside it); the function lane's top bench, mutants and coverage take 390 s of it | `make test` |

## Done

The specification and review tables, the Python reference model, the Murphi
models of the transfer protocol, the RTL of both levels, the self-checking
testbench with mutants and coverage, constraints by mode, synthesis,
floorplan, scan, placement, clock trees, routing, timing ECO and GDS of both
levels, sign-off of both levels at the release bars, flat timing and the
clock report over both levels, the partition's port budgets with their
allocation between the levels and its checks, the own scan shift, reset,
cell-share, floorplan and static drop checks, equivalence of the placed
partition and of the synthesized top with their RTL, the buffer census and
power by class of the top, the hand-off views of both modes with their
read-back check and integration notes, the macro derate limits, and a CI that
routes nothing.

## Open items

- **Release 1.2** (review row R11-1). The top's sign-off fails the slew
  limit on the far repeater input of 48 bank read nets, up to 387 ps against
  320 ps, so the work above is not released; see its section. The bench,
  the partition and flat timing pass, and `make checks`, `make handoff` and a
  `make signoff` from a fresh clone were not run on it.
- **Drop at one partition's full rate** (review row P-3). Sign-off's drop is
  taken at the workload's activity, one header every 32 cycles a partition.
  With one south partition at its full rate of one every 16 cycles (its power
  scaled 1.37 times), the own drop check read up to 2.50% on VDD and 2.66% on
  VSS in the point model that sign-off uses, over the top's 2.5% share, and
  both rails with the partition's own drop summed to 6.30%, over the 6% that
  the 0.672 V at the bumps allows, so cells there would see 0.628 V
  ([release 1.1](runs/2026-12-21-release-1.1.rst)). Not measured again.
- **Current density** (review row P-14). The kit's technology LEF has no
  current limits, so no check judges electromigration. The largest wire
  current is 13.2 mA on M9 in release 1.0, and was not measured again.

## Known weaknesses

These were found by probes, reviews of the views and reasoning. None stops
sign-off, and each is stated where it matters.

- Release 1.1 times the banks at a late derate of 1.10 (review row RR-4).
  At the kit's ratio with the cells' 5% (1.481) its bank 0 read into
  partition 1's station misses by 60.9 ps, over a 365 um net without
  repeaters. The development build closes that read (see above).
- Release 1.1's views read `egress_data[99]` 4.5 ps late at SS, where
  sign-off gives +49.4 ps: the views' constraints moved each output delay by
  the reference register's early arrival where sign-off takes the late one
  (review row R11-3). The views that the current flow writes fix it.
- The macros' corner derates of the development build come from one cell's
  rising edge at its smallest table entry. The bank read there closes up to
  1.531, and at the kit's falling ratio of 1.52 it keeps only 2.7 ps.
- The layout prices signal wires on M6 and M5, which reads the bulk of the
  paths as extraction does but the longest nets up to 250 ps fast. The bank
  reads have repeaters of their own for that reason, and any other long net
  that the estimate misjudges is left to the ECO on the extracted wires.
- The clock tree builder skews the top's flops for paths that it finds
  short when the tree is built. With the bank reads still on the length
  repair's repeaters, or with a third repeater on each, the top's flops
  spread over 80 to 98 ps, against 52 ps in the development build.
- The views may read up to 15 ps more slack than sign-off on a port
  (`view_slack_allowance` in `flow/check_views_settings.tcl`), from the
  layout tool's timer and extraction against sign-off's.
- The top's flow closes on the netlist that it was tuned with. The first
  release run synthesized the top without the partition's view (25,594
  cells); its layout broke the clock slew limit on two leaf buffers, the port
  skew limit by 2.9 ps and the 10% hold-buffer share
  ([first release run](runs/2026-12-21-release-first.rst)). Make now builds
  the view first.
- Margins are thin: in release 1.1, hold +8.5 ps at the top, +8.3 ps in the
  partition and +10.0 ps in flat timing at FF, and setup +8.5 ps in flat
  timing at SS. In the development build, setup +8.9 ps and hold +10.1 ps
  in flat timing.
- The top's layout closes with its repeater recovery on the netlist and
  placement it was tuned with. With the recovery's slew limit at 150 ps in
  place of 120 ps, routed slews reached 271 ps, setup missed by 113 ps before
  the ECO, and the ECO added 8,273 buffers, so a change of netlist or
  floorplan may need the limit set again.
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
| `make test` | the test suite that CI runs: model tests and the tests of the own checks; the bench, mutants and coverage through sign-off at both levels, beside the flow; the partition through placement, its equivalence with the RTL, its early sign-off check and floorplan check; the top synthesized against the placed partition, its equivalence with the RTL and its fault run, its early sign-off check on that netlist, and its floorplan held to the floorplan targets; ends with a table of steps and `N passed, N failed` |
| `make`, `make handoff` | both levels to GDS and the hand-off views |
| `make signoff` | both levels from the RTL to GDS, sign-off of each (the partition first, since the top's drop check reads its power), the floorplan and scan-chain check of both placed levels, the own checks, flat timing, the clock report, the partition against its allocation and against the budgets measured on the top, the macro derate limits, the power by class and the hand-off views; outside CI |
| `make place-partition`, `make place-top` | synthesis, floorplan, scan and placement of a level under `build/` |
| `make model` | the Murphi protocol models (needs the `rumur` package), outside CI |
| `make checks` | scan shift simulation through every chain, four-state reset check, SLVT and hold-buffer shares, and the own static drop check on each rail and in sum over both (`make ir-spread`, which reads the partition's sign-off report, so sign the partition off first; `IR_SPREAD_FULL_RATE=u_partition_N` runs one partition at its full rate) |
| `make flat-timing clock-report` | flat timing of both levels and the clock insertion report |
| `make route-partition gds-partition views-partition` | the partition's back end |
| `make cts-top route-top eco-top gds-top picture-routed-top` | the top's clock tree, routing, timing ECO on the extracted wires, GDS and picture; `make picture-floorplan-top` draws the labelled floorplan |
| `make budgets` | writes the allocation's budgets and sign-off entries for the partition into `build/allocation`, and the top's layout shares into `flow/top/partition_shares.tcl`, from `constraints/xfr_partition_allocation.csv` |
| `make allocation-check` | runs sign-off's slack check of the partition against the allocation's budgets |
| `make budgets-shift` | measures the spine ports' least delays and hold-side drivers in `shift` on the final top, and rewrites the `shift` section of `constraints/xfr_partition_budgets.sdc` and its entries in `signoff/xfr_partition.ports.toml` |
| `make budget-check` | measures the budgets on the final top in both modes and runs sign-off's slack check of the partition against them; `scripts/budget_shift.py OLD NEW` shows how far each figure lies from the committed one |
| `make equiv-top`, `make equiv-top-fault` | proves the synthesized top equal to its RTL with the partitions and banks compared at their pins, and shows the proof failing on a netlist with one gate swapped |
| `make handoff` | the hand-off views of each level in `build/handoff/xfr_partition/` and `build/handoff/tanana_xfr/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode), the view check, and `build/handoff/MANIFEST.txt` with their sha256 and the commit. It builds the routed top first where needed, and `make handoff-partition` writes the partition's views alone |
| `make check-views` | reads each level's hand-off LEF, Liberty at SS and FF and SDC of each mode back as one instance in a wrapper, lists each port's timing arcs in `build/check_views/<level>/<mode>_<corner>.txt`, and fails on a port without an arc, an unconstrained endpoint or a constraint that fails. It lists each port's slack beside sign-off's for the same mode and corner, read from `build/signoff/<level>` (`CHECK_VIEWS_SIGNOFF` names another), and fails on a negative slack, on a view more than 15 ps above sign-off and on a sign-off report that is missing or older than its inputs. `make check-views-folder CHECK_VIEWS_DESIGN=xfr_partition CHECK_VIEWS_FOLDER=build/partition/views` checks one folder of views (`CHECK_VIEWS_SDC` names another folder for the SDCs). Inputs that the block does not read are listed with their reasons in `flow/check_views_settings.tcl` |
| `make macro-derate` | steps the macros' late derate at SS and early derate at FF on each routed level and flat, with no layout change, and writes the largest and smallest at which setup and hold close, with their limiting paths, into `build/macro_derate/summary.txt`; it fails where a level closes only short of the constraints' 1.481 late or 0.717 early |
| `make compare-layouts COMPARE_REFERENCE=FOLDER` | compares each level's routed DEF, netlist and SPEF with another build's byte for byte, and its GDS with the time stamps left out |
| `make buffer-report` | classes the routed top's inserted buffers by clock tree, hold, port, long-net repeater and short-net repair, with their buses and distances, into `build/top/reports/buffers.txt` |
| `make power-report` | shares the top's power at TT from its last sign-off among those classes and the flops, gates, logic, banks and partitions, into `build/top/reports/power_classes.txt` |
| `tb/run.sh` | every bench run in Verilator; `tb/run.sh --four-state TEST` runs one in the four-state simulator |
| `python3 -m pytest tests` | the reference model's tests and the tests of the project's own checks |

Run records and their table are in [runs/](runs/README.rst).
