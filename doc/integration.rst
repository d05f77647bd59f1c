Alkaid-ROB integration
======================

Alkaid-ROB is placed in the chip as a hard macro, four instances, one for each 400 Gb/s egress pipe. Each
instance is the flat routed block, with 22 SRAM macros and 83,871 placed cells in a die of 214.92 x 162.27 um.
The sixteen ingress ports enter on the west and south edges from the core fabric, the chain descriptors
leave on the east edge to the traffic manager, and the register port, clocks, resets and scan ports stand
on the north edge. Inside the block signals route on M1 to M7, and M8 and M9 carry its power grid.

Every coordinate is in um from the lower-left corner of the die, with the block in R0. The figures come
from runs/signoff-01 (commit 142266f), and each table names where it was read. They will be refreshed from
the final sign-off run. Some figures were read off the routed layout of runs/signoff-01 with the timer and
the committed constraints, outside the make targets, and the text says so where it uses them.

Outline
-------

.. list-table:: Outline (runs/signoff-01)
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 214.92 x 162.27 um (34,875 um²)
   * - core
     - x 2.16 to 212.76, y 2.16 to 160.11 (210.6 x 157.95 um)
   * - signal pins
     - 1,606, each 0.024 um wide and 0.084 um deep from the die edge
   * - supply pins
     - ``VDD`` and ``VSS``, M9 straps over the core
   * - layers taken
     - M1 to M7 for signals and the grid, M8 and M9 for the grid
   * - orientation
     - R0 in every table. In MY the west and east pins trade edges and every x becomes 214.92 - x.

Every edge carries pins, so you must leave routing room on all four sides of each instance.

Pins
----

Pins on the west and east edges are on M4, and pins on the south and north edges on M5, except the two
clock pins, which are on M7. Pins stand on the track grid (0.048 um on M4 and M5), so the step between
neighbours takes one of two values.

.. list-table:: Pins by edge (6_final.def of runs/signoff-01)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span
     - Step
   * - west
     - M4
     - ``in0`` to ``in7``
     - 592
     - y 2.316 to 159.996
     - 0.240 or 0.288 um
   * - south
     - M5
     - ``in8`` to ``in15``
     - 592
     - x 2.268 to 142.428
     - 0.240 um, and 0.192 um at 35 of the 591 steps
   * - east
     - M4
     - ``out_valid``, ``out_desc``, ``out_ready``
     - 322
     - y 6.108 to 59.916
     - 0.144 or 0.192 um
   * - north
     - M5, and M7 for ``core_clk`` and ``reg_clk``
     - register port, clocks, resets, scan
     - 100
     - x 8.316 to 107.484
     - 0.576 or 0.624 um on the register port, 1.152 or 1.200 um on the scan ports

Ingress ports
~~~~~~~~~~~~~

Each ingress port is one run of 74 pins: ``in<N>_valid``, then ``in<N>_desc[0]`` to ``in<N>_desc[71]``, then
``in<N>_ready``. On the west edge a run rises from south to north and port 0 is at the north end. On the south
edge a run goes from west to east and port 8 is at the west end, so ports 7 and 8 meet at the south-west
corner.

.. list-table:: Ingress port runs (6_final.def of runs/signoff-01)
   :header-rows: 1

   * - Port
     - Edge
     - ``in<N>_valid`` at
     - ``in<N>_ready`` at
   * - ``in0``
     - west
     - y 140.508
     - y 159.996
   * - ``in1``
     - west
     - y 120.780
     - y 140.220
   * - ``in2``
     - west
     - y 101.004
     - y 120.492
   * - ``in3``
     - west
     - y 81.276
     - y 100.764
   * - ``in4``
     - west
     - y 61.548
     - y 80.988
   * - ``in5``
     - west
     - y 41.772
     - y 61.260
   * - ``in6``
     - west
     - y 22.044
     - y 41.532
   * - ``in7``
     - west
     - y 2.316
     - y 21.756
   * - ``in8``
     - south
     - x 2.268
     - x 19.596
   * - ``in9``
     - south
     - x 19.836
     - x 37.164
   * - ``in10``
     - south
     - x 37.356
     - x 54.684
   * - ``in11``
     - south
     - x 54.924
     - x 72.252
   * - ``in12``
     - south
     - x 72.492
     - x 89.772
   * - ``in13``
     - south
     - x 90.012
     - x 107.340
   * - ``in14``
     - south
     - x 107.580
     - x 124.908
   * - ``in15``
     - south
     - x 125.148
     - x 142.428

