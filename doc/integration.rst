Alkaid-ROB integration
======================

Alkaid-ROB is placed in the chip as a hard macro, four instances, one for each 400 Gb/s egress pipe. Each
instance is the flat routed block, with 22 SRAM macros and 61,019 placed standard cells (fill and tap cells
not counted, 900 spare cells included) in a die of 214.92 x 162.27 um. The sixteen ingress ports enter on the
west and south edges from the core fabric, the chain descriptors leave on the east edge to the traffic
manager, and the register port, clocks, resets and scan ports stand on the north edge. Inside the block
signals route on M1 to M7, and M8 and M9 carry its power grid. The compact layout of release 1.5 has the
same ports on the same edges in a die 17% smaller. The rest of this guide gives release 1.1's figures. Its
rules and methods apply to the compact layout too, and Compact layout, below, gives the figures that
differ, read from the compact layout's own runs.

Every coordinate is in um from the lower-left corner of the die, with the block in N (R0). The figures come
from the final layout, which signed off in runs/signoff-04 (commit 06074e9), and each table names where it
was read. A table marked as re-measured on the layout of runs/signoff-04 was read off that routed layout after
the sign-off run, by the make target that it names, or by our own timer script where it says so.

Outline
-------

.. list-table:: Outline, runs/signoff-04 (commit 06074e9)
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 214.92 x 162.27 um (34,875 um²)
   * - core
     - x 2.16 to 212.76, y 2.16 to 160.11 (210.6 x 157.95 um)
   * - signal pins
     - 1,606. The pins on M4 and M5 are 0.024 um wide and 0.084 um deep from the die edge, and the two clock
       pins on M7 are 0.032 um wide and 0.070 um deep.
   * - supply pins
     - ``VDD`` and ``VSS``, straps on M9 and M8 over the core
   * - layers taken
     - M1 to M7 for signals and the grid, M8 and M9 for the grid, with 840 reserved M7 tracks left open
   * - orientation
     - N or FS only (see Placement)

Every edge carries pins, so you must leave routing room on all four sides of each instance.

The GDS view has the same outline as the abstract, drawn as one rectangle on the kit's ``DIEAREA`` layer
(235/0), with its origin at the die's lower-left corner. ``make views-check`` reads the GDS back and holds
its outline to the DEF's die area and the LEF's size, to the database unit.

Placement
---------

Place each instance in N (R0) or FS (MX). A copy flipped left to right (FN or S) cannot have both its M5 pins
and its reserved M7 tracks on the chip's tracks, because the block's width of 214.92 um is not a multiple of
0.192 um, the common pitch of M5 (0.048 um) and M7 (0.064 um).

With the kit's track setup counted from the chip's origin (M4 and M5 at 0.012 um plus a multiple of 0.048 um,
M7 at 0.016 um plus a multiple of 0.064 um), a copy stands on the tracks when its x origin is a multiple of
0.192 um. Its y origin must put the M4 pins on their tracks, which means a multiple of 0.048 um in N and
0.042 um plus a multiple of 0.048 um in FS. In FS the north and south edges trade places and every y becomes
162.27 - y.

The abstract read-back of ``make views-check``, re-measured on the layout of runs/signoff-04, placed two
copies in N and two in FS by these rules. Every copy had a free chip track in each of its 840 reserved
openings and no pin off its track, and a net routed on M7 straight over two copies (374.4 um) had no
violation.

Spare cells
-----------

The block holds 900 spare cells in 30 clusters, for a later fix that changes only the metal layers. The
clusters stand on a grid of six by five over the core, moved into the channels where a grid point falls on an
SRAM. Every cluster holds the same cells, all LVT.

.. list-table:: Spare cells, runs/signoff-04 (commit 06074e9)
   :header-rows: 1

   * - Cell
     - Per cluster
     - In the block
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - 120
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 60
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 3 each
     - 90 each
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``
     - 2 each
     - 60 each
   * - ``AO21x1_ASAP7_75t_L``, ``AO22x1_ASAP7_75t_L``
     - 2 each
     - 60 each
   * - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - 30 each
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - 60
   * - ``TIELOx1_ASAP7_75t_L``
     - 4
     - 120

Every spare input is tied low and every output is left open. The spare flip-flops are clocked by an ungated
leaf of the ``core_clk`` tree, so a fix that uses one finds it clocked, and they are on no scan chain. The
spares are ordinary cells in the netlist view and the GDS. ``make spares`` lists every spare with its cluster
and the place of its lower-left corner, and the centre of each cluster, in ``build/final/spares.rpt``.
Re-measured on the layout of runs/signoff-04 with ``make spares``, every other standard cell of the block
stands within 51.6 um of a cluster centre.

The four copies on the chip are one macro with the same base layers. A metal-only fix made in one copy has
to be made in the other three as well only if all four are to stay alike. A copy changed alone needs hand-off
views of its own.

Pins
----

Pins on the west and east edges are on M4, and pins on the south and north edges on M5, except the two clock
pins, which are on M7. Pins stand on the track grid (0.048 um on M4 and M5), so the step between neighbours
takes one of two values.

.. list-table:: Pins by edge, 6_final.def of runs/signoff-04 (commit 06074e9)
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
     - x 8.316 to 107.344
     - 0.576 or 0.624 um on the register port, 1.152 or 1.200 um on the scan ports

Each ingress port is one run of 74 pins: ``in<N>_valid``, then ``in<N>_desc[0]`` to ``in<N>_desc[71]``, then
``in<N>_ready``. On the west edge a run rises from south to north and port 0 is at the north end. On the south
edge a run goes from west to east and port 8 is at the west end, so ports 7 and 8 meet at the south-west
corner.

.. csv-table:: Ingress port runs, 6_final.def of runs/signoff-04 (commit 06074e9)
   :header: "Port", "Edge", "``in<N>_valid`` at", "``in<N>_ready`` at"

   ``in0``, west, y 140.508, y 159.996
   ``in1``, west, y 120.780, y 140.220
   ``in2``, west, y 101.004, y 120.492
   ``in3``, west, y 81.276, y 100.764
   ``in4``, west, y 61.548, y 80.988
   ``in5``, west, y 41.772, y 61.260
   ``in6``, west, y 22.044, y 41.532
   ``in7``, west, y 2.316, y 21.756
   ``in8``, south, x 2.268, x 19.596
   ``in9``, south, x 19.836, x 37.164
   ``in10``, south, x 37.356, x 54.684
   ``in11``, south, x 54.924, x 72.252
   ``in12``, south, x 72.492, x 89.772
   ``in13``, south, x 90.012, x 107.340
   ``in14``, south, x 107.580, x 124.908
   ``in15``, south, x 125.148, x 142.428

The output port is one run on the east edge, rising from ``out_valid`` at y 6.108 through ``out_desc[0]``
(y 6.252) to ``out_desc[319]`` (y 59.772) and ``out_ready`` at y 59.916. It stands below the slot SRAMs, so
the traffic manager meets the block on the southern 60 um of the east edge.

In the GDS each pin is a rectangle on its layer's pin datatype with a text label of the port name on the
label datatype, by the kit's LEF/DEF layer map. The supply pins are the M9 straps, with one label for each
net. The abstract also marks the M8 straps as supply pins, but in the GDS they are drawn metal alone, without
pin shapes or labels, so take the supply net names from M9.

