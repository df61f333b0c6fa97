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

## Release 1.0

Release 1.0 is the commit that carries this README. Its layouts are those of
the [release run](runs/2026-12-21-release.rst).

**Both levels and flat timing are signed off.** One `make signoff` from a
fresh clone with an empty `build/`, at commit b13e721, built both levels from
the RTL to GDS in 88 minutes and gave SIGNOFF PASS at the partition (28
checks) and at the top (29 checks). Its floorplan and scan-chain checks, own
checks, flat timing in both modes at SS and FF, clock report and hand-off
views passed too. `signoff run --release` on the same layouts, with the
locked limits compared, gave SIGNOFF PASS at the partition (29 checks) and at
the top (30 checks). The commits after b13e721 change no layout input,
constraint or sign-off setting, and make at this commit rebuilds nothing in
the release run's build.

One item stays open in [signoff/pending](signoff/pending): the partition's
port budgets, measured on the routed top, have not converged port by port.
It and the other open items are listed below.

The RTL was frozen at commit 39af567 and changed once since, at d523b97, for
the AHB-Lite reset (review row FP-1).

## Hand-off

`make signoff` ends with `make handoff`, which writes the views of each level
into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF,
and an SDC for `func` and `shift`, with `build/handoff/MANIFEST.txt` giving
the commit and the sha256 of each file. The views are built and never
committed. The [integration notes](doc/integration.rst) say what each view
holds and what the chip must supply: bumps and power, clock arrival, port
budgets with the figures measured at the ports, resets, scan chains and the
AHB-Lite register map.

## Targets

Figures come from the release run (`make signoff` at commit b13e721 from a
fresh clone, and `signoff run --release` on its layouts) unless a row says
otherwise. Slacks are at the slow corner for
setup and the fast corner for hold, with 5% OCV and the specification's
uncertainty. The banks and window macros have typical timing views only, so
paths through them are estimates, and their power is stated, not
characterized.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with the lock comparison at the release bars | [excerpt](runs/excerpts/xfr_partition-release.txt) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the lock comparison at the release bars | [excerpt](runs/excerpts/tanana_xfr-release.txt) |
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
| Static IR drop | 0.5% partition, 2.5% top | partition 0.42%, top 1.72% VDD and 1.52% VSS (sign-off); own check with each partition's current spread over its pins 0.76% VDD, 0.84% VSS | release run |
| Power at TT, workload activity | none | 258.0 mW, each partition 41.5 mW (macro power stated, an estimate) | sign-off `power` |
| Die area (goal) | 7,600 um2 partition, 69,100 um2 top | 7,569 um2 partition; 69,014 um2 top (371.52 x 185.76 um) | sign-off `goals` |
| Partition utilization | 56% at the floorplan | 54.5% (outline 182.034 x 41.580 um) | release run, floorplan check |
| Channels between partitions | <= 8 um | 7.236 um | release run, floorplan check |
| Global route at the inner banks | no overflow | 0 overflow; 1,175 nets west, 1,022 east | release run, `reports/cut_nets.txt` |
| Cells (estimates) | 24,000 a partition, 16,000 top | 19,650 a partition and 26,490 top at synthesis; 22,915 a partition and 53,763 top routed, 27,130 of the top's buffers | release run, `make buffer-report` |
| CI time | about 20 min | 4 min 16 s, 11 steps passed (`bash .ci/run` in a fresh clone with an empty HOME, at commit 66dc3cf, machine otherwise idle) | `make test` |

## Done

The specification and review tables, the Python reference model, the Murphi
models of the transfer protocol, the RTL of both levels, the self-checking
testbench with mutants and coverage, constraints by mode, synthesis,
floorplan, scan, placement, clock trees, routing, timing ECO and GDS of both
levels, sign-off of both levels at the release bars, flat timing and the
clock report over both levels, the partition closed to the port budgets
measured on the routed top, the own scan shift, reset, cell-share, floorplan
and static drop checks, equivalence of the placed partition with its RTL, the
buffer census of the top, the hand-off views with their integration notes,
and a CI of about 4 minutes that routes nothing.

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
  With one partition at its full rate of one every 16 cycles (its power scaled
  1.37 times), the own drop check reads up to 2.50% on VDD and 2.66% on VSS in
  the point model that sign-off uses, over the top's 2.5% share, and 1.05% in
  the spread model. The partition's own drop would be about 0.58%, over its
  0.5% share (scaled, not run). Settling it needs a full-rate workload for
  sign-off's activity or a denser grid over the south partitions
  ([drop rows record](runs/2026-12-21-drop-rows.rst)).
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
- The hand-off Liberty views time `func` only, and have no arc from `rst_n`
  or `hresetn` to the outputs that they force without a clock edge. The
  integration notes give those times, measured by hand. The partition's
  Liberty gives its cell area, not its outline.
- `scan_en` is held constant in each mode, so its change is not timed. The
  integration notes give the window in which it may change.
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
| `make checks` | scan shift simulation through every chain, four-state reset check, SLVT and hold-buffer shares, and the own static drop check (`make ir-spread`, which reads the partition's sign-off report, so sign the partition off first; `IR_SPREAD_FULL_RATE=u_partition_N` runs one partition at its full rate) |
| `make flat-timing clock-report` | flat timing of both levels and the clock insertion report |
| `make route-partition gds-partition views-partition` | the partition's back end |
| `make cts-top route-top eco-top gds-top picture-routed-top` | the top's clock tree, routing, timing ECO on the extracted wires, GDS and picture; `make picture-floorplan-top` draws the labelled floorplan |
| `make budgets` | measures the partition's port budgets on the routed top into `constraints/xfr_partition_budgets.sdc` and `signoff/xfr_partition.ports.toml`; `scripts/budget_shift.py OLD NEW` shows how far each figure moved between two rounds |
| `make handoff` | the hand-off views of each level in `build/handoff/xfr_partition/` and `build/handoff/tanana_xfr/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode), and `build/handoff/MANIFEST.txt` with their sha256 and the commit. It builds the routed top first where needed, and `make handoff-partition` writes the partition's views alone |
| `make buffer-report` | classes the routed top's inserted buffers by clock tree, hold, port, long-net repeater and short-net repair, with their buses and distances, into `build/top/reports/buffers.txt` |
| `tb/run.sh` | every bench run in Verilator; `tb/run.sh --four-state TEST` runs one in the four-state simulator |
| `python3 -m pytest tests` | the reference model's tests and the tests of the project's own checks |

Run records and their table are in [runs/](runs/README.rst).
