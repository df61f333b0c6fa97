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
| 1.2 | ef152b3, layouts of f1e1b18 | Typical-only macros timed at the kit's corner ratio (1.481 late at SS, 0.717 early at FF) in the layout, sign-off and flat timing; two held repeaters on each bank read net; port delays in the layout counted from the register that sign-off picks; a clock leaf split by the ECO; the partition's `shift` budgets measured on the top; views' constraints matched to sign-off and checked port by port; the partition's mutants and coverage in CI; the interface specification clarified at six points | SIGNOFF PASS at both levels at the release bars; setup +27.8 ps (partition), +23.7 ps (top), +15.3 ps (flat) at SS; hold +10.2, +8.2 and +8.5 ps at FF; bank read +32.1 ps at 1.481; 238.3 mW, the top's own 23.7 mW; 14,982 inserted buffers and inverters; the top's cells 7,097.1 um2; clock spread 53.9 ps at SS; open: the allocation check, the views' hold at SS, the drop at full rate |

## Release 1.2

Release 1.2 times the banks and window macros, which have typical timing
views only, at the kit's corner ratio, and closes timing on it at both
levels and flat. Its record is
[runs/2026-12-22-release-1.2.rst](runs/2026-12-22-release-1.2.rst), and its
figures come from the layouts of commit f1e1b18, built in the development
build and again by `make signoff` in a fresh clone at commit dca3d17, byte
for byte equal; that run passed 11 of its 13 steps and failed the two open
items below.

- Both levels' constraints time the typical-only macros at SS with a late
  derate of 1.481, the kit's 1.41 with the cells' 5%, and at FF with an
  early derate of 0.717, in the layout, in sign-off and in flat timing
  (review row R11-1). Flat timing sets no derate of its own, and
  `make macro-derate` reads the derate that the timer holds on each macro.
- Each bank read net takes two held repeaters at placement, the far one
  midway between the near and the far group of loads. The repeater
  recovery keeps the repeaters whose removal would miss setup, and the
  banks lead the top's flops by a target of 15 ps, within the plan's window
  of 5 to 35 ps.
- The top's layout stages read the wires before the constraints, so that
  port delays count from the register that sign-off picks, and the ECO
  splits a clock leaf whose flops' edge would pass the clock slew limit.
- The partition's spine ports take their least delays and hold-side
  drivers in `shift` measured on the top, as in `func` (R11-2). The views'
  constraints move each port delay by the reference register's arrival on
  the delay's own side, as sign-off reads it, and `make check-views`
  compares every port with sign-off (R11-3).
- CI runs the partition's mutants and coverage too.
- The interface specification states the partition's own reset edges,
  what the memories keep over a core reset, when a returned credit can be
  spent, what a register write cut by `hresetn` may do, and when
  `STATUS.access_busy` is set.

| Figure | Release 1.1 | Release 1.2 | Target |
| --- | --- | --- | --- |
| Bank read at SS, late derate 1.481 | -61.1 ps (bank 0 into partition 1's station) | +32.1 ps at the top and flat (bank 0 into the egress's output slot 0) | closed at both levels and flat |
| Macro derate limits | banks late 1.20, early 0.08 | banks late 1.621 and early 0.007, window macros 2.261 and 0.117, at each level and flat; the bank read keeps +23.6 ps at the kit's falling ratio of 1.52 | late at least 1.481, early at most 0.717 |
| Inserted buffers and inverters at the top | 12,536 (1,466.4 um2) | 14,982 (1,701.8 um2) | at most 15,000 |
| The top's own standard-cell area | 6,863.0 um2 | 7,097.1 um2 | at most 7,100 um2 |
| The top's own power at TT on the workload | 23.5 mW | 23.7 mW, of 238.3 mW in all | at most 25.0 mW |
| Clock spread over both levels at SS | 61.8 ps, banks leading by 28.9 to 39.4 ps | 53.9 ps, banks leading by 18.9 to 25.5 ps | at most 85 ps, banks within 5 to 35 ps |
| Partition budgets measured on the top | `shift` hold at FF missed by 4.8 ps | met in `func` and `shift` at SS, TT and FF: setup +24.0 ps, hold +10.2 ps (`func`) and +9.7 ps (`shift`) | met on the final layouts |
| Views against sign-off | `egress_data[99]` -4.5 ps on the views, +49.4 ps in sign-off | no port negative; the top's hold at SS 15.1 to 15.7 ps above sign-off on three inputs, over the 15 ps allowed (open item) | no negative slack on the views |