.. csv-table:: Pin layers of the GDS (layer/datatype), make views-check, re-measured on the layout of runs/signoff-04
   :header: "Layer", "Metal", "Pin", "Label", "Pin shapes"

   M4, 40/0, 40/251, 40/2, 914
   M5, 50/0, 50/251, 50/2, 690
   M7, 70/0, 70/251, 70/2, 2
   M9, 90/0, 90/251, 90/2, "21 (``VDD`` 10, ``VSS`` 11)"

The read-back in ``make views-check`` compares these with the routed DEF and the abstract: every pin of the
DEF has the same rectangles in the GDS, with a label of its own name inside one of them, and the GDS has no
other pin shape or label. It also checks that each pin has metal under it, except ``csr_addr[0]`` and
``csr_addr[1]``, whose nets join nothing inside the block, and that every placed cell of the DEF is in the
GDS with the same cell, orientation and origin.

The two clock pins stand on M7, each on the track just east of a reserved track, so that the nets from the
pins to the clock trees are trunk wiring on M6 and M7 from the edge on. Route each clock to its pin on M7
from outside the north edge.

.. csv-table:: North edge, west to east, 6_final.def of runs/signoff-04 (commit 06074e9)
   :header: "Pins", "Layer", "x"

   ``csr_req``, M5, 8.316
   ``csr_write``, M5, 8.892
   ``csr_addr[0]`` to ``csr_addr[11]``, M5, 9.516 to 16.092
   ``csr_wdata[0]`` to ``csr_wdata[31]``, M5, 16.716 to 35.292
   ``csr_ack``, M5, 35.916
   ``csr_rdata[0]`` to ``csr_rdata[31]``, M5, 36.492 to 55.116
   ``reg_rst_n``, M5, 55.692
   ``reg_clk``, M7, 56.912
   ``scan_en``, M5, 60.588
   "``scan_in[k]``, k = 0 to 7", M5, 61.788 + 2.352 k
   "``scan_out[k]``, k = 0 to 7", M5, 62.940 + 2.352 k
   ``core_rst_n``, M5, 103.452
   ``core_clk``, M7, 107.344

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Sinks
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - 100 MHz, in step with ``reg_clk``
     - 15,812 flip-flops (the 60 spare flip-flops among them), 22 SRAM clock pins, 105 clock gates and the
       scan lockup latch
   * - ``reg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``core_clk``
     - 100 MHz, in step with ``core_clk``
     - 84 flip-flops

The block was closed with 40 ps of setup uncertainty on ``core_clk``, 150 ps on ``reg_clk`` and 8 ps of hold
uncertainty on both, inside its own share of every path. The table gives the insertion delay from the clock
pin to every flip-flop and SRAM clock pin, with the on-chip variation derates off and a ``BUFx4_ASAP7_75t_R``
driving the pin. The first row comes from ``scripts/clock_report.tcl`` in the sign-off run
(``build/final/clock.rpt``), which holds it to the specification's limits of 350 ps and 80 ps. The other rows
were re-measured on the layout of runs/signoff-04 with our own timer script, in the same way, on the flow's
extraction and on sign-off's.

.. csv-table:: Insertion delay and skew, runs/signoff-04 (commit 06074e9), other rows re-measured on its layout
   :header: "Clock", "Corner", "Parasitics", "Earliest", "Latest", "Skew"

   ``core_clk``, SS, flow, 244.6 ps, 278.5 ps, 33.9 ps
   ``core_clk``, SS, sign-off, 250.0 ps, 285.4 ps, 35.5 ps
   ``core_clk``, FF, flow, 146.9 ps, 172.5 ps, 25.6 ps
   ``core_clk``, FF, sign-off, 151.1 ps, 177.7 ps, 26.6 ps
   ``reg_clk``, SS, sign-off, 73.7 ps, 75.3 ps, 1.6 ps
   ``reg_clk``, FF, sign-off, 42.8 ps, 44.5 ps, 1.7 ps

The tree hangs its 105 clock gates on leaf buffers four or five buffers below the port, and each gate drives
its own tree of one or two buffers. The same script splits the insertion at the gates, at SS on the flow's
extraction, against the plan's budgets.

.. csv-table:: Clock split, runs/signoff-04 (commit 06074e9)
   :header: "Part", "Pins", "Budget", "Measured"

   port to clock gate inputs, 105 gates, 230 ps, 159.5 to 209.1 ps
   gate clock input to gated flip-flop, "8,352 flip-flops", 135 ps, 54.5 to 107.0 ps
   port to gated flip-flop, "8,352 flip-flops", 350 ps, 248.8 to 267.5 ps
   port to ungated flip-flop, "7,460 flip-flops", 350 ps, 245.7 to 265.4 ps
   port to SRAM clock pin, 22 macros, 350 ps, 244.6 to 278.5 ps

Every part is inside its budget. The ungated flip-flops include the 60 spare flip-flops.

Every port budget counts from the mean clock arrival over the block's flip-flops, not from the clock pin.
Sign-off reads that mean as 254.1 ps at SS, 193.6 ps at TT and 159.6 ps at FF for ``core_clk``, and as 72.5,
53.1 and 42.7 ps for ``reg_clk``. Every register on a port path stands within 10.3 ps of the mean at every
corner (runs/signoff-04, commit 06074e9).

You should balance the core fabric and traffic manager clocks so that their flip-flops on these ports see
the ``core_clk`` edge when the block's registers do, about 254 ps after the ``core_clk`` pin at SS and
160 ps at FF. The block's insertion falls by 94.5 ps from SS to FF. A chip tree that scales differently
between corners drifts against the block by the difference, and the drift comes out of the port slack
given below.

Port timing
-----------

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving every input, the clock pins included, and 4 fF on
every output. Put a buffer of at least that strength next to each input pin, and buffer each output next to
its pin if your load is larger.

.. csv-table:: Port budgets in functional mode (constraints and sign-off limits)
   :header: "Ports", "Clock", "Input delay, max and min", "Output delay, max and min", "Left inside the block"

   "``in<N>_valid``, ``in<N>_desc``", ``core_clk``, "650 ps, 0", "", 560 ps
   ``in<N>_ready``, ``core_clk``, "", "650 ps, 0", 560 ps
   ``out_ready``, ``core_clk``, "450 ps, 0", "", 760 ps
   "``out_valid``, ``out_desc``", ``core_clk``, "", "450 ps, 0", 760 ps
   "``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``", ``reg_clk``, "2.0 ns, 0", "", 2.85 ns
   "``csr_ack``, ``csr_rdata``", ``reg_clk``, "", "2.0 ns, 0", 2.85 ns
   ``scan_in``, ``core_clk``, "625 ps, 0", "", 585 ps
   ``scan_out[0]`` to ``scan_out[6]``, ``core_clk``, "", "625 ps, 0", 585 ps
   ``scan_out[7]``, ``reg_clk``, "", "2.5 ns, 0", 2.35 ns

In shift mode both clocks have a period of 10 ns. ``scan_in`` and every ``scan_out`` then get 5.0 ns each way
(``scan_out[7]`` against ``reg_clk``, the others against ``core_clk``), with a minimum of 0, and every
functional port keeps its functional budget. ``scan_en`` is a constant in each mode (0 in functional mode,
1 in shift mode) and is not timed. ``core_rst_n`` and ``reg_rst_n`` have no budget. Inside the block each is
bounded to 1.25 ns from its pin to the reset synchronizers, with no hold check.