Output and north-edge ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output port is one run on the east edge, rising from ``out_valid`` at y 6.108 through ``out_desc[0]``
(y 6.252) to ``out_desc[319]`` (y 59.772) and ``out_ready`` at y 59.916. It stands below the slot SRAMs, so
the traffic manager meets the block on the southern 60 um of the east edge.

.. list-table:: North edge, west to east (6_final.def of runs/signoff-01)
   :header-rows: 1

   * - Pins
     - Layer
     - x
   * - ``csr_req``
     - M5
     - 8.316
   * - ``csr_write``
     - M5
     - 8.892
   * - ``csr_addr[0]`` to ``csr_addr[11]``
     - M5
     - 9.468 to 15.996
   * - ``csr_wdata[0]`` to ``csr_wdata[31]``
     - M5
     - 16.572 to 34.956
   * - ``csr_ack``
     - M5
     - 35.580
   * - ``csr_rdata[0]`` to ``csr_rdata[31]``
     - M5
     - 36.156 to 54.540
   * - ``reg_clk``
     - M7
     - 55.116 (runs/signoff-01)
   * - ``reg_rst_n``
     - M5
     - 55.692
   * - ``scan_en``
     - M5
     - 60.588
   * - ``scan_in[k]`` and ``scan_out[k]``, k = 0 to 7, in pairs
     - M5
     - ``scan_in[k]`` at 61.788 + 2.352 k, ``scan_out[k]`` 1.152 east of it, to 79.404
   * - ``core_rst_n``
     - M5
     - 103.452
   * - ``core_clk``
     - M7
     - 107.484 (runs/signoff-01)

In runs/signoff-01 both clock pins stood on M5 at the x given. The final run places them on M7 tracks off the
reserved ones, and its LEF gives their exact positions.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Sinks (runs/signoff-01)
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - 100 MHz, in step with ``reg_clk``
     - 15,752 flip-flops, 22 SRAM clock pins, clock gates and the scan lockup latch
   * - ``reg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``core_clk``
     - 100 MHz, in step with ``core_clk``
     - 84 flip-flops

The block was closed with 40 ps of setup uncertainty on ``core_clk``, 150 ps on ``reg_clk`` and 8 ps of hold
uncertainty on both, inside its own share of every path. The table gives the insertion delay from the clock
pin to every flip-flop and SRAM clock pin, with the on-chip variation derates off. The SS figures on the
flow's extraction are those of ``scripts/clock_report.tcl`` in runs/signoff-01, against the specification's
limits of 350 ps and 80 ps. The other rows were read off the same routed layout with the timer, the
functional constraints and each corner's Liberty files, on the flow's extraction and on sign-off's own.

.. list-table:: Insertion delay and skew (routed layout of runs/signoff-01)
   :header-rows: 1

   * - Clock
     - Corner
     - Parasitics
     - Earliest
     - Latest
     - Skew
   * - ``core_clk``
     - SS
     - flow
     - 243.5 ps
     - 268.4 ps
     - 24.8 ps
   * - ``core_clk``
     - SS
     - sign-off
     - 249.7 ps
     - 275.9 ps
     - 26.1 ps
   * - ``core_clk``
     - FF
     - flow
     - 148.8 ps
     - 170.8 ps
     - 22.0 ps
   * - ``core_clk``
     - FF
     - sign-off
     - 153.4 ps
     - 177.6 ps
     - 24.2 ps
   * - ``reg_clk``
     - SS
     - sign-off
     - 70.8 ps
     - 72.2 ps
     - 1.4 ps
   * - ``reg_clk``
     - FF
     - sign-off
     - 41.0 ps
     - 42.7 ps
     - 1.7 ps

The port budgets below count from the mean clock arrival over the block's flip-flops. Sign-off reads that
mean as 252.2 ps at SS, 191.7 ps at TT and 158.1 ps at FF for ``core_clk``, and as 69.2, 50.6 and 40.7 ps for
``reg_clk``. Every register on a port path stands within 9.6 ps of the mean at every corner (runs/signoff-01).