## Hand-off

`make signoff` ends with `make handoff`, which writes the views of each level
into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF for both modes, the
netlist, SPEF, an SDC for `func` and `shift`, and for each mode one SDC at SS
and one at FF for the views. It then reads the views back as a chip's timing
would, one instance in a wrapper at SS and FF in each mode, and fails on a
port without an arc, an unconstrained endpoint, a negative slack or a slack
more than 15 ps above sign-off's. Once the check passes,
`build/handoff/MANIFEST.txt` gives the commit and the sha256 of each file;
on the release 1.2 layouts the check fails at the top's SS (see the open
items), so the views are written without it. The views are built and never
committed. The [integration notes](doc/integration.rst) say what each view
holds and what the chip must supply: bumps and power, clock arrival, port
budgets with the figures measured at the ports, resets, scan chains and the
AHB-Lite register map.

## Targets

Figures come from the layouts of release 1.2 (commit f1e1b18), built in the
development build, on which the release sign-off runs and the own checks
were made, and again by `make signoff` from a fresh clone, byte for byte
equal ([record](runs/2026-12-22-release-1.2.rst)). Slacks are at the slow
corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty. The banks and window macros have typical timing
views only, so paths through them are estimates at the corner derates of the
plan's section Macro timing margin, and their power is stated, not
characterized.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS at the release bars with the lock compared, 29 checks | [excerpt](runs/excerpts/xfr_partition-release-1.2.txt) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the figures recorded, and at the release bars with the lock compared, 30 checks | [record](runs/excerpts/tanana_xfr-record-1.2.txt), [release](runs/excerpts/tanana_xfr-release-1.2.txt) |
| Core clock, setup at SS (0.63 V, 100 C) | 840 ps, slack >= 0 | partition +27.8 ps, top +23.7 ps (sign-off); flat +15.3 ps | release 1.2 |
| Hold at FF | slack >= 0 | partition +10.2 ps, top +8.2 ps (sign-off); flat +8.5 ps | release 1.2 |
| Sustained rate | <= 8 cycles a packet | 8.000 | sign-off bench, `workload` |
| Read latency, 64 bytes, worst alignment | <= 14 cycles | 13 (12 when aligned) | sign-off bench, `latency` |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | 30 of 30 and 20 of 20 at each level | sign-off `mutants` |
| RTL covered | >= 90% of lines and of branches | partition 100% and 100%, top 99.3% and 99.2% | sign-off `coverage` |
| Skew over both levels | <= 100 ps | 53.9 ps at SS, 47.6 ps at TT, 48.2 ps at FF (flat, extracted) | release 1.2, `make clock-report` |
| Insertion delay | <= 595 ps | 398.8 ps at SS (flat, extracted) | release 1.2, `make clock-report` |
| SLVT share | <= 32% of cells | partition 11.1%, top 5.7%, whole design 9.5% | release 1.2, `make checks` |
| Hold buffers | < 8% partition, < 10% top | partition 2.6%, top 1.6% of cell area | release 1.2, `make checks` |
| Static IR drop | 0.5% partition, 2.5% top, 3% a rail | partition 0.42%, top 1.72% VDD and 1.52% VSS (sign-off); both rails with the partition's own drop, at one point: 4.62% in the point model and 2.01% spread, against 6%, so cells see at least 0.640 V for the 0.672 V that the chip must hold from VDD to VSS at the bumps | release 1.2, `make ir-spread` |
| Power at TT, workload activity | none | 238.3 mW, each partition 41.7 mW, the top's own 23.7 mW (macro power stated, an estimate) | sign-off `power`, `make power-report` |
| Inserted buffers and inverters at the top | at most 15,000 | 14,982, 1,701.8 um2 | release 1.2, `make buffer-report` |
| The top's own standard-cell area | at most 7,100 um2 | 7,097.1 um2 | release 1.2, `make buffer-report` |
| The top's own power at TT | at most 25.0 mW | 23.7 mW | release 1.2, `make power-report` |
| Banks' clock lead over the top's flops | 5 to 35 ps at SS | 18.9 to 25.5 ps | release 1.2, the top's ECO report |
| Partition budgets | met by the signed-off partition on the top built with it | measured budgets met in `func` and `shift` at SS, TT and FF; the allocation missed in `func` on three checks (see open items) | release 1.2, `make budget-check allocation-check` |
| Hand-off views read back | an arc at every port, no unconstrained endpoint, no negative slack, at most 15 ps above sign-off | the partition passes at SS and FF in both modes, the top at FF; the top fails at SS in both modes, three inputs reading hold 15.1 to 15.7 ps above sign-off; no negative slack; 14 reset-to-output arcs at the top, at most 640.4 ps at SS and 362.4 ps at FF | release 1.2, `make handoff` |
| Macro timing margin | late at least 1.481, early at most 0.717 | banks close setup up to a late derate of 1.621 and hold down to 0.007, window macros 2.261 and 0.117, at each level and flat | release 1.2, `make macro-derate` |
| Die area (goal) | 7,600 um2 partition, 69,100 um2 top | 7,569 um2 partition; 69,014 um2 top (371.52 x 185.76 um) | sign-off `goals` |
| Partition utilization | 56% at the floorplan | 54.5% (outline 182.034 x 41.580 um) | release 1.2, floorplan check |
| Channels between partitions | <= 8 um | 7.236 um | release 1.2, floorplan check |
| Global route at the inner banks | no overflow | 0 overflow; 1,153 nets west, 975 east | release 1.2, `reports/cut_nets.txt` |
| Cells (estimates) | 24,000 a partition, 16,000 top | 19,678 a partition and 25,674 top at synthesis; 23,096 a partition and 40,675 top routed, 14,982 of the top's buffers and inverters | release 1.2, `make checks`, `make buffer-report` |
| CI time | about 20 min | 7 min 52 s, 13 steps passed (`bash .ci/run` in a fresh clone with an empty HOME, at commit dca3d17, beside a `make signoff` of another clone); the function lane's bench, mutants and coverage take 288 s at the top and 170 s at the partition | `make test` |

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