The shift constraints hold ``scan_en`` at 1 at the SE pins of the scan flip-flops rather than at its port,
and leave the test enables of the 105 clock gates free, so that the gated clocks pass as they do on the
tester. Held at the port, the constant reaches every gate's test enable, OpenSTA then passes no clock through
the gates, and every register behind them goes untimed in shift mode, the first flip-flops of chains 0, 1,
2, 3, 6 and 7 and the last of chains 0, 1, 2, 5 and 6 among them. The shift constraints view
(``alkaid_rob_shift.sdc``) holds the same case, so time the block in shift mode with it. A timer that passes
the clock through such a gate times both forms alike.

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

The hold slack left at the pins is small. Every ``in<N>_desc`` bit already passes through one or two
``HB2xp67`` delay cells on its net ahead of its fanout, which the flow put in to meet hold at FF (1,932 cells
on the 1,152 nets in the final netlist of runs/signoff-04, counted with our own script). The worst setup
slack of the ingress inputs at SS is the block's worst path (``in13_valid`` into its FIFO's count), which
sign-off reads as 134.9 ps.

``make port-slack`` times the routed netlist of the views with their SPEF and the constraints of each mode,
at SS and FF, one corner to a session, and gives the worst slack of every port class and of each scan port
alone. The check fails when a slack is negative or a port
has no path, except ``csr_addr[1:0]``, which the interface specification ignores (section Ports) and which
drive nothing. Each scan row covers the link from the port to the chain's first flip-flop or from its last
flip-flop to the port.

.. csv-table:: Worst slack at the ports in functional mode, make port-slack, re-measured on the layout of runs/signoff-04
   :header: "Ports", "Setup at SS", "Hold at FF", "Setup at FF", "Hold at SS"

   "``in<N>_valid``, ``in<N>_desc``", 132.9 ps, 20.9 ps, 340.3 ps, 56.2 ps
   ``in<N>_ready``, 206.5 ps, 69.2 ps, 361.1 ps, 150.2 ps
   ``out_ready``, 278.8 ps, 59.5 ps, 521.1 ps, 143.4 ps
   "``out_valid``, ``out_desc``", 236.8 ps, 64.6 ps, 500.4 ps, 148.4 ps
   register port inputs, "2,380.9 ps", 12.3 ps, "2,624.0 ps", 40.2 ps
   register port outputs, "2,612.7 ps", 55.9 ps, "2,738.2 ps", 124.3 ps
   ``scan_in[0]``, 381.1 ps, 25.0 ps, 476.3 ps, 61.4 ps
   ``scan_in[1]``, 398.9 ps, 22.8 ps, 479.8 ps, 43.0 ps
   ``scan_in[2]``, 345.3 ps, 51.9 ps, 447.5 ps, 92.9 ps
   ``scan_in[3]``, 377.0 ps, 27.7 ps, 473.9 ps, 62.8 ps
   ``scan_in[4]``, 378.6 ps, 25.0 ps, 478.7 ps, 67.9 ps
   ``scan_in[5]``, 372.7 ps, 31.2 ps, 473.4 ps, 70.8 ps
   ``scan_in[6]``, 358.2 ps, 30.7 ps, 470.5 ps, 75.7 ps
   ``scan_in[7]``, 349.0 ps, 36.4 ps, 464.5 ps, 88.8 ps
   ``scan_out[0]``, 385.6 ps, 82.2 ps, 481.8 ps, 161.8 ps
   ``scan_out[1]``, 376.4 ps, 90.4 ps, 472.7 ps, 169.5 ps
   ``scan_out[2]``, 367.6 ps, 98.8 ps, 464.1 ps, 178.8 ps
   ``scan_out[3]``, 408.4 ps, 84.6 ps, 480.3 ps, 143.2 ps
   ``scan_out[4]``, 410.5 ps, 67.7 ps, 501.2 ps, 147.4 ps
   ``scan_out[5]``, 398.4 ps, 75.3 ps, 490.2 ps, 152.8 ps
   ``scan_out[6]``, 415.5 ps, 66.2 ps, 499.0 ps, 136.3 ps
   ``scan_out[7]``, "2,210.0 ps", 51.5 ps, "2,280.9 ps", 113.7 ps

In shift mode the functional ports keep their budgets against a 10 ns period, so only the scan rows are
given here. Every functional class had paths in shift mode as well, and none had a negative slack.

.. csv-table:: Worst slack at the scan ports in shift mode, make port-slack, re-measured on the layout of runs/signoff-04
   :header: "Ports", "Setup at SS", "Hold at FF", "Setup at FF", "Hold at SS"

   ``scan_in[0]``, "4,759.7 ps", 24.9 ps, "4,853.5 ps", 64.0 ps
   ``scan_in[1]``, "4,777.6 ps", 22.7 ps, "4,857.0 ps", 45.7 ps
   ``scan_in[2]``, "4,724.0 ps", 51.8 ps, "4,824.7 ps", 95.5 ps
   ``scan_in[3]``, "4,755.7 ps", 27.6 ps, "4,851.1 ps", 65.4 ps
   ``scan_in[4]``, "4,757.3 ps", 24.9 ps, "4,856.0 ps", 70.5 ps
   ``scan_in[5]``, "4,751.4 ps", 31.1 ps, "4,850.6 ps", 73.4 ps
   ``scan_in[6]``, "4,736.9 ps", 30.6 ps, "4,847.7 ps", 78.4 ps
   ``scan_in[7]``, "4,727.6 ps", 36.3 ps, "4,841.8 ps", 91.4 ps
   ``scan_out[0]``, "4,757.0 ps", 82.3 ps, "4,854.6 ps", 159.2 ps
   ``scan_out[1]``, "4,747.8 ps", 90.5 ps, "4,845.5 ps", 166.9 ps
   ``scan_out[2]``, "4,738.9 ps", 98.9 ps, "4,836.9 ps", 176.2 ps
   ``scan_out[3]``, "4,779.7 ps", 84.7 ps, "4,853.1 ps", 140.5 ps
   ``scan_out[4]``, "4,781.8 ps", 67.8 ps, "4,874.0 ps", 144.7 ps
   ``scan_out[5]``, "4,769.7 ps", 75.4 ps, "4,863.0 ps", 150.2 ps
   ``scan_out[6]``, "4,786.8 ps", 66.3 ps, "4,871.7 ps", 133.7 ps
   ``scan_out[7]``, "4,710.0 ps", 51.5 ps, "4,780.9 ps", 113.7 ps

These figures rest on the layout tool's extraction in the views, on which the block's clock arrives about
5 ps earlier than on sign-off's (see Clocks). The worst setup slack of the ingress inputs at SS reads 132.9 ps
here and 134.9 ps in sign-off.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide, running over the core from y 2.151 to 160.119. M9
carries the block's vertical straps and M8 its horizontal ones, and the two form the mesh that feeds the
M5 and M6 straps and the cell rails below. Your M9 straps must land on the block's M9 pins, with the same x,
width and net, so that one set of straps runs through all four instances. Place each instance so that its
x origin is the x of one of your ``VSS`` straps less 6.16 um, modulo 20 um. M8 inside the outline belongs to
the block's grid, so your M8 must stay outside it.

.. list-table:: Block grid on M8 and M9, flow/pdn.tcl and 6_final.def of runs/signoff-04 (commit 06074e9)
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