You should balance the core fabric and traffic manager clocks so that their flip-flops on these ports see
the ``core_clk`` edge when the block's registers do, about 252 ps after the ``core_clk`` pin at SS and
158 ps at FF. The block's insertion falls by 94 ps from SS to FF. A chip tree that scales differently
between corners drifts against the block by the difference, and the drift comes out of the port slack
given below.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. The
block was closed with a ``BUFx4_ASAP7_75t_R`` driving every input, the clock pins included, and 4 fF on every
output. Put a buffer of at least that strength next to each input pin, and buffer each output next to its
pin if your load is larger.

.. list-table:: Port budgets in functional mode (constraints and sign-off limits)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Left inside the block
   * - ``in<N>_valid``, ``in<N>_desc``
     - ``core_clk``
     - 650 ps, 0
     -
     - 560 ps
   * - ``in<N>_ready``
     - ``core_clk``
     -
     - 650 ps, 0
     - 560 ps
   * - ``out_ready``
     - ``core_clk``
     - 450 ps, 0
     -
     - 760 ps
   * - ``out_valid``, ``out_desc``
     - ``core_clk``
     -
     - 450 ps, 0
     - 760 ps
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - 2.0 ns, 0
     -
     - 2.85 ns
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     -
     - 2.0 ns, 0
     - 2.85 ns
   * - ``scan_in``
     - ``core_clk``
     - 625 ps, 0
     -
     - 585 ps
   * - ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk``
     -
     - 625 ps, 0
     - 585 ps
   * - ``scan_out[7]``
     - ``reg_clk``
     -
     - 2.5 ns, 0
     - 2.35 ns

In shift mode both clocks have a period of 10 ns. ``scan_in`` and every ``scan_out`` then get 5.0 ns each way
(``scan_out[7]`` against ``reg_clk``, the others against ``core_clk``), with a minimum of 0, and every
functional port keeps its functional budget. ``scan_en`` is a constant in each mode (0 in functional mode,
1 in shift mode) and is not timed. ``core_rst_n`` and ``reg_rst_n`` have no budget. Inside the block each is
bounded to 1.25 ns from its pin to the reset synchronizers, with no hold check.

Your side of every port must meet these conditions:

- An input arrives at its pin no later than its maximum input delay after the reference edge, which is
  the clock pin's edge plus the mean arrival above.
- An input does not change before the reference edge of the cycle that launched it (the minimum input
  delay of 0). If your launching flip-flop sees ``core_clk`` earlier than the block's registers do, its
  clock-to-output and wire delay must make up the difference at FF.
- The path from an output pin to your capturing flip-flop, with its setup time and your own uncertainty,
  fits in the maximum output delay.
- Your capturing flip-flop meets hold with the block's output changing at the reference edge (the minimum
  output delay of 0).

The spare slack at the pins of the signed-off layout is small for hold. The table was read off the routed
layout of runs/signoff-01 with the timer, sign-off's extraction for each corner and the committed
constraints, and its worst setup slack (ingress inputs at SS) is sign-off's worst path of the block.

.. list-table:: Worst slack at the ports (routed layout of runs/signoff-01)
   :header-rows: 1

   * - Ports
     - Mode
     - Setup at SS
     - Hold at FF
   * - ``in<N>_valid``, ``in<N>_desc``
     - func
     - 166.9 ps
     - 30.8 ps
   * - ``in<N>_ready``
     - func
     - 217.1 ps
     - 61.2 ps
   * - ``out_ready``
     - func
     - 296.7 ps
     - 40.0 ps
   * - ``out_valid``, ``out_desc``
     - func
     - 301.7 ps
     - 53.4 ps
   * - register port inputs
     - func
     - 2,441.9 ps
     - 39.5 ps
   * - register port outputs
     - func
     - 2,623.0 ps
     - 55.3 ps
   * - ``scan_in``
     - func
     - 353.9 ps
     - 21.0 ps
   * - ``scan_out``
     - func
     - 307.5 ps
     - 65.2 ps
   * - ``scan_in``
     - shift
     - 4,732.8 ps
     - 21.9 ps
   * - ``scan_out``
     - shift
     - 4,738.1 ps
     - 64.3 ps

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide, running over the core from y 2.151 to 160.119. M9
carries the block's vertical straps and M8 its horizontal ones, and the two form the mesh that feeds the
M5 and M6 straps and the cell rails below. Your M9 straps must land on the block's M9 pins, with the same x,
width and net, so that one set of straps runs through all four instances. Place each instance so that its
x origin is the x of one of your ``VSS`` straps less 6.16 um, modulo 20 um. M8 inside the outline belongs to
the block's grid, so your M8 must stay outside it.

