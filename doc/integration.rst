Integration notes
=================

Tanana-XFR is delivered as one hard block, ``tanana_xfr``, which contains its
four partitions. It serves one microengine cluster, so a chip with four
clusters places it four times. This page gives what you must provide to the
block and what you must respect around it. What the ports and registers do is
specified in the *Tanana-XFR interface specification*, and the floorplan and
clocking are explained in the *Tanana-XFR specification*.

Placement and pins
------------------

The block is 371.52 x 185.76 um. Its signals use M1 to M7 and its supply mesh
M8 and M9, which is every metal layer below the pad layer, so you route
nothing over it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Side
     - Layer
   * - ``me0_``, ``me1_``, over partitions 0 and 1
     - north
     - M5
   * - ``me2_``, ``me3_``, over partitions 2 and 3
     - south
     - M5
   * - ``clk``, ``rst_n``, ``ingress_``, ``egress_``
     - west
     - M4 and M6
   * - ``hclk``, ``hresetn``, ``ahb_``
     - east
     - M4 and M6
   * - ``scan_``
     - west and east, see Scan
     - M4 and M6

Every signal pin is one minimum-width shape at the die edge, 24 x 84 nm on M4
and M5 and 32 x 69 nm on M6. The layout reaches beyond the outline at the
north and south edges. The M9 supply straps run 9 nm past both edges, because
their ends are left untrimmed, and the VSS rails along those edges, with their
via stacks up to M5, run up to 23 nm past them. The LEF shows the straps in
its supply pins and covers the rest with obstructions 23 nm beyond those
edges, so keep the shapes of a neighbouring block at the rules' spacing from
them.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, with pins on its
M9 straps only. The straps are 2 um wide, and a VDD and a VSS strap stand
3 um apart.

The grid is designed for the 52 bumps below, 26 on each rail, and your bump
array must put a bump of the stated rail at each point. Each bump is a square
16 um pad, centred on its point and aligned to the block's axes, and bumps of
one rail stand at least 50 um apart. The drop was analysed with each bump's
current entering the block at the feed points that
``signoff/tanana_xfr.bumps.toml`` lists for it, every 2 um along each M9
strap of its rail under the pad, and your pad must cover all of them.
Coordinates are in um from the block's lower left corner with the block placed
R0. The plan is not symmetric in the rails, so place the block R0 or MY only,
and give it a bump map of its own in MY. Mirrored about the x axis, every bump
would land on the other rail. The outer pads reach the block's north and south
edges, so keep another instance's bumps at least 9 um beyond those edges.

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
and 4 the other bumps sit 8 um from the die edge, over the port-buffer strip.

With the activity of the testbench's workload run, sign-off gives the block
238.3 mW at the typical corner, 41.7 mW of it in each partition. That is about
340 mA on each rail at 0.7 V, or 13.1 mA a bump on average. The block's own
static drop is planned within 3% of the supply on each rail, 2.5% at the top
level and 0.5% in a partition, measured from these bumps. Sign-off reads
1.72% on VDD and 1.52% on VSS at the top level, both at partition 3's pin
centre, and 0.42% in the partition.

A cell sees VDD minus VSS, so the drops of both rails add, and the top
level's drop adds to the partition's. Timing is signed off at the slow
corner's 0.63 V, so your grid, package and regulator must hold VDD minus VSS
at the block's bumps at 0.672 V or more: 0.63 V plus 3% of 0.7 V for each
rail. The block's own drop check (``make ir-spread``) adds both rails' drops
at each point, with each partition's own worst drop on each rail from its
sign-off.

.. list-table:: Worst sum of both rails' drops at one point, at the workload
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Model
     - Where
     - Top VDD + VSS
     - Partition VDD + VSS
     - Sum, and what cells see
   * - Current of each partition at its pin centre, as sign-off takes it
     - partition 3, middle of its south pin row
     - 1.83% + 1.95%
     - 0.42% + 0.42%
     - 4.62% (32.3 mV), 0.640 V
   * - Current spread over each partition's supply pins
     - partition 3, east end
     - 0.38% + 0.79%
     - 0.42% + 0.42%
     - 2.01%, 0.658 V
   * - Partition 3 at its full rate, current at its pin centre
     - partition 3, middle of its south pin row
     - 2.51% + 2.67%
     - 0.58% + 0.57%
     - 6.33% (44.3 mV), 0.628 V
   * - Partition 3 at its full rate, current spread
     - partition 3, east half
     - 0.69% + 0.93%
     - 0.58% + 0.57%
     - 2.76%, 0.653 V

