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
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). Routed pictures of
[the top](doc/pictures/tanana_xfr_routed.png) and
[the partition](doc/pictures/xfr_partition_routed.png) are in doc/pictures.

**Both levels are signed off.** The partition and the top each give SIGNOFF
PASS on a whole sign-off run of their current layouts, the partition with 28
checks and the top with 29, and flat timing of both levels passes in both modes
at SS and FF. One item stays open in [signoff/pending](signoff/pending): the
partition reads the port budgets measured on the routed top and meets them,
but single budgets still move by up to 136 ps from one round to the next.

The RTL was frozen at commit 39af567 and changed once since, at d523b97, for
the AHB-Lite reset (review row FP-1). A later RTL change needs a reason from a
report, a review or a failing test.

## Targets

Figures come from the [closing build](runs/2026-12-21-closure.rst), whose layout
inputs are those of commit 5f08c4c, signed off at commit a294a3f, unless a row
says otherwise. Slacks are at the slow
corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty. The banks and window macros have typical timing
views only, so paths through them are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | [excerpt](runs/excerpts/xfr_partition-signoff.txt) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | [excerpt](runs/excerpts/tanana_xfr-signoff.txt) |
| Core clock, setup at SS (0.63 V, 100 C) | 840 ps, slack >= 0 | partition +32.6 ps (sign-off); top +16.2 ps (sign-off); flat +17.3 ps | closing build |
| Hold at FF | slack >= 0 | partition +8.3 ps (sign-off); top +7.6 ps (sign-off); flat +8.8 ps | closing build |
| Sustained rate | <= 8 cycles a packet | 8.000 | sign-off bench, `workload` |
| Read latency, 64 bytes, worst alignment | <= 14 cycles | 13 (12 when aligned) | sign-off bench, `latency` |
| Skew over both levels | <= 100 ps | 92.9 ps at SS, 71.7 ps at TT, 67.6 ps at FF (flat, extracted) | closing build |
| Insertion delay | <= 595 ps | 404.6 ps at SS (flat, extracted) | closing build |
| SLVT share | <= 32% of cells | partition 5.5%, top 9.4%, whole design 7.0% (routed netlists) | closing build, `make checks` |
| Hold buffers | < 8% partition, < 10% top | partition 2.6%, top 5.8% of cell area | closing build, `make checks` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.42% (sign-off); top 1.72% VDD, 1.52% VSS (sign-off); own check with each partition's current spread over its pins 0.76% VDD, 0.84% VSS | closing build |
| Die area (goal) | 7,600 um2 partition, 69,100 um2 top | 7,569 um2 partition; 69,014 um2 top (371.52 x 185.76 um) | sign-off `goals` |
| Partition utilization | 56% at the floorplan | 54.5% (outline frozen at 182.034 x 41.580 um) | closing build, floorplan check |
| Channels between partitions | <= 8 um | 7.236 um | closing build, floorplan check |
| Global route at the inner banks | no overflow | 0 overflow; 1,175 nets west, 1,022 east | closing build, `reports/cut_nets.txt` |
| Cells (estimates) | 24,000 a partition, 16,000 top | 19,650 a partition and 26,490 top at synthesis; 22,915 a partition and 53,763 top routed, 27,130 of the top's buffers | closing build |

## Status

Done: the specification and review tables, the Python reference model, the
Murphi models of the transfer protocol, the RTL of both levels, the
self-checking testbench with mutants and coverage in CI, constraints by mode,
synthesis, floorplan, scan, placement, clock trees, routing, timing ECO and GDS
of both levels, sign-off of both levels, flat timing and the clock report on
extracted wires of both levels, the partition closed to the port budgets
measured on the routed top, the own scan shift, reset, cell-share, floorplan
and static drop checks, equivalence of the placed partition with its RTL, and
the hand-off views (`make handoff`).

Open:

- The partition budgets have not converged port by port. Between the last two
  rounds single budgets moved by up to 136 ps and their means by up to 28 ps,
  because a budget is the time that the top takes on a path and the top's
  repair stops once that path meets its own constraint. The partition built on
  round 3 meets round 4 in `func` and misses hold in `shift` at FF by 4.4 ps on
  three `push_data` inputs. Flat timing passes.
- The drop at one partition's full transfer rate (review row P-3), the drop at
  each bank's supply pins (P-4) and current density (P-14) are not analysed.
- The banks' clock lead is 4 to 58 ps at SS where the tree aims at 40 ps: banks
  6 and 7 hang on a late tree net. Hold is +7.6 ps at the top and +8.3 ps in
  the partition at FF, within the 10 ps that the flow keeps in hand.
- The top's own logic is 26,490 cells at synthesis and 53,763 routed, 27,130 of
  them buffers, against the estimate of 16,000.
- The release work (CI within its time aim, the hand-off review, one
  `make signoff` from a clean checkout) is not done. The hand-off LEF's M9
  supply pins reach 9 nm beyond the die's north and south edges.
- One partition mutant survives (a bit of `u_read_queue.backlog_data_q` held at
  1); sign-off's mutant bars are met (29 of 30 at the partition, 30 of 30 at
  the top).

## Using it

You need the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Verilator,
Python 3 with pytest, and the sign-off command `signoff`, which is required:
only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make test` | the test suite that CI runs: model tests, the bench at both levels through sign-off, the partition flow through placement, equivalence, early sign-off checks at both levels and the floorplan check; ends with `N passed, N failed` |
| `make`, `make handoff` | both levels to GDS and the hand-off views |
| `make signoff` | both levels to GDS, sign-off of each (the partition first, since the top's drop check reads its power), and the project's own checks, flat timing and clock report; outside CI |
| `make place-partition`, `make place-top` | synthesis, floorplan, scan and placement of a level under `build/` |
| `make model` | the Murphi protocol models (needs the `rumur` package), outside CI |
| `make checks` | scan shift simulation through every chain, four-state reset check, SLVT and hold-buffer shares, and the own static drop check (`make ir-spread`, which reads the partition's sign-off report, so sign the partition off first) |
| `make flat-timing clock-report` | flat timing of both levels and the clock insertion report |
| `make route-partition gds-partition views-partition` | the partition's back end |
| `make cts-top route-top eco-top gds-top picture-routed-top` | the top's clock tree, routing, timing ECO on the extracted wires, GDS and picture; `make picture-floorplan-top` draws the labelled floorplan |
| `make budgets` | measures the partition's port budgets on the routed top into `constraints/xfr_partition_budgets.sdc` and `signoff/xfr_partition.ports.toml`; `scripts/budget_shift.py OLD NEW` shows how far each figure moved between two rounds |
| `make handoff` | the hand-off views of each level in `build/handoff/xfr_partition/` and `build/handoff/tanana_xfr/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode), and `build/handoff/MANIFEST.txt` with their sha256 and the commit. It builds the routed top first where needed, and `make handoff-partition` writes the partition's views alone |
| `tb/run.sh` | every bench run in Verilator; `tb/run.sh --four-state TEST` runs one in the four-state simulator |
| `python3 -m pytest tests` | the reference model's tests and the tests of the project's own checks |

Run records and their table are in [runs/](runs/README.rst).