These are listed in [signoff/pending](signoff/pending) too, as the
project's own rows.

- **Partition against its allocation** (review row RR-7). The release 1.2
  partition meets the budgets measured on the top in both modes, but
  `make allocation-check`, which times it against the allocation frozen
  from the release 1.0 layouts, fails three `func` checks: setup at SS
  -22.2 ps from `scan_in[0]` (2 endpoints), output hold at FF -8.2 ps at
  `cmd_tag[1]` (3 outputs) and hold at FF -6.2 ps from
  `me_signal_wait_mask[10]` (20 endpoints). The partition is laid out
  against its measured budgets, not the allocation, and the cause of the
  difference at these ports has not been traced. `make signoff` fails its
  allocation-check step for it.
- **Views above sign-off at SS** (review row R11-3). `make check-views`
  fails the top in `func` and `shift` at SS: three inputs read more hold
  slack on the views than in sign-off by over the 15 ps allowed,
  `ahb_hwdata[31]` by 15.7 ps (184.6 ps against 168.9 ps),
  `scan_in[11]` by 15.2 ps and `ahb_hwdata[24]` by 15.1 ps. The views
  follow the layout tool's timer and extraction, which read 232.2 ps on
  `ahb_hwdata[24]` too. At FF, where hold binds, the views pass, at most
  11.9 ps above sign-off. `make handoff` and so `make signoff` fail their
  last step for it; the views are written.
- **Drop at one partition's full rate** (review row P-3). Sign-off's drop is
  taken at the workload's activity, one header every 32 cycles a partition.
  With partition 3 at its full rate of one every 16 cycles (its power scaled
  to 57.15 mW), the own drop check reads 2.51% on VDD and 2.67% on VSS in
  the point model that sign-off uses, over the top's 2.5% share, and both
  rails with the partition's own drop sum to 6.33%, over the 6% that the
  0.672 V at the bumps allows, so cells there would see 0.628 V; partition 2
  reads 6.29% (`IR_SPREAD_FULL_RATE=u_partition_N make ir-spread` on the
  release 1.2 layouts). The spread model reads 2.76%.