The sum is within its 6% at the workload's activity, one header every 32
cycles a partition. With one south partition at its full rate of one header
every 16 cycles, the point model reads 6.33%, and cells there would see
0.628 V, 2 mV below the slow corner. The spread model, which places each
partition's current where its cells draw it, reads 2.76% for the same case.
Both are estimates, because the banks' and window macros' power is stated,
and the full-rate partition's own drop is scaled from its sign-off with its
power. The figures come from ``make ir-spread`` on the release 1.2 layouts,
with the top's and the partition's sign-off reports of the same layouts.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Port
     - What you supply
   * - ``clk``
     - 1.19 GHz (840 ps) in ``func``, 100 MHz in ``shift``
   * - ``hclk``
     - 600 MHz (1,666.7 ps), asynchronous to ``clk``, 100 MHz in ``shift``

Each clock has its own tree inside the block. ``hclk`` feeds only the
register block at the east end. The table gives the arrival at the block's
registers after a sharp edge at the port, with the 5% derates on. The earliest
and latest are the Liberty views' minimum and maximum clock tree paths, and
the mean is the one that the hand-off SDC names.

.. list-table:: Clock arrival at the registers, from the port (ps)
   :header-rows: 1

   * - Clock and corner
     - Earliest
     - Mean
     - Latest
   * - ``clk`` at SS
     - 333.5
     - 364.1
     - 399.3
   * - ``clk`` at FF
     - 213.1
     - 236.2
     - 267.0
   * - ``hclk`` at SS
     - 134.8
     - 141.8
     - 148.2
   * - ``hclk`` at FF
     - 88.5
     - 93.7
     - 97.8

The flat clock report of the release 1.2 layouts, with a ``BUFx4_ASAP7_75t_R``
driving the port, reads the latest ``clk`` arrival at 398.8 ps and a spread of
53.9 ps at SS (265.9 ps and 48.2 ps at FF).

The port budgets count from the mean arrival, because the microengines and
the network interface are clocked from the same cluster tree. Your tree must
therefore deliver ``clk`` to the block's port earlier than to the registers at
the other end of its port paths, by the mean in the table at each corner, and
``hclk`` earlier than to your AHB-Lite master by its own mean. The budgets
already take 25 ps of setup and 8 ps of hold uncertainty off the cycle. Your
skew between the block's mean arrival and those registers, with jitter, must
stay within those figures. A transition at the port adds about 1 ps of
arrival for every 4 ps at SS, and the Liberty views give the figures for
transitions up to 320 ps.

Port budgets
------------

A budget is the part of the cycle that the logic outside the block may use,
counted from the mean clock arrival at the block's registers.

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
after their address, within the same 336 ps budget. The block was signed off
with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. Its
hand-off SDC keeps the loads and leaves the drivers to you.

The table below gives the least slack of each port group against these
budgets, as your timing reads the hand-off views: the level's Liberty at SS
for setup and at FF for hold, with the hand-off SDC of ``func`` for that
corner, a sharp clock edge, a sharp edge at each input and 10 fF on each
output. The figures come from the view check of ``make handoff`` on the
release layouts (``build/check_views/tanana_xfr/``).

