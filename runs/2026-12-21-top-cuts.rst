Spine pins toward the hub
=========================

Global routing of the top ended between 0 and 547 tracks short at the west
group's inner bank on placements that differed only in detail, and the route
stage went on to detailed routing below 500 tracks. These runs count the nets
through that cut by bus, move the buses that need not cross it, and make the
stage stop on any overflow. The RTL and the grid are unchanged. You can repeat
the last run with ``make eco-top`` at commit f0dee2d.

Cause
-----

The route stage now writes ``reports/cut_nets.txt``, which names each net
through a cut by the register, macro pin or port that drives it, traced back
through repair buffers. On the layout of commit 2dfd11d the cut through the
west inner bank carried 1,438 nets and the cut through the east inner bank
1,359.

.. list-table:: Nets through the inner-bank cuts, west / east
   :header-rows: 1

   * - Bus
     - Commit 2dfd11d
     - Commit f0dee2d
   * - Bank write data, address and control from the arbiters
     - 420 / 415
     - 419 / 420
   * - Bank read data
     - 385 / 402
     - 383 / 384
   * - Partition spine buses (push of partitions 0 and 2; pull, command and
       completion of partitions 1 and 3)
     - 297 / 348
     - 0 / 2
   * - Ingress, egress and AHB-Lite ports and their registers
     - 300 / 91
     - 292 / 79
   * - Scan, resets and nets driven by repair logic
     - 36 / 103
     - 59 / 124
   * - All
     - 1,438 / 1,359
     - 1,153 / 1,009

The bank buses and the edge ports must cross, since the banks stand at the
ends of the spine and the ports on its edges. The push buses of partitions 0
and 2 and the pull buses of partitions 1 and 3 need not: they crossed only
because the partition put its push pins on the west part of its spine edge
and its pull pins on the east part, and every partition stood unmirrored in
x, so the push bus of a west partition and the pull and command buses of an
east partition lay over a bank group.

Fix
---

The partition's push, command and pull pins now lie between 56% and 98% of
its spine edge, and partitions 1 and 3 are mirrored about the y axis (MY and
R180), so the spine pins of all four face the hub. Every push station now
sits in its band with its multiplexer in the hub. The route stage stops
unless global routing ends with no overflow.

.. list-table:: Top, global route to timing ECO
   :header-rows: 1

   * - Figure
     - Commit 2dfd11d
     - Commit f0dee2d
   * - Global route overflow
     - 0 (0 to 547 on near placements)
     - 0
   * - SS setup after the ECO
     - -2.2 ps
     - +3.4 ps
   * - FF hold after the ECO
     - +9.8 ps
     - +9.5 ps
   * - Clock spread at SS / FF
     - 78.8 / 49.3 ps
     - 65.6 / 50.4 ps
   * - Banks lead the top's flops at SS
     - 20.5 to 58.1 ps
     - 32.0 to 38.8 ps
   * - Hold buffers
     - 2.2%
     - 3.2%
   * - Routing violations
     - 0
     - 0

The partition with the moved pins routed with +33.7 ps of setup at SS and
+8.8 ps of hold at FF in its own flow, against +25.0 ps and +10.8 ps before.
The ECO's figures are the flow's estimates on the extracted wires. Sign-off,
flat timing and the IR drop of this layout were not run, because the grid,
the partition's port budgets and the register block change before sign-off.
