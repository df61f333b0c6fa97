Integration notes
=================

Tanana-XFR is delivered as one hard block, ``tanana_xfr``, which contains its
four partitions. It serves one microengine cluster, so a chip with four
clusters places it four times. This page tells you what to supply to the
block and what you receive with it. The port and register rules are in the
interface specification (doc/interface.rst).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Port
     - Side
     - What you supply
   * - ``clk``
     - west
     - 1.19 GHz (840 ps) in ``func`` and 100 MHz in ``shift``, with 25 ps of
       setup and 8 ps of hold uncertainty
   * - ``hclk``
     - east
     - 600 MHz, asynchronous to ``clk``, and 100 MHz in ``shift``
   * - ``rst_n``
     - west
     - active low, asserted and released at any time, low for at least two
       ``clk`` cycles
   * - ``hresetn``
     - east
     - active low, asserted and released at any time, low for at least two
       ``hclk`` cycles, with every AHB-Lite master driving IDLE while it is
       low

The block synchronizes each reset itself. The clock tree from ``clk`` to the
block's registers is planned at 500 ps, and the measured figure comes with the
Liberty view. Balance your cluster tree so that the microengines and the
network interface see the clock at the block's mean arrival, because the port
budgets count from it. The same holds for ``hclk``, whose small tree feeds
only the register block at the east end, and your AHB-Lite master.

Reset the microengines and the network interface together with ``rst_n``. A
core reset drops every transfer in flight without a completion and leaves the
header buffer and the windows unspecified. The block drives ``ahb_hreadyout``
high while ``hresetn`` is low, as AHB-Lite slaves do, and registers an address
phase from the first ``hclk`` edge after the rise. Its registers leave reset
at the fourth edge, so a transfer that your master starts in the first cycles
after the reset is held with up to three wait states and then served.

Port budgets
------------

Each budget is the part of the 840 ps (or 1,667 ps) cycle that the logic
outside the block may use, counted from the mean clock arrival at the
block's registers, not from the clock pin. The block assumes a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input max, min
     - Output max, min
   * - ``me0_`` to ``me3_``
     - ``clk``
     - 336 ps, 0 ps
     - 336 ps, 0 ps
   * - ``ingress_``, ``egress_``
     - ``clk``
     - 420 ps, 0 ps
     - 420 ps, 0 ps
   * - ``ahb_``
     - ``hclk``
     - 833 ps, 0 ps
     - 833 ps, 0 ps
   * - every port in ``shift``
     - both
     - 4.0 ns, 0 ns
     - 4.0 ns, 0 ns

The operand data outputs (``me<p>_operand_a_data`` and ``_b_data``) come
from the block's read multiplexer without an output register, in the cycle
after their address, within the same 336 ps budget.

Microengine and network interface
---------------------------------

The microengine must hold a window read, window write, wait-mask write or
clear until a cycle in which ``me<p>_access_ready`` is high. That signal is
low while the block's core logic is in reset and for one cycle after each
access that the block has to hold for a row conflict. Commands use their own
``me<p>_cmd_ready``.

The network interface must announce a packet to the microengines only after
the ``ingress_written`` pulse of the packet's last beat. An accepted beat can
still wait for a bank, and a thread told of the packet earlier could read the
old beat. ``ingress_written`` pulses once for each accepted beat, in
acceptance order.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 0 to 7
     - the top's chains on ``clk``
   * - 8
     - the top's chain on ``hclk``
   * - 9 + 8p to 16 + 8p
     - chains 0 to 7 of partition p

In ``shift`` mode you hold ``scan_en`` at 1 and run both clocks at 10 ns.
``scan_en`` also holds every clock gate open. Hold ``rst_n`` and ``hresetn``
high while you shift. No chain crosses a clock domain or a level, and the
reset synchronizers are not in any chain. Each partition chain is about 500
flops long. The order inside a chain follows placement and is read from the
final netlist. The kit's scan flop has only an inverting output, so the data
invert at every flop of a chain, and your patterns must allow for that.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with pins on its M9
straps. The block's signals use M1 to M7 and its mesh M8 and M9, which is every
metal layer below the pad layer, so you route nothing over it.