.. list-table:: Least slack against the budgets in the views (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
   * - ``me<p>_`` inputs
     - 17.1 (``me1_signal_clear_mask[1]``)
     - 18.6 (``me0_signal_clear_mask[12]``)
   * - ``ingress_``, ``egress_`` inputs
     - 31.2 (``egress_request_valid``)
     - 16.4 (``ingress_data[71]``)
   * - ``ahb_`` inputs
     - 132.9 (``ahb_hwdata[21]``)
     - 51.1 (``ahb_hwdata[2]``)
   * - ``me<p>_`` registered outputs
     - 115.7 (``me2_access_ready``)
     - 75.7 (``me3_read_data_valid``)
   * - ``me<p>_operand_*_data``
     - 80.2 (``me0_operand_b_data[5]``)
     - 109.8 (``me3_operand_a_data[22]``)
   * - ``ingress_``, ``egress_`` outputs
     - 58.0 (``egress_valid``)
     - 63.3 (``ingress_ready``)
   * - ``ahb_`` outputs
     - 209.9 (``ahb_hrdata[20]``)
     - 104.0 (``ahb_hresp``)
   * - ``scan_in``, in ``func``
     - 70.6 (``scan_in[17]``)
     - 15.6 (``scan_in[4]``)

Every port has positive slack on the views. They are written by the layout
tool from its own extraction, and sign-off extracts afresh, so a port may
read a little more or less slack on the views than in sign-off. The view
check compares each port: at SS three inputs read up to 15.7 ps more hold
slack than sign-off (``ahb_hwdata[31]``: 184.6 ps against 168.9 ps), over the
15 ps that the check allows, and at FF, where hold binds, at most 11.9 ps
more. On ``me1_signal_clear_mask[1]``, the input with the least setup slack,
the views read 17.1 ps and sign-off +23.7 ps at SS.

One Liberty view a corner serves both modes. It was written with
``scan_en`` free, so ``scan_in``, ``scan_out`` and ``scan_en`` have their arcs
and every other arc is that of ``func``. The views' setup, hold and recovery
checks hold the block's 5% derates. Their delay arcs (clock to output, reset
to output and the clock tree paths) hold none, so derate the block as you
derate your own cells, as the hand-off SDC's ``set_timing_derate`` lines do.
``ahb_htrans[0]`` has no arc because the block does not read it. ``rst_n``
and ``hresetn`` have recovery arcs, those of their synchronizers, and no
removal arc, since a release that comes too close to an edge is taken one
edge later by the synchronizer. The views carry the reset-to-output arcs
that the next section gives.

Resets
------

Each reset is active low, and you may assert and release it at any time. The
block synchronizes it in its own domain, with asynchronous assertion and
synchronous release. Its functional flops take the reset synchronously, so
the clock of the domain must run while the reset is low. Hold ``rst_n`` low
for at least three rising ``clk`` edges, and ``hresetn`` for at least three
rising ``hclk`` edges. A reset of one domain alone leaves the other running.
The edge counts of each case are in the interface specification, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - While ``rst_n`` is low
     - While ``hresetn`` is low
   * - ``me<p>_cmd_ready``, ``me<p>_access_ready``, ``ingress_ready``,
       ``egress_request_ready``, ``ingress_written``, ``egress_valid``
     - 0 without waiting for an edge, within 640.4 ps of the fall at SS and
       362.4 ps at FF
     - unaffected
   * - every other core valid output and ``me<p>_wake``
     - 0 within the first rising ``clk`` edges of the reset
     - unaffected
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - running. Core accesses end in ERROR, and ``STATUS.core_reset`` reads 1.
     - 1 and 0 without waiting for an edge, within 452.7 ps of the fall at SS
       and 232.3 ps at FF
   * - Inputs of the domain
     - ignored
     - ignored, and your masters must drive ``ahb_htrans`` IDLE

The outputs that a reset forces without an edge get their value through the
asynchronous clear of the reset's synchronizer. The top's views carry these
paths as clear arcs from ``rst_n`` and ``hresetn`` (a preset arc to
``ahb_hreadyout``), and your timing reads them only where preset and clear
arcs are enabled. The times above are the views' latest, with a sharp fall
at the port, 10 fF on the output and the 5% derate, as the view check of
``make handoff`` lists them for each output, on the release 1.2 layouts. The
slowest is ``me2_access_ready``. On the release 1.0 layout the same paths
timed on the routed netlist, without a driver on the port, read within 1 ps
of the views. That comparison was not repeated on later layouts. In the partition's own views the
reset input reaches its ready outputs through gates only, so those arcs are
combinational.

Reset the microengines and the network interface with ``rst_n``. A core reset
drops every transfer in flight without a completion. Only the bytes that
those transfers were writing are unspecified afterwards. The ready outputs rise a few ``clk``
edges after ``rst_n`` rises, and every port works normally from then on.