- **Current density** (review row P-14). The kit's technology LEF has no
  current limits, so no check judges electromigration. The largest wire
  current is 13.2 mA on M9 in release 1.0, and was not measured again.

## Known weaknesses

These were found by probes, reviews of the views and reasoning. None stops
sign-off, and each is stated where it matters.

- Releases 1.0 to 1.1 time the banks at a late derate of 1.10 (review row
  RR-4). At the kit's ratio with the cells' 5% (1.481) the release 1.1 bank
  0 read into partition 1's station misses by 60.9 ps, over a 365 um net
  without repeaters. Release 1.2 closes the bank reads at 1.481.
- Release 1.1's views read `egress_data[99]` 4.5 ps late at SS, where
  sign-off gives +49.4 ps: the views' constraints moved each output delay by
  the reference register's early arrival where sign-off takes the late one
  (review row R11-3). The views that the current flow writes fix it.
- The macros' corner derates come from one cell's rising edge at its
  smallest table entry. The bank read closes up to 1.621, and at the kit's
  falling ratio of 1.52 it keeps 23.6 ps.
- The partition's routing stage reads its constraints before any wires, so
  its repair counts port delays from a register that arrives about 6 ps
  earlier than the one that sign-off picks on the extracted wires. Its
  sign-off passes; a trial layout with the wires read first ended detailed
  routing with 46 violations and was not taken.
- The top's ECO splits a clock leaf after the timing repair, so the paths
  of the flops that it moves are not repaired again: the scan path into
  `g_bank[5].u_arbiter.bank_write_data[88]` holds +8.2 ps at FF in sign-off,
  under the layout's 10 ps margin.
- The top's census and area lie 18 cells and 2.9 um2 under their targets of
  15,000 and 7,100 um2, so a change of netlist or floorplan may pass them.
- The layout prices signal wires on M6 and M5, which reads the bulk of the
  paths as extraction does but the longest nets up to 250 ps fast. The bank
  reads have repeaters of their own for that reason, and any other long net
  that the estimate misjudges is left to the ECO on the extracted wires.
- The clock tree builder skews the top's flops for paths that it finds
  short when the tree is built. With the bank reads still on the length
  repair's repeaters, or with a third repeater on each, the top's flops
  spread over 80 to 98 ps, against 53.9 ps in release 1.2.
- The views may read up to 15 ps more slack than sign-off on a port
  (`view_slack_allowance` in `flow/check_views_settings.tcl`), from the
  layout tool's timer and extraction against sign-off's.
- The top's flow closes on the netlist that it was tuned with. The first
  release run synthesized the top without the partition's view (25,594
  cells); its layout broke the clock slew limit on two leaf buffers, the port
  skew limit by 2.9 ps and the 10% hold-buffer share
  ([first release run](runs/2026-12-21-release-first.rst)). Make now builds
  the view first.
- Margins are thin: in release 1.2, hold +8.2 ps at the top, +10.2 ps in
  the partition and +8.5 ps in flat timing at FF, and setup +15.3 ps in flat
  timing at SS, on a microengine input into partition 1.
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
| `make macro-derate` | steps the macros' late derate at SS and early derate at FF on each routed level and flat, with no layout change, and writes the largest and smallest at which setup and hold close, with their limiting paths, into `build/macro_derate/summary.txt`; it stops where the derate that the timer holds on a macro, read back after the constraints, is not the constraints' 1.481 late or 0.717 early, and fails where a level closes only short of them |
| `make compare-layouts COMPARE_REFERENCE=FOLDER` | compares each level's routed DEF, netlist and SPEF with another build's byte for byte, and its GDS with the time stamps left out |
| `make buffer-report` | classes the routed top's inserted buffers by clock tree, hold, port, long-net repeater and short-net repair, with their buses and distances, into `build/top/reports/buffers.txt` |
| `make power-report` | shares the top's power at TT from its last sign-off among those classes and the flops, gates, logic, banks and partitions, into `build/top/reports/power_classes.txt` |
| `tb/run.sh` | every bench run in Verilator; `tb/run.sh --four-state TEST` runs one in the four-state simulator |
| `python3 -m pytest tests` | the reference model's tests and the tests of the project's own checks |

Run records and their table are in [runs/](runs/README.rst).