M7 is vertical, with tracks at x = 0.016 + 0.064 n. Every fourth track, x = 0.016 + 0.256 k for k = 0 to 839,
is kept free over the whole height of the die for your own routing across the block. Nothing of the block uses
those tracks, its grid's via landings on M7 included, and the rule report (``make check-yield``) of
runs/signoff-04 found none of the block's 18,907 M7 shapes on them. Placed by the rules in Placement, your M7
tracks coincide with the block's.

The power comes from the workload bench run (every port busy, 2,000 fragments and 500 packets per 1,000
cycles) at typical, 0.70 V. The SRAMs have typical-only views, so the power and the drop are estimates.
The drop is static, with ideal supplies at the M9 pins.

.. list-table:: Power and static drop of one instance, runs/signoff-04 (commit 06074e9), estimates
   :header-rows: 1

   * - Figure
     - Value
   * - total power, workload
     - 118.9 mW (about 170 mA at 0.70 V), 476 mW for four instances
   * - SRAMs
     - 102.2 mW (86% of the total), their Liberty access power at the workload's activity (63.2 mW) plus the
       specification's full-load 1.5 mW per 256x34 and 2.5 mW per 128x64 (39 mW)
   * - standard cells
     - 16.6 mW, of which 4.1 mW clock tree, 8.6 mW sequential and 4.0 mW combinational
   * - leakage, part of the total
     - 2.9 mW
   * - static drop on ``VDD``
     - 10.85 mV, 1.55%, at the context SRAM ``u_lane_1/u_context_1`` (73.2, 92.5)
   * - static drop on ``VSS``
     - 9.98 mV, 1.43%, at the context SRAM ``u_lane_0/u_context_1`` (73.2, 141.8)

The drop of your grid down to the M9 pins adds to the block's. The specification's limit is 3% per rail, so
if the chip holds to the same limit, your grid may drop at most 1.45% on ``VDD`` and 1.57% on ``VSS`` at these
pins, measured the same way.

Resets
------

``core_rst_n`` resets the engine in the ``core_clk`` domain and ``reg_rst_n`` the register port in
``reg_clk``. Both are active low, asserted asynchronously and released through a two-stage synchronizer in
their own clock domain. Everything outside the synchronizers resets synchronously, so the clock of each
domain must run while its reset is released. At power-up, hold both resets low with both clocks running,
then release them in either order, because each domain's reset is defined alone.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - While it is low
     - After it rises
   * - ``core_rst_n``
     - Every ``in<N>_ready`` and ``out_valid`` is low and ``csr_ack`` is held low. Every fragment and packet
       in flight is discarded, every group restarts at sequence 0 and every register returns to its reset
       value.
     - The contexts and group records are cleared in 128 cycles, and ``in<N>_ready`` rises 132 ``core_clk``
       cycles after ``core_rst_n`` rises (interface specification, section Core reset). Register accesses work
       during the clearing. The cores that feed this instance must restart their sequences at 0 and treat
       every handle as free.
   * - ``reg_rst_n``
     - ``csr_ack`` is low and the register port is idle. Traffic goes on, and the registers keep their values.
     - The release takes two ``reg_clk`` edges through the synchronizer, and a ``csr_req`` that is high is
       taken at the next edge once the crossing is idle (interface specification, section Register-port
       reset).

The four instances have their own resets, so you can reset one egress pipe without the others.

Scan
----

The block has full scan in eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Every flip-flop is on a chain
except the six of the three reset synchronizers and the 60 spare flip-flops. The chains were stitched again
after the clock tree, so that neighbours in a chain share a leaf buffer or clock gate. Each scan flip-flop has
only an inverted output, so a chain of odd length inverts its data end to end.

.. csv-table:: Scan chains, scan shift check of runs/signoff-04 (commit 06074e9) on the routed netlist
   :header: "Chain", "Length", "Clock", "End to end"

   0 to 5, "1,979 flip-flops each", ``core_clk``, inverted
   6, "1,978 flip-flops", ``core_clk``, not inverted
   7, "1,978 flip-flops, 1,898 on ``core_clk``, the lockup latch, then 80 on ``reg_clk``", both, not inverted

The check shifted a pattern through all 15,830 flip-flops and found every chain's length and inversion as
given. A full load of the longest chain takes 1,979 shift cycles, 19.8 us at 100 MHz.

Chain 7 crosses from ``core_clk`` to ``reg_clk`` once, through the lockup latch ``scan_lockup_7``, which is
clocked by ``core_clk`` and open while it is low. It is a ``DLLx1_ASAP7_75t_L`` in the routed netlist, as
inserted. During shift you must drive both clocks at 100 MHz from one source, in step, with ``scan_en`` high
for the whole shift. In functional mode ``scan_en`` must be held at 0, as a constant, because no path from it
is timed, and ``scan_out`` has no meaning. Change ``scan_en`` only while both clocks are stopped.

Scan in release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2 (register map revision 2) keeps the chains, their order and the scan chain description of
release 1.1, and adds nine flip-flops from the spares that are on no chain: ``FIRST_ERROR.index`` (3) and the
index at each lane's event stage (3 each). Scan can neither load nor observe them. The gates that feed them
(the lane index inverters and the hold multiplexers of ``FIRST_ERROR.index``) and the paths from them to
``read_data`` bits 9 to 11 are therefore tested only through a functional sequence that raises an error and
reads ``FIRST_ERROR``, not by scan patterns. The other 13 gates of the change lie between scan flip-flops and
are tested by scan as any other logic is. A pattern generator must treat the nine flip-flops as non-scan
state of unknown value after a shift.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

``alkaid_rob_scan.stil`` describes the chains for pattern generation as an IEEE 1450 STIL ScanStructures
block, traced from the routed netlist by ``scripts/write_scan_stil``. Each of ``chain_0`` to ``chain_7`` gives
its ScanLength, ScanIn, ScanOut, ScanInversion and ScanMasterClock (both clocks for chain 7), and ScanCells
lists its flip-flops by instance name from the scan input to the scan output. A ``!`` stands wherever the
data inverts, which is before every cell but the first and after the last, because each flip-flop passes on
its inverted output. The lockup latch holds no shift bit, so it is not among the cells. An annotation in
chain 7 names it and its two neighbours. The file holds no timing, procedures or patterns, so your test
protocol must give the shift itself as described above.

``make check-scan-stil`` checks the file against the routed netlist in gate-level simulation without
delays. The bench shifts zeros through every chain, and then 14 loads that give each flip-flop the bits of
its position and chain, reads every flip-flop by hierarchical reference after each load, and watches each
``scan_out``. Every chain's length, ports and inversion, every cell's place and inversion, and the latch's
place must match the file. Re-measured on the layout of runs/signoff-04 with ``make check-scan-stil``, all
8 chains and 15,830 flip-flops matched, and the simulation took 3.6 s.

Registers
---------

The register map, the access handshake and the outcome of concurrent accesses are in the interface
specification, sections Register access, Registers and Concurrent events. Every instance returns the same
``ID``, so your register decoder must give each instance its own address range.

Release 1.2 carries register map revision 2 (interface specification, Register map revision 2), and
``ID`` reads 0x524F4202 there. ``CONTROL.ingress_enable`` resets to 0 in it, so your bring-up code must write
1 to it after every core reset before the cores send, during the clearing or after it. Release 1.2 is made
from release 1.1 by a change of M1 to M4 and their vias alone (plan, Register map revision 2), so its
outline, pins, LEF abstract and base layers are those of release 1.1, and its views are built by
``make rev2-checks`` under build/rev2/views.