The AHB-Lite port follows the reset rules of the AHB-Lite protocol. It samples
an address phase from the first rising ``hclk`` edge after ``hresetn`` rises,
while its registers leave reset a few edges later. A transfer that your
master starts in those first cycles is therefore held with ``ahb_hreadyout``
low, for at most three wait states, and then served. While the core is in
reset, an access that needs the core ends in ERROR and sets
``ERROR.core_reset_error``. Poll ``STATUS.core_reset`` before you use the
buffer or the counters after a core reset.

Microengine and network interface
---------------------------------

The microengine must hold a window read, window write, wait-mask write or
clear until a cycle in which ``me<p>_access_ready`` is high. That signal is
low while the core is in reset and for one cycle after each access that the
block has to hold for a row conflict. Commands use their own
``me<p>_cmd_ready``.

The network interface must announce a packet to the microengines only after
the ``ingress_written`` pulse of the packet's last beat. An accepted beat can
still wait for a bank, and a thread told of the packet earlier could read the
old beat. ``ingress_written`` pulses once for each accepted beat, in
acceptance order.

AHB-Lite registers
------------------

The slave serves 32-bit accesses at word-aligned offsets of ``ahb_haddr``
(12 bits). Any other size or offset, an offset outside the map and a write to
a read-only register end with the two-cycle ERROR response. The fields are in
the interface specification, section AHB-Lite registers.

.. list-table::
   :header-rows: 1
   :widths: 14 28 12 16 30

   * - Offset
     - Register
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5846_5201
     - constant
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x1
     - counter enable and clear
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0
     - core reset flag, handshake busy
   * - 0x0C
     - ``ERROR``
     - RW1C
     - 0x0
     - core reset error, decode error
   * - 0x10
     - ``BUFFER_ADDRESS``
     - RW
     - 0x0
     - beat address for indirect access
   * - 0x14
     - ``BUFFER_COMMAND``
     - WO
     - none
     - 1 reads the beat, 2 writes it
   * - 0x20
     - ``INGRESS_BEATS``
     - RO
     - 0x0
     - ingress handshakes
   * - 0x24
     - ``EGRESS_BEATS``
     - RO
     - 0x0
     - egress handshakes
   * - 0x28
     - ``READ_TRANSFERS``
     - RO
     - 0x0
     - read completions
   * - 0x2C
     - ``WRITE_TRANSFERS``
     - RO
     - 0x0
     - write completions
   * - 0x30 to 0x3C
     - ``BUFFER_DATA0`` to ``BUFFER_DATA3``
     - RW
     - 0x0
     - beat data, bits 31:0 first

Scan
----

There is no test-mode pin. ``scan_en`` selects the scan path of every flop
and holds every clock gate open through its test-enable pin, so tie it to 0
in functional use. Shift with both clocks at 10 ns (100 MHz) and ``scan_en``
at 1, and hold ``rst_n`` and ``hresetn`` high, since the reset synchronizers
are on no chain. No chain crosses a clock domain or a level.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 14 24

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
     - Clock
     - Flops
     - Sides, in and out
   * - 0 to 6
     - the top's
     - ``clk``
     - 1,135 each
     - west, east
   * - 7
     - the top's
     - ``clk``
     - 1,129
     - west, east
   * - 8
     - the top's
     - ``hclk``
     - 343
     - east, east
   * - 9 + 8p + c, for even c
     - chain c of partition p
     - ``clk``
     - 627
     - west for p = 0 and 2, east for 1 and 3
   * - 9 + 8p + c, for odd c
     - chain c of partition p
     - ``clk``
     - 626
     - as above

That makes 41 chains and 29,465 flops, 5,012 in each partition, counted from
the routed netlists. ``scan_en`` enters on the west edge. The order inside a
chain follows placement in the partitions and the clock tree's leaf nets at
the top, and is read from the routed netlist. The kit's scan
flop has only an inverting output, so the data invert at every flop. A chain
of 627, 1,135, 1,129 or 343 flops returns your pattern inverted at
``scan_out``, and a chain of 626 flops returns it as shifted in.