.. list-table:: Block grid on M8 and M9 (flow/pdn.tcl and 6_final.def of runs/signoff-01)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - ``VSS`` at
     - ``VDD`` at
     - Extent
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 20.0 um
     - x = 6.16 + 20 k, k = 0 to 10
     - x = 16.16 + 20 k, k = 0 to 9
     - y 2.151 to 160.119
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 4.36 + 10.8 k, k = 0 to 14
     - y = 9.76 + 10.8 k, k = 0 to 13
     - x 2.388 to 212.428

In flow/pdn.tcl these are offsets of 2.2 um (M8) and 4.0 um (M9) from the core's lower-left corner.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 is vertical, with tracks at x = 0.016 + 0.064 n. Every fourth track, x = 0.016 + 0.256 k for k = 0 to 839,
is kept free over the whole height of the die for your own routing across the block. Nothing of the block
uses those tracks, its grid's via landings on M7 included. The rule report of runs/signoff-01 found no
violation over the 840 tracks. Your M7 tracks must coincide with the block's. With the flow's ASAP7 track
setup (M7 offset 0.016 um and pitch 0.064 um from the chip's origin), that means an instance x origin on a
multiple of 0.064 um.

Power and drop
~~~~~~~~~~~~~~

The power comes from the workload bench run (every port busy, 2,000 fragments and 500 packets per 1,000
cycles) at typical, 0.70 V. The SRAMs have typical-only views, so the power and the drop are estimates.
The drop is static, with ideal supplies at the M9 pins.

.. list-table:: Power and static drop of one instance (runs/signoff-01, estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - total power, workload
     - 119.3 mW (about 170 mA at 0.70 V), 477 mW for four instances
   * - SRAMs
     - 102.2 mW, their Liberty power plus the specification's 1.5 mW per 256x34 and 2.5 mW per 128x64
   * - standard cells
     - 17.0 mW, of which 4.0 mW clock tree, 8.5 mW sequential and 4.5 mW combinational
   * - leakage, part of the total
     - 2.9 mW
   * - static drop on ``VDD``
     - 10.9 mV, 1.55%, at the context SRAM ``u_lane_1/u_context_1`` (73.2, 92.5)
   * - static drop on ``VSS``
     - 9.98 mV, 1.43%, at the context SRAM ``u_lane_0/u_context_1`` (73.2, 141.8)

The drop of your grid down to the M9 pins adds to the block's. The specification's limit is 3% per rail, so
if the chip holds to the same limit, your grid may drop at most 1.45% on ``VDD`` and 1.57% on ``VSS`` at these
pins, measured the same way.

Resets
------

``core_rst_n`` resets the engine in the ``core_clk`` domain and ``reg_rst_n`` the register port in
``reg_clk``. Both are active low, asserted asynchronously and released through a two-stage synchronizer in
their own clock domain. The interface specification, section Reset, gives what each does at the ports.
Everything outside the synchronizers resets synchronously, so the clock of each domain must run while its
reset is released. At power-up, hold both resets low with both clocks running, then release them in either
order, because each domain's reset is defined alone.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - While it is low
     - After it rises
   * - ``core_rst_n``
     - Every ``in<N>_ready`` and ``out_valid`` is low and ``csr_ack`` is held low. Every fragment and packet in
       flight is discarded, every group restarts at sequence 0 and every register returns to its reset value.
     - The contexts and group records are cleared in 128 cycles, and ``in<N>_ready`` rises 132 ``core_clk``
       cycles after ``core_rst_n`` rises (interface specification, section Core reset). Register accesses
       work during the clearing. The cores that feed this instance must restart their sequences at 0 and
       treat every handle as free.
   * - ``reg_rst_n``
     - ``csr_ack`` is low and the register port is idle. Traffic goes on, and the registers keep their values.
     - The release takes two ``reg_clk`` edges through the synchronizer, and a ``csr_req`` that is high is
       taken at the next edge once the crossing is idle (interface specification, section Register-port
       reset).

The four instances have their own resets, so you can reset one egress pipe without the others.

Scan
----

The block has full scan in eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Every flip-flop is on a
chain except the six of the three reset synchronizers. Each scan flip-flop has only an inverted output, so a
chain of odd length inverts its data end to end.

.. list-table:: Scan chains (stitching log of runs/signoff-01)
   :header-rows: 1

   * - Chain
     - Length
     - Clock
     - End to end
   * - 0 to 5
     - 1,979 flip-flops each
     - ``core_clk``
     - inverted
   * - 6
     - 1,978 flip-flops
     - ``core_clk``
     - not inverted
   * - 7
     - 1,978 flip-flops, 1,898 on ``core_clk``, the lockup latch, then 80 on ``reg_clk``
     - both
     - not inverted

The scan shift check of runs/signoff-01 shifted a pattern through all 15,830 flip-flops, on the placed and
on the routed netlist, and found every chain's length and inversion as given. A full load of the longest chain takes 1,979 shift
cycles, 19.8 us at 100 MHz.

Chain 7 crosses from ``core_clk`` to ``reg_clk`` once, through the lockup latch ``scan_lockup_7``
(``DLLx1_ASAP7_75t_L``), which is clocked by ``core_clk`` and open while it is low. During shift you must drive
both clocks at 100 MHz from one source, in step, with ``scan_en`` high for the whole shift. In functional
mode ``scan_en`` must be held at 0, as a constant, because no path from it is timed, and ``scan_out`` has no
meaning. Change ``scan_en`` only while both clocks are stopped.

Registers
---------

The register map, the access handshake and the outcome of concurrent accesses are in the interface
specification, sections Register access, Registers and Concurrent events. Every instance returns the same
``ID``, so your register decoder must give each instance its own address range.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed database into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``alkaid_rob.gds``
     - layout
   * - ``alkaid_rob.lef``
     - abstract for placement and routing
   * - ``alkaid_rob_ss.lib``
     - timing at SS (0.63 V, 100 C)
   * - ``alkaid_rob_ff.lib``
     - timing at FF
   * - ``alkaid_rob.v``
     - routed netlist
   * - ``alkaid_rob_slow.spef``, ``alkaid_rob_fast.spef``
     - extracted parasitics for the slow and fast corners
   * - ``alkaid_rob_func.sdc``, ``alkaid_rob_shift.sdc``
     - constraints of the functional and shift modes

Paths through the SRAMs in the Liberty views rest on the SRAMs' typical-only views, like every SRAM figure
in this guide.

What was not run or checked
---------------------------

- The block has not been timed flat with the chip. Its budgets count from its own mean clock arrival, and
  no run has timed the chip's ports and clock trees together with it.
- The SRAMs have typical-only timing and power views. Their timing carries a 10% derate each way, and every
  figure that touches them, the power and the drop included, is an estimate.
- No timed gate-level simulation was run. The gate-level runs of sign-off and the scan shift check ran
  without delays.
- The power rests on activity from a run without cell delays, so glitch power is left out.
- The drop is static only, at the typical corner, with ideal supplies at the M9 pins. No dynamic drop and no
  drop of four instances on one chip grid were analysed.
- Only the functional and shift modes were timed. A capture cycle with both clocks in step has no hold check
  on the paths between ``core_clk`` and ``reg_clk``, and the switching of ``scan_en`` is not timed.
- DRC ran on a sample of the die's windows, as sign-off does for a die of this size.
- The figures are those of runs/signoff-01, where the clock pins stood on M5. Moving them to M7 will shift
  the clock figures a little, and the final run's figures replace these.
- No view built by ``make views`` was used for a figure here, and no comparison of the Liberty views with
  the block's own timing is recorded yet.
- The routing of your signals over the reserved M7 tracks has not been tried against the block.
