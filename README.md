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

![Routed top level](doc/pictures/tanana_xfr_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

**The design is not signed off.** Both levels are routed and have GDS. The
partition passes its whole sign-off run (SIGNOFF PASS). The top's whole run
passes every check but the static IR drop, and flat timing of both levels
passes in both modes. The partition has not been rebuilt to the port budgets
measured on the routed top. Both misses stand in
[signoff/pending](signoff/pending) with their figures.

The RTL is frozen at commit 39af567, its last change. A later RTL change needs
a reason from a report, a review or a failing test.

## Targets

Figures come from the runs named, on the commit given. Slacks are at the slow
corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty. The banks and window macros have typical timing
views only, so paths through them are estimates.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | [partition route](runs/2026-12-20-partition-route.rst) | d391870 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `ir` fails | [top floorplan ends](runs/2026-12-20-top-floorplan-ends.rst), [excerpt](runs/excerpts/tanana_xfr-signoff.txt) | 2dfd11d |
| Core clock, setup at SS (0.63 V, 100 C) | 840 ps, slack >= 0 | partition +35.4 ps (sign-off); top +2.7 ps (sign-off); flat +0.7 ps | [partition route](runs/2026-12-20-partition-route.rst), [top floorplan ends](runs/2026-12-20-top-floorplan-ends.rst) | d391870, 2dfd11d |
| Hold at FF | slack >= 0 | partition +10.4 ps (sign-off); top +9.3 ps (sign-off); flat +9.8 ps | as above | d391870, 2dfd11d |
| Sustained rate | <= 8 cycles a packet | 8.000 | bench `workload` | 333e52b |
| Read latency, 64 bytes, worst alignment | <= 14 cycles | 13 (12 when aligned) | bench `latency` | 333e52b |
| Skew over both levels | <= 100 ps | 78.8 ps at SS, 49.3 ps at FF (flat, extracted) | [top floorplan ends](runs/2026-12-20-top-floorplan-ends.rst) | 2dfd11d |
| Insertion delay | <= 595 ps | 382.6 ps at SS (flat, extracted) | [top floorplan ends](runs/2026-12-20-top-floorplan-ends.rst) | 2dfd11d |
| SLVT share | <= 32% of cells | partition 2.6%, top 8.6%, whole design 4.7% (routed netlists) | `make checks` | 2dfd11d |
| Hold buffers | < 8% partition, < 10% top | partition 2.6%, top 2.2% (routed netlists) | `make checks` | d391870, 2dfd11d |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.42% (sign-off); top VDD 5.5%, VSS 6.8% at the partitions, VSS 4.6% on its own cells (sign-off, fails) | [partition route](runs/2026-12-20-partition-route.rst), [top floorplan ends](runs/2026-12-20-top-floorplan-ends.rst) | d391870, 2dfd11d |
| Partition utilization | 56% at the floorplan | 56.1% | [partition route](runs/2026-12-20-partition-route.rst) | d391870 |
| Channels between partitions | <= 8 um | 7.182 um | [top tracks and budgets](runs/2026-12-20-top-tracks-and-budgets.rst) | ff91d6f |
| Outline | 2:1 | 371.520 x 185.760 um | [top placement](runs/2026-12-20-top-placement.rst) | 5b7476a |
| Cells (estimates) | 24,000 a partition, 16,000 top | 20,599 a partition and 26,362 top at synthesis; 23,457 a partition and 51,377 top routed | [first synthesis](runs/2026-12-20-first-synthesis.rst), `make checks` | ca094ea, 2dfd11d |

## Status

Done: the specification and review tables, the Python reference model, the
Murphi models of the transfer protocol, the RTL of both levels (frozen), the
self-checking testbench with mutants and coverage in CI, constraints by mode,
synthesis, floorplan, scan, placement, clock trees, routing, timing ECO and GDS
of both levels, the partition's views and sign-off, the top's sign-off run,
flat timing and the clock report on extracted wires of both levels, the
measured partition budgets with their generator, the scan shift, reset,
cell-share and floorplan checks, equivalence of the placed partition with its
RTL, and the hand-off views (`make handoff`).

Open: the top's static IR drop (VDD 5.5% and VSS 6.8% against 2.5%, worst
where each partition's current enters the top's grid, and 4.6% on VSS in the
south port-buffer strip); the partition is not rebuilt to the port budgets
measured on the routed top, and its constraints still give the top 20 ps on
the microengine ports. The rows of [signoff/pending](signoff/pending) list
what sign-off misses, with figures. The top's own logic is 51,377 cells
routed, well above the 16,000 estimate, and half of them are buffers.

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
| `make signoff` | both levels to GDS, sign-off of each, and the project's own checks, flat timing and clock report; outside CI |
| `make place-partition`, `make place-top` | synthesis, floorplan, scan and placement of a level under `build/` |
| `make model` | the Murphi protocol models (needs the `rumur` package), outside CI |
| `make checks` | scan shift simulation through every chain, four-state reset check, SLVT and hold-buffer shares |
| `make flat-timing clock-report` | flat timing of both levels and the clock insertion report |
| `make route-partition gds-partition views-partition` | the partition's back end |
| `make cts-top route-top eco-top gds-top picture-routed-top` | the top's clock tree, routing, timing ECO on the extracted wires, GDS and picture |
| `make handoff` | the hand-off views of each level in `build/handoff/xfr_partition/` and `build/handoff/tanana_xfr/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode), and `build/handoff/MANIFEST.txt` with their sha256 and the commit. It builds the routed top first where needed, and `make handoff-partition` writes the partition's views alone |
| `tb/run.sh` | every bench run in Verilator; `tb/run.sh --four-state TEST` runs one in the four-state simulator |
| `python3 -m pytest tests` | the reference model's and the floorplan check's tests |

Run records and their table are in [runs/](runs/README.rst).
