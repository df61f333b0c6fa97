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

![Placed top level](doc/pictures/tanana_xfr_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

**The design is not signed off.** The partition passes its whole sign-off
run (SIGNOFF PASS). The top has its clock tree, but its global routing
overflows across the spine, so the top, the flat design and the GDS of the
whole block are not finished.

## Targets

Figures come from the runs named, on the commit given. Slacks are at the slow
corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty. Top-level figures after its clock tree use wires
estimated from placement, because the top is not routed. A dash means that
the flow has not reached the step.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | [partition route](runs/2026-12-20-partition-route.rst) | d391870 |
| Sign-off, top and flat | SIGNOFF PASS | - (top not routed) | [top clock and route](runs/2026-12-20-top-clock-and-route.rst) | |
| Core clock, setup at SS (0.63 V, 100 C) | 840 ps, slack >= 0 | partition +35.4 ps routed; top +5.5 ps after its tree (estimate) | [partition route](runs/2026-12-20-partition-route.rst), [top tracks and budgets](runs/2026-12-20-top-tracks-and-budgets.rst) | d391870, ff91d6f |
| Hold at FF | slack >= 0 | partition +10.4 ps routed; top +10.0 ps after its tree (estimate) | as above | d391870, ff91d6f |
| Sustained rate | <= 8 cycles a packet | 8.000 | bench `workload` | 39af567 |
| Read latency, 64 bytes, worst alignment | <= 14 cycles | 13 (12 when aligned) | bench `latency` | 39af567 |
| Skew over both levels | <= 100 ps | 70.5 ps at SS after the top's tree (estimate) | [top tracks and budgets](runs/2026-12-20-top-tracks-and-budgets.rst) | ff91d6f |
| Insertion delay | <= 595 ps | 407.7 ps at SS (estimate) | [top tracks and budgets](runs/2026-12-20-top-tracks-and-budgets.rst) | ff91d6f |
| SLVT share | <= 32% of cells | partition 2.6% routed, top 10.6% placed | `make checks` | d391870 |
| Hold buffers | < 8% partition, < 10% top | partition 2.6% routed, top 1.8% after its tree | [partition route](runs/2026-12-20-partition-route.rst), [top tracks and budgets](runs/2026-12-20-top-tracks-and-budgets.rst) | d391870, ff91d6f |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.42% (sign-off); top - | [partition route](runs/2026-12-20-partition-route.rst) | d391870 |
| Partition utilization | 56% at the floorplan | 56.1% | [partition route](runs/2026-12-20-partition-route.rst) | d391870 |
| Channels between partitions | <= 8 um | 7.182 um | [top tracks and budgets](runs/2026-12-20-top-tracks-and-budgets.rst) | ff91d6f |
| Outline | 2:1 | 371.520 x 185.760 um | [top placement](runs/2026-12-20-top-placement.rst) | 5b7476a |
| Cells (estimates) | 24,000 a partition, 16,000 top | 20,599 a partition, 25,546 top at synthesis | [first synthesis](runs/2026-12-20-first-synthesis.rst) | ca094ea |

Paths through the SRAMs rest on their typical-only timing views, so they are
estimates.

## Status

Done: the specification and review table, the Python reference model, the
Murphi models of the transfer protocol, the RTL of both levels, the
self-checking testbench with mutants and coverage, constraints by mode,
synthesis, floorplan, scan and placement of both levels, the partition's
clock tree, routing, GDS, views and sign-off, the top's clock tree, the
generator of measured partition budgets, flat timing and the clock report
scripts, the scan shift, reset, cell-share and floorplan checks, and
equivalence of the placed partition with its RTL.

Open: routing of the top, whose spine lacks east-west tracks for the bank
data (3,751 nets across 2,134 tracks, review row L-1), and with it the top's
sign-off, flat timing on extracted wires, the top's IR drop and the GDS of the
whole block; adopting the measured partition budgets, which the partition
misses by 24.4 ps on ``rst_n`` to ``me_cmd_ready``; the RTL freeze. The rows of
[signoff/pending](signoff/pending) list the misses that sign-off sees.

## Using it

You need the ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Verilator,
Python 3 with pytest, and the sign-off command `signoff`, which is required:
only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make test` | the test suite that CI runs: model tests, the bench at both levels through sign-off, the partition flow through placement, equivalence, early sign-off checks at both levels and the floorplan check; ends with `N passed, N failed` |
| `make signoff` | both levels to GDS, sign-off of each, and the project's own checks, flat timing and clock report; outside CI, and today it fails at the top's routing |
| `make place-partition`, `make place-top` | synthesis, floorplan, scan and placement of a level under `build/` |
| `make model` | the Murphi protocol models (needs the `rumur` package), outside CI |
| `make checks` | scan shift simulation through every chain, four-state reset check, SLVT and hold-buffer shares |
| `make flat-timing clock-report` | flat timing of both levels and the clock insertion report |
| `make route-partition gds-partition views-partition`, `make cts-top` | the partition's back end and the top's clock tree |
| `make handoff` | the hand-off views of each level in `build/handoff/xfr_partition/` and `build/handoff/tanana_xfr/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode), and `build/handoff/MANIFEST.txt` with their sha256 and the commit. It builds the routed top first where needed, and `make handoff-partition` writes the partition's views alone |
| `tb/run.sh` | every bench run in Verilator; `tb/run.sh --four-state TEST` runs one in the four-state simulator |
| `python3 -m pytest tests` | the reference model's and the floorplan check's tests |

Run records and their table are in [runs/](runs/README.rst).