The views give ``scan_en`` setup and hold arcs against both clocks. Each mode
of the hand-off SDC holds ``scan_en`` constant, so to time its change between
shift and capture, leave it free in a timing session of your own. With sharp
edges at the ports, the arcs ask it to settle 764.0 ps before a rising ``clk``
edge and to hold 220.1 ps after it at SS, and 400.2 ps and 169.8 ps at FF.
Against ``hclk`` it must settle 648.7 ps before a rising edge at SS and
347.1 ps at FF, with no hold time. ``scan_en`` reaches its loads through a
buffer tree of its own, built for slew and load. Your clock uncertainty comes on top.
Capture at speed is timed by ``func``.

Estimates
---------

The eight bank macros (``fakeram_256x128``) and the sixteen window macros
(``fakeregfile_128x64``) have a typical timing view only. Both levels time
them as the kit's cells move from TT: at SS with a late derate of 1.481 (the
1.41 of ``BUFx4_ASAP7_75t_R`` with the cells' 5%), at FF with an early derate
of 0.717 (0.755 with the 5%), and at TT and on the other side of each corner
with 1.10 and 0.90. The paths that touch them are still estimates. None of
the port figures above passes through a macro. The macros' power is stated,
3 mW for each window macro and 6 mW for each bank, 96 mW in all, not
characterized, so the power and drop figures are estimates.

On the release 1.2 layouts, setup closes with the banks' late derate up to
1.621 at SS and the window macros' up to 2.261, and hold closes with early
derates down to 0.007 for the banks and 0.117 for the window macros at FF
(``make macro-derate``). At the falling edge's ratio of 1.52 the bank read
still passes with +23.6 ps. The read from bank 0 into the egress's output
slot 0 will be the first path to fail. When slow and fast views of the banks
are available, time the block with them before you accept it.

Hand-off views
--------------

Run ``make handoff`` after ``make signoff`` in the same checkout, so that the
views come from the signed-off layouts. It rebuilds only what is out of date
and writes one folder a level into ``build/handoff/``. None of the views is
committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - merged layout of the top with its four partitions, and the partition's
       own
   * - LEF
     - abstract of each level, the top's with its supply pins on the M9
       straps only and obstructions over the whole die
   * - Liberty
     - timing model of each level for both modes, one file for each corner
       (SS at 0.63 V and 100 C, TT, FF), each written in a session of its own
       without a driving cell on the ports, with ``scan_en`` free. The top's
       has clear and preset arcs from its resets. Each gives its outline's
       area.
   * - Netlist
     - Verilog of the top, which instantiates ``xfr_partition`` four times,
       and of the partition, with the scan chains stitched
   * - SPEF
     - parasitics of each level from the kit's one RC set. For flat timing,
       read the partition's under each of its four instances.
   * - SDC
     - constraints of each level for ``func`` and ``shift``, with the clocks,
       the port delays from the mean clock arrival, which the file's header
       names, and every timing exception with its reason. The partition's
       keeps, at each input, the top's cell that its budget ends at. These
       name a register inside the block as each delay's reference pin, so
       they serve the netlist. For the LEF and Liberty, each mode has one
       file for SS and one for FF (``tanana_xfr_func_SS.sdc`` and so on),
       whose port delays count from the clock edge at the block's clock port,
       moved by that register's arrival at the corner.

``build/handoff/MANIFEST.txt`` gives the commit of the checkout, every
tracked file that differs from it and every untracked file, and then the
sha256 of each view.

Before the manifest is written, the views of each level are read back as
your timing would read them: one instance of the level in a wrapper whose
ports carry the level's port names, with the kit's technology LEF, the
level's LEF, its Liberty at SS or at FF and its SDC of one mode for that
corner. ``build/check_views/<level>/<mode>_<corner>.txt`` lists the timing
arcs of each port (setup, hold, recovery, removal, clock to output, reset to
output, combinational, and the clock tree path at a clock port) with its
slacks in that mode, and the time of each reset-to-output arc. The slacks
leave the preset and clear arcs out, as a timing session does by default.
The check fails on a port without an arc, on an unconstrained
endpoint and on a constraint that fails or matches nothing. The inputs that
a level does not read, ``push_tag`` of the partition and ``ahb_htrans[0]`` of
the top, are reported as allowed, each with its reason.

Sign-off state
--------------

The sign-off state of the release, with the figures measured on it, is in
the README.