Register port revisions
-----------------------

Release 1.4 carries revision 3 on both product layouts, made from each revision 2 layout by a change of M1
to M5 and their vias alone (plan, Revision 3). Its outline, pins, LEF abstract and base layers are those of
the layout it is made from, and its views are built by ``make rev3-checks`` under build/rev3/views (800 MHz)
and ``make grade-rev3-checks`` under build/g900/rev3/views (900 MHz). ``ID`` reads 0x524F4203. Release 1.5's
compact layout carries revision 3 as well.

Release 1.6 carries revision 4 on the compact layout, made from release 1.5's compact layout by a change of
M1 to M3 and their vias alone, with some M4 wire removed (plan, Revision 4). Its outline, pins, LEF abstract
and base layers are release 1.5's, and ``make compact-rev4-checks`` builds its views under
build/compact/rev4/views and compares their abstract with release 1.5's. ``ID`` reads 0x524F4204.

.. list-table:: Product layouts and their register port
   :header-rows: 1

   * - Layout
     - Revision
     - ``ID``
     - Core reset with an access in flight
   * - release 1.1
     - 1
     - 0x524F4201
     - known fault
   * - release 1.2, and the 900 MHz grade of release 1.3.1
     - 2
     - 0x524F4202
     - known fault
   * - release 1.4, at 800 MHz (from release 1.2) and at 900 MHz (from the grade); release 1.5, compact
     - 3
     - 0x524F4203
     - core reset alone mended; register-port reset inside it a known fault
   * - release 1.6, compact (from release 1.5)
     - 4
     - 0x524F4204
     - mended under both resets
   * - releases 1.8 and 1.9, compact (own layouts, release 1.5's outline and pins)
     - 5
     - 0x524F4205
     - mended under both resets

On revisions 1 and 2 your software must read a register again after the clearing that follows a core reset
wherever its reset value matters, and repeat a write that was in flight when the core reset came, because
an access whose answer had reached the register port can end with its result from before the reset
(interface specification, Core reset). Read ``ID`` to tell the revisions apart. On revisions 1 to 3 keep
``reg_rst_n`` high inside a core reset while an access is in flight, or hold it low for at least one
``reg_clk`` cycle (interface specification, Both resets). Revision 4 needs neither. On every revision hold
``core_rst_n`` low for at least four ``reg_clk`` cycles, and at power-up run ``reg_clk`` while both resets
are low before you release ``core_rst_n``. Revisions 3 and 4 drop a request left by power-up only at a
``reg_clk`` edge (interface specification, Both resets).

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed database into ``build/views/``. The table
gives them as built on the layout of runs/signoff-04 (commit 06074e9).

.. list-table:: Hand-off views, make views, re-measured on the layout of runs/signoff-04
   :header-rows: 1

   * - File
     - Contents
   * - ``alkaid_rob.gds``
     - The merged layout. The two SRAM cells are empty in it, because the kit's SRAMs have an abstract only.
   * - ``alkaid_rob.lef``
     - The abstract, 214.92 x 162.27 um, with the 1,606 signal pins and ``VDD`` and ``VSS`` on M9 and M8. M1
       to M6 are blocked over the whole die, and M7 everywhere but the 840 openings on the reserved tracks. M8
       and M9 hold nothing but the supply pins.
   * - ``alkaid_rob.v``
     - The routed netlist, 61,019 standard cells (the 900 spare cells among them) and 22 SRAMs, without tap,
       fill and decap cells and without supply connections.
   * - ``alkaid_rob_ss.spef``, ``alkaid_rob_ff.spef``
     - The extracted parasitics of 62,417 nets. ASAP7 has one set of extraction rules, so the FF file is a
       copy of the SS one.
   * - ``alkaid_rob_ss.lib``, ``alkaid_rob_ff.lib``
     - Timing models of the functional mode at SS and FF.
   * - ``alkaid_rob_shift_ss.lib``, ``alkaid_rob_shift_ff.lib``
     - Timing models of the shift mode at SS and FF, written with ``scan_en`` held at the scan flip-flops.
   * - ``alkaid_rob_func.sdc``, ``alkaid_rob_shift.sdc``
     - The block's constraints of each mode, written back by the timer. The port delays name the register
       clock pin that stands at the mean arrival at SS
       (``u_fifo_10.g_entry[5].entry[8]$_DFF_P_/CLK`` for ``core_clk`` and
       ``u_csr_bridge.rdata_q[26]$_DFFE_PP_/CLK`` for ``reg_clk``). The shift view holds ``scan_en`` at
       the scan flip-flops (see Port timing).
   * - ``alkaid_rob_scan.stil``
     - The scan chains in STIL (see Scan chain description).

``make views-check`` reads the views back with the tools that the chip uses for them and compares them with
the routed layout. It fails on an error, and on a warning while a view is read. It runs these checks:

- The pin check holds every pin of the LEF to the routed DEF, with the same layers and shapes.
- The GDS read-back holds the outline, the pin shapes and labels and every placed cell of the GDS to the LEF
  and the DEF, and checks that each pin has metal under it (see Pins).
- The abstract read-back places four copies of the LEF in a small top, counts the free chip tracks in the
  reserved openings and the pins off their tracks, and routes one net over two copies on M7 and two nets
  into a copy (see Placement).
- Each of the four timing models is read in OpenSTA in a small top, which counts its arcs and times one
  input and one output of each clock.
- The netlist, the SPEF and the constraint view are read together in OpenSTA, in functional mode at SS and
  FF and in shift mode at SS. The check fails on a loaded net whose parasitics are missing or partial, and
  times one path from an input and one to an output.
- The clock tree paths of the functional models must equal the earliest and latest register of the netlist,
  timed with the mode's derates, within 0.5 ps at SS and FF.
- ``make model-compare`` compares every port of the four models with the netlist (see Timing models and
  derates).

Re-measured on the layout of runs/signoff-04, ``make views-check`` passed every one of these. The scan
description is checked apart, by ``make check-scan-stil``.

Timed simulation of the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the chip's own timed simulation take the netlist view ``alkaid_rob.v`` with the SPEF view of each corner,
and write the delay file with your timer from them and the cells' and SRAMs' Liberty files at your corners.
Write the arcs that timing leaves out, set and reset to output among them, so that a reset's assertion is
timed. The SRAMs have typical-only views, so time them at their pins from those views and count what they
give as estimates. Give the netlist a precision finer than 1 ps (this project uses 10 fs), because some
wires from output buffers to ports are shorter than 0.5 ps.

Turn off exactly these checks, which meet a signal from the other clock or from a reset port on purpose,
and keep every other check on, negative limits included:

.. list-table:: Checks turned off in a timed simulation
   :header-rows: 1

   * - First stage in the netlist view
     - Checks
   * - ``u_csr_bridge.u_request_sync.first_stage$_DFF_P_``
     - setup and hold of ``D``
   * - ``u_csr_bridge.u_acknowledge_sync.first_stage$_DFF_P_``
     - setup and hold of ``D``
   * - ``u_core_reset.first_stage$_DFF_PN1_``
     - recovery and removal of ``SETN`` (and of ``RESETN``, tied high)
   * - ``u_reg_reset.first_stage$_DFF_PN1_``
     - recovery and removal of ``SETN`` (and of ``RESETN``, tied high)
   * - ``u_csr_bridge.u_core_reset_sync.first_stage$_DFF_PP1_``
     - recovery and removal of ``SETN`` (and of ``RESETN``, tied high)

Two kinds of violation are expected at SS with the layouts as they are (runs/gls-01). In the cycle in which
``core_rst_n`` falls, setup checks can fire on registers and clock gates that use the synchronized core
reset in their next state, such as the clock gates of ``u_fifo_14``, since the reset's assertion reaches
them at any time. Their values are taken again at the next edges while the reset stays low. In functional
mode, chain 7's lockup latch drives the scan input of the first ``reg_clk`` flip-flop of the chain
(``u_csr_bridge.rdata_q[31]`` on the compact layout, ``rdata_q[23]`` on the grade) from ``core_clk``, and
the cells' scan-input check fires where the latch moves within the setup time of a ``reg_clk`` edge. With
``scan_en`` low that flip-flop takes ``D``.

Timing models and derates
~~~~~~~~~~~~~~~~~~~~~~~~~

Four timing models come with the block, ``alkaid_rob_ss.lib`` and ``alkaid_rob_ff.lib`` of the functional
mode and ``alkaid_rob_shift_ss.lib`` and ``alkaid_rob_shift_ff.lib`` of the shift mode. Each holds the one
cell ``alkaid_rob``, so you choose the file by mode and corner and keep your netlist.

Every arc of a model carries the block's own on-chip variation (5% on cells and wires, 10% on the SRAMs) as
flat timing of the block with its constraints does. The setup and hold arcs hold a late data path against
an early clock path, the late and early clock-to-output arcs are late or early throughout, and the minimum
and maximum clock tree paths are the earliest register at the early derate and the latest at the late
one. A derate applied to the model afterwards cannot do this, because no single factor on a check arc
reproduces the difference of a late and an early path. Apply your own derates as usual, then set exactly
these on every instance of the block, so that the block's variation is not counted twice:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells INSTANCE]
   set_timing_derate -late -cell_delay 1.0 [get_cells INSTANCE]
   set_timing_derate -early -cell_check 1.0 [get_cells INSTANCE]
   set_timing_derate -late -cell_check 1.0 [get_cells INSTANCE]

Your net derates still apply to your wires up to the block's pins. If you time the block flat, the same
lines leave its cells as they are, because OpenSTA applies an instance's derate to that instance alone and
not to the cells below it. The block's cells then need your 5% and the SRAM cells the 10% of the block's
constraints.

The layout tool writes the check arcs with the derates, but the clock-to-output arcs and the clock tree paths
without them. ``flow/adjust_timing_view.tcl`` scales those tables by 1.05 and 0.95 in the session that writes
the model, and the second line of each file says so. The same script raises the setup arcs of ``core_rst_n``
and ``reg_rst_n`` by the clock insertion that their 1.25 ns bound leaves out (211.3 and 47.6 ps at SS, 135.1
and 31.4 ps at FF, in ``make views`` on the layout of runs/signoff-04), because the writer counts every check
from the clock pin. A bound of 1.25 ns with ``-ignore_clock_latency`` from your reset driver then reads as the
block's own, and a reset timed as a synchronous input reads pessimistic by that insertion.

Compared port by port with the routed netlist and its SPEF at the same corner and mode, with a 20 ps ramp
at the inputs, no arc of the four models is more than 0.72 ps optimistic (``make model-compare``, re-measured
on the layout of runs/signoff-04). The check arcs of the ingress ports read up to 6.7 ps pessimistic at SS,
and 14.6 ps in shift mode, because the layout tool's timer, which writes them, times some complex gates
(``AO32x1``) slower on late paths and faster on early ones than OpenSTA does.

With a ``BUFx4_ASAP7_75t_R`` at each input, your timer reads up to 14.3 ps more hold slack at ``scan_in[2]``
at SS (8.3 ps at FF) from the model than from the netlist, because it sees the pin as a lumped 24.8 fF load,
while flat timing drives the wire's RC network. The ``scan_in`` pins have the longest input wires of the
block. Leave 15 ps of hold margin on your paths into ``scan_in``, or time them flat.

The clock tree paths count from an ideal edge at the clock pin and carry the derates. They are not the
insertion of the Clocks tables, which has a ``BUFx4_ASAP7_75t_R`` at the pin and no derates, so balance your
clocks to the mean arrival given there.

.. csv-table:: Clock tree paths of the timing models, make views-check, re-measured on the layout of runs/signoff-04
   :header: "Clock", "SS, min and max", "FF, min and max"

   ``core_clk``, 210.5 and 280.0 ps, 130.4 and 175.6 ps
   ``reg_clk``, 47.1 and 56.8 ps, 30.7 and 37.4 ps

The shift models were written with ``scan_en`` held at the scan flip-flops' ``SE`` pins rather than at its
port, because the timer passes no clock edge through a clock gate whose test enable is a constant 1. They
time both ends of all eight chains. In the shift models ``scan_en`` also has setup and hold arcs against
``core_clk``, the clock gates' checks on their test enable, which the block's constraints give no budget
and which were not compared with the netlist. The model writer leaves out path exceptions with
``-through`` or ``-to``, which are the bounds on the crossings between the two clocks, so a model may be too
tight there.

900 MHz speed grade
-------------------

The 900 MHz speed grade runs register map revision 2 with ``core_clk`` at 900 MHz. It has the die, core,
rows and every pin of release 1.1 (name, layer, shape and place), so you place it in the same spot and
route to it as to release 1.1 or 1.2. Sign-off's frozen check holds its ports, pins, pin order and outline
to release 1.1's DEF, and ``make grade-check-abstract`` compares its LEF abstract and DEF with release
1.1's (runs/grade-03). Its hand-off views come from ``make grade-views`` in build/g900/views, with the same
file names and the same cell name ``alkaid_rob``, so a chip library holds the views of one grade. Its inside
is a layout of its own, so the metal-only changes of release 1.2 do not apply to it, and it has base layers
of its own.

.. list-table:: What differs between the grades, sign-off of runs/grade-03 against runs/signoff-06
   :header-rows: 1

   * - Item
     - Release 1.1 and 1.2
     - 900 MHz grade
   * - ``core_clk`` period
     - 1,250 ps
     - 1,111 ps
   * - port delays of the ingress, egress and register ports
     - 650, 450 and 2,000 ps
     - the same
   * - bound on the crossings and on ``core_rst_n`` and ``reg_rst_n``
     - 1,250 ps
     - 1,111 ps
   * - ``scan_in`` and ``scan_out`` in functional mode
     - 625 ps each way
     - 555 ps each way
   * - register map
     - revision 1 (1.1), revision 2 (1.2)
     - revision 2
   * - setup at SS, hold at FF (sign-off)
     - +134.0 ps, +10.8 ps (1.2)
     - +80.0 ps, +10.3 ps
   * - mean ``core_clk`` arrival at the registers, SS (sign-off)
     - 254.1 ps
     - 244.7 ps
   * - ``core_clk`` insertion and skew at SS over flip-flops and macros (``scripts/clock_report.tcl``)
     - 278.5 ps and 33.9 ps
     - 271.5 ps and 31.4 ps
   * - workload power, of which SRAMs, and leakage at TT (estimate)
     - 118.9 mW, 102.2 mW, 2.86 mW
     - 133.4 mW, 114.7 mW, 2.86 mW
   * - static drop per rail (estimate)
     - 1.55%, with 1.5 and 2.5 mW a macro
     - 1.74%, with 1.69 and 2.82 mW a macro
   * - SLVT share of the cells
     - 0.9%
     - 1.0%
   * - flip-flops on the scan chains
     - 15,830 (the nine of revision 2 on none)
     - 15,839, every flip-flop but the reset synchronizers'
   * - spare cells
     - 900 in 30 clusters
     - 912 in 30 clusters, the three nearest ``u_csr`` with two ``XOR2x1``, two ``XNOR2x1`` and four
       ``DFFHQNx1`` each

The power figures come from sign-off's workload run at each grade's period, and the SRAMs' share adds the
specification's full-load figures of each grade to their Liberty power. The workload moves the same
fragments per cycle at both grades, so the power grows with the clock. Leakage is the same because the
grades use the same cells and almost no SLVT.

Timing models
~~~~~~~~~~~~~

The grade's models are written and compared with its routed netlist exactly as release 1.1's
(``make grade-views``, ``make grade-views-check``, ``make grade-model-compare``). Balance your clocks to
the grade's mean arrival above, not to release 1.1's. Each ``scan_in`` pin drives one ``BUFx2_ASAP7_75t_L``
at the pin, so the pin is one cell input, and the wire to the chain's first flip-flop is inside the model.
With a ``BUFx4_ASAP7_75t_R`` at each input, the model's hold at ``scan_in`` reads 0.16 to 0.37 ps less
slack than flat timing at SS, and 0.09 to 0.23 ps less at FF (``make grade-model-compare`` on the layout of
runs/grade-03), so the 15 ps of hold margin that release 1.1 asks for at ``scan_in`` is not needed with
this grade.

Scan
~~~~

Revision 2's nine flip-flops are scan flip-flops in this grade and stand in the chains with the rest. The
eight chains hold 1,980 flip-flops each but chain 7, which holds 1,979 with the lockup latch ahead of its
``reg_clk`` flip-flops. Chains 0 to 6 do not invert, and chain 7 does. The grade's own scan description is
``build/g900/views/alkaid_rob_scan.stil``, and its order differs from release 1.1's.

Registers
~~~~~~~~~

At 900 MHz a ``reg_clk`` cycle holds 4.5 ``core_clk`` cycles. The edges of an ingress opening write counted
from the ``reg_clk`` edge that takes the request are those of release 1.2, and ``in<N>_ready`` is high no
later than ``csr_ack`` for a write taken at or after the 114th ``core_clk`` edge after ``core_rst_n`` rises
(doc/interface.rst, Opening the ingress ports).

Compact layout
--------------

The compact layout is revision 3 at 800 MHz in a die of 195.48 x 147.69 um (28,870.4 um²), 17% smaller than
the 800 MHz block's, for the chip's four egress pipes. Its ports, their edges, layers and order are release
1.1's, at positions of their own, so you route to it as to release 1.1 with the pins moved. Sign-off's frozen
check holds its ports, edges and pin order to release 1.1's DEF, and ``make compact-check-abstract-order``
compares its LEF abstract with release 1.1's: every pin on the same edge and layer, and every edge in the
same order (runs/compact-03). Its hand-off views come from ``make compact-views`` in build/compact/views,
with the same file names and cell name as release 1.1's, so a chip library holds the views of one layout.

The compact layout and release 1.4's layout at 800 MHz both carry register map revision 3, and ``ID`` reads
0x524F4203 on both. Their register map, interface and bench are the same. The inside of
the compact layout is a layout of its own, so the metal-only changes of releases 1.2 and 1.4 do not apply to
it, and its spare cells are its own (942 in 30 clusters, the three nearest ``u_csr`` with extra
``NAND2x1``, ``NOR2x1``, ``OAI21x1``, exclusive OR gates and flip-flops).

.. list-table:: Outline, runs/compact-02
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 195.48 x 147.69 um (28,870.4 um²)
   * - core
     - x 2.16 to 193.32, y 2.16 to 145.53 (191.16 x 143.37 um)
   * - signal pins
     - 1,606, with release 1.1's shapes on M4, M5 and M7
   * - supply pins
     - ``VDD`` and ``VSS``, 9 and 10 straps on M9, with M8 straps over the core
   * - reserved M7 tracks
     - 764
   * - orientation
     - N or FS only. A copy stands on the chip's tracks with its x origin at a multiple of 0.192 um, and its
       y origin at a multiple of 0.048 um in N and at 0.030 um plus a multiple of 0.048 um in FS (the
       abstract read-back of ``make compact-views-check`` placed two copies of each, with every reserved
       opening on a free chip track and no pin off its track)

.. list-table:: Pins by edge, 6_final.def of runs/compact-02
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
     - y 2.268 to 145.404
     - 0.240 or 0.288 um
   * - south
     - M5
     - ``in8`` to ``in15``
     - 592
     - x 2.268 to 129.516
     - 0.192 or 0.240 um
   * - east
     - M4
     - ``out_valid``, ``out_desc``, ``out_ready``
     - 322
     - y 4.572 to 51.420
     - 0.144 or 0.192 um
   * - north
     - M5, and M7 for ``core_clk`` and ``reg_clk``
     - register port, clocks, resets, scan
     - 100
     - x 6.252 to 97.616
     - 0.432 or 0.480 um on the register port, 0.912 or 0.960 um on the scan ports

The runs of the ingress ports keep release 1.1's order: on the west edge each rises from south to north with
port 0 at the north end, and on the south edge each goes from west to east with port 8 at the west end.

.. csv-table:: Ingress port runs, 6_final.def of runs/compact-02
   :header: "Port", "Edge", "``in<N>_valid`` at", "``in<N>_ready`` at"

   ``in0``, west, y 127.740, y 145.404
   ``in1``, west, y 109.788, y 127.500
   ``in2``, west, y 91.884, y 109.548
   ``in3``, west, y 73.980, y 91.644
   ``in4``, west, y 56.028, y 73.740
   ``in5``, west, y 38.124, y 55.788
   ``in6``, west, y 20.220, y 37.884
   ``in7``, west, y 2.268, y 19.980
   ``in8``, south, x 2.268, x 17.964
   ``in9``, south, x 18.204, x 33.900
   ``in10``, south, x 34.140, x 49.836
   ``in11``, south, x 50.076, x 65.772
   ``in12``, south, x 66.012, x 81.708
   ``in13``, south, x 81.900, x 97.644
   ``in14``, south, x 97.836, x 113.580
   ``in15``, south, x 113.772, x 129.516

The output port rises on the east edge from ``out_valid`` at y 4.572 through ``out_desc[0]`` (y 4.716) to
``out_desc[319]`` (y 51.276) and ``out_ready`` at y 51.420, below the slot SRAMs, so the traffic manager meets
the block on the southern 52 um of the east edge.

.. csv-table:: North edge, west to east, 6_final.def of runs/compact-02
   :header: "Pins", "Layer", "x"

   ``csr_req``, M5, 6.252
   ``csr_write``, M5, 6.732
   ``csr_addr[0]`` to ``csr_addr[11]``, M5, 7.212 to 12.396
   ``csr_wdata[0]`` to ``csr_wdata[31]``, M5, 12.876 to 27.612
   ``csr_ack``, M5, 28.092
   ``csr_rdata[0]`` to ``csr_rdata[31]``, M5, 28.572 to 43.308
   ``reg_rst_n``, M5, 43.740
   ``reg_clk``, M7, 45.392
   ``scan_en``, M5, 47.484
   "``scan_in[k]``, k = 0 to 7", M5, "48.396, 50.316, 52.188, 54.060, 55.932, 57.804, 59.724, 61.596"
   "``scan_out[k]``, k = 0 to 7", M5, "49.356, 51.228, 53.100, 55.020, 56.892, 58.764, 60.636, 62.508"
   ``core_rst_n``, M5, 93.756
   ``core_clk``, M7, 97.616

.. list-table:: What differs from release 1.4 at 800 MHz, sign-off of runs/compact-03 against runs/signoff-09
   :header-rows: 1

   * - Item
     - Release 1.4, revision 3 at 800 MHz
     - Compact layout
   * - die
     - 214.92 x 162.27 um
     - 195.48 x 147.69 um
   * - setup at SS, hold at FF (sign-off)
     - +136.4 ps, +10.8 ps
     - +160.2 ps, +10.6 ps
   * - mean ``core_clk`` arrival at the registers, SS, TT and FF (sign-off)
     - 254.1, 193.6 and 159.6 ps
     - 241.1, 181.1 and 148.1 ps
   * - mean ``reg_clk`` arrival at the registers, SS, TT and FF (sign-off)
     - 72.5, 53.1 and 42.7 ps
     - 72.0, 53.1 and 42.8 ps
   * - ``core_clk`` insertion and skew at SS over flip-flops and macros (``scripts/clock_report.tcl``)
     - 278.5 ps and 33.9 ps
     - 259.1 ps and 23.4 ps
   * - workload power, of which SRAMs, and leakage at TT (estimate)
     - 118.9 mW, 102.2 mW, 2.86 mW
     - 118.7 mW, 102.3 mW, 2.86 mW
   * - static drop per rail (estimate)
     - 1.55%
     - 1.69%
   * - flip-flops on the scan chains
     - 15,830 (the nine of revision 2 on none)
     - 15,839, every flip-flop but the reset synchronizers'
   * - ``scan_in`` pins
     - driven straight into the chains
     - one ``BUFx2_ASAP7_75t_L`` at each pin, as on the 900 MHz grade

Balance your clocks to the compact layout's mean arrival above, not to release 1.1's: its registers see the
clock 13 ps earlier at SS. Its timing models are written and compared with its routed netlist as release
1.1's (``make compact-views``, ``make compact-views-check``), and its own scan description is
``build/compact/views/alkaid_rob_scan.stil``, with eight chains of 1,980 flip-flops but chain 7, which holds
1,979 behind the lockup latch.

Revision 5 in the compact outline
---------------------------------

Release 1.10 carries revision 5, laid out anew from synthesis in the compact outline, and takes the place of
the layouts of releases 1.8 and 1.9. All three read the same ``ID``. Release 1.9 differs from release 1.8 in
the fragment rate when the indexes of each packet are not in order, and release 1.10 from release 1.9 in
dropping a fragment that would open a packet on a sequence that its group holds. Its outline, pins and pin
order are those of release 1.5's compact layout, which sign-off's frozen check holds to that layout's DEF and
``make compact5-check-abstract`` compares in the LEF abstract, so you place it where the compact layout
stands and route to the same pins. ``make compact5-views`` writes its hand-off views under
build/compact5/views, with the same file and cell names. ``ID`` reads 0x524F4205.

Revision 5 changes what the block does with stray fragments, with packets beyond their group's window and
with second packets of a sequence that their group holds (interface specification, Errors), and holds two
fragments a cycle with the indexes of each packet in any order (Sending fragments). Its register map, ports and timing budgets are those of revision 4. Its inside
differs: 17,798 scan flip-flops in eight chains of 2,224 and 2,225 (interface specification, Scan), its own
spare cells, and a ``BUFx4_ASAP7_75t_L`` between the ``scan_en`` port and its loads.

On the 800 MHz layouts of releases 1.1, 1.2 and 1.4 and the compact layouts of releases 1.5 and 1.6,
``scan_en`` drives a buffer and one scan flip-flop's SE pin straight from its port, and sign-off's port buffer
rule fails on it in shift mode (runs/shift-01). Drive ``scan_en`` from a buffer close to
the block on those layouts, as on every port.

``make reset-fall`` times the fall of ``in<N>_ready``, ``out_valid`` and ``csr_ack`` after each reset through
the reset synchronizers' set and clear arcs, at SS with sign-off's late derates, against the interface's 1 ns.
The worst on the released layouts is 646.5 ps after ``core_rst_n`` on revision 4 (runs/reset-01), and on
revision 5's layout of release 1.10 500.1 ps (runs/rev5-03).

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
- In the OpenSTA sessions of ``make port-slack`` the port delays count from a pin that the sign-off
  command's SDC procedure picks among the flip-flops and the SRAM clock pins, while sign-off leaves the SRAMs
  out. Re-measured on the layout of runs/signoff-04 with our own timer script, every pin picked for
  ``core_clk`` is a flip-flop clock pin. In shift mode the pin is picked with the registers behind the clock
  gates clocked, and its offset from the mean over every flip-flop has not been measured. The functional rows time the same first and last links against tighter budgets.
- The scan description was read only by our own parser and simulation. No pattern generation tool read it.
- DRC ran on 75 of the die's 374 windows, as sign-off does for a die of this size.
- ``make model-compare`` compares the slack at every port of the timing models with the netlist, with a
  20 ps ramp and with a ``BUFx4_ASAP7_75t_R`` at each input and 4 fF on each output. Other slews and loads,
  the paths between the two clocks inside the block and the pulse-width and period checks were not
  compared.
- In that comparison the netlist is its own top. In a trial on the layout of runs/signoff-03 (runs/views-03),
  with a top holding one copy and the SPEF read with ``read_spef -path``, OpenSTA left the 1,604 port nets
  partly annotated and dropped their wires (up to 21 fF at a scan input), so flat timing of the chip that way
  needs the port nets annotated by other means. The trial was not repeated on the layout of runs/signoff-04.
- The port delays in the constraint views name reference pins chosen at SS. Sign-off chooses them at each
  corner. Re-measured on the layout of runs/signoff-04 with our own timer script, the ``core_clk`` pin of the
  views stands 0.6 ps before the mean over every flip-flop at FF, and the ``reg_clk`` pin 0.1 ps after it.
- No metal-only change has been made with the spare cells, so their reach and mix rest on ``make spares``
  alone. The spare flip-flops are on no scan chain, so a register added by a fix with them is not scanned.
- The GDS read-back covers the outline, the pins and labels and the placed cells. The wiring, the vias and
  the contents of the standard cells are not compared with the DEF, and the kit's SRAM cells
  (``fakeram7_256x34`` and ``fakeregfile_128x64``) are empty in the GDS, so a DRC or LVS of the chip does not
  see inside the 22 macros. The abstract carries no antenna figures (ASAP7 has no antenna rules).
- A net over the reserved M7 tracks was routed only in the small top of ``make views-check``. In a trial on
  the layout of runs/signoff-01, OpenROAD's global router took such a net round the block instead, so a chip
  routed with OpenROAD may need its own guides to use the reserved tracks.