The grid is designed for the 52 bumps below, 26 on each rail, and your bump
array must put a bump of the stated rail at each point. Each bump is a square
16 um pad, centred on its point and aligned to the block's axes, and bumps of
one rail stand at least 50 um apart. The drop was analysed with each bump's
current entering the block at the feed points that
``signoff/tanana_xfr.bumps.toml`` lists for it, every 2 um along each M9
strap of its rail under the pad. Your pad must cover all of them. The M9
straps are 2 um wide, and a VDD and a VSS strap stand 3 um apart, so a pad
covers two or three straps of its rail. Coordinates are in um from the
block's lower left corner with the block placed R0. The plan is not
symmetric in the rails, so place the block R0 or MY only, and give it a bump
map of its own in MY: mirrored about the x axis, every bump would land on the
other rail. The outer pads reach the block's north and south edges, so keep
another instance's bumps at least 9 um beyond those edges.

.. list-table:: Bump plan
   :header-rows: 1
   :widths: 16 28 28 28

   * - Row
     - y of the two bumps beside each partition centre
     - y of the other bumps
     - Rail at x = 28.517, 53.517, 78.517, 103.517, 128.517, 153.517, 185.760,
       217.787, 242.787, 267.787, 292.787, 317.787, 342.787
   * - 1 (south)
     - 22.950
     - 8.000
     - VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD
   * - 2
     - 69.570
     - 69.570
     - VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS
   * - 3
     - 116.190
     - 116.190
     - VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD
   * - 4 (north)
     - 162.810
     - 177.760
     - VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS VDD VSS

The two bumps beside each partition centre are those at x = 78.517 and
103.517 (west partitions) and 267.787 and 292.787 (east partitions). In rows 1
and 4 the other bumps sit 8 um from the die edge, where their pads cover the
port-buffer strip. The file ``signoff/tanana_xfr.bumps.toml`` lists the same
plan as the feed points of the drop analysis.

The block draws 258.5 mW at the typical corner with the workload's activity,
about 369 mA on each rail at 0.7 V, or 14.2 mA a bump on average. Static IR
drop inside the block is planned within 3% of the supply, 2.5% at the top
level and 0.5% in a partition, measured from those bumps. Timing is signed
off at the slow corner's 0.63 V, 10% below the nominal 0.7 V, so your grid,
package and regulator must hold every bump at 0.651 V or more, which leaves
them 7% of the supply once the block's own 3% is taken. The memories are taken at 3 mW for each of the
16 window macros and 6 mW for each of the 8 bank macros, 96 mW in all
(estimates). With the logic's activity from the testbench's workload run,
sign-off gives 258.5 mW for the whole block, each partition 41.6 mW of it, and a
top-level drop of 1.7% on VDD and 1.5% on VSS.

Hand-off views
--------------

``make handoff`` builds these views from a clean checkout into
``build/handoff/``, one folder a level, with a manifest of their sha256 and the
commit. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - merged layout of the top with its four partitions
   * - LEF
     - abstract of ``tanana_xfr``, 371.52 x 185.76 um, with its pins,
       obstructions over the whole die and supply pins on the M9 straps only
   * - Liberty
     - timing model of ``tanana_xfr`` for ``func``, one file for each corner
       (SS at 0.63 V and 100 C, TT, FF), each written in a session of its own
       without a driving cell on the ports
   * - Netlist
     - Verilog of the top and of the partition, with the scan chains
       stitched
   * - SPEF
     - parasitics of each level from the kit's one RC set, the partition's
       read under each instance for flat timing
   * - SDC
     - constraints for ``func`` and ``shift``, with the clocks, the port
       budgets above and every timing exception with its reason

What is not yet signed off
--------------------------

The block is not yet signed off. Both levels are routed, and the figures
measured on them are in the README and the run records. Figures that rest on
the memories' typical-only models are estimates. The port budgets in the
section above are the specification's. What is open is listed in
signoff/pending.
