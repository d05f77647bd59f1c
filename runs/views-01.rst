views-01: hand-off views of the routed block
============================================

Chip integration takes Alkaid-ROB as a hard macro, four instances. This run built its hand-off views with
``make views`` and read each one back with ``make views-check``. It was built from the routed layout of
commit 142266f, the layout that signed off in signoff-01, and will be rebuilt from the final layout.

The final stage's results of that layout (``6_final.odb``, ``6_final.def``, ``6_final.v`` and the merged
GDS) were copied into the build folder of this branch, and make was told with ``-o`` to take the final DEF
as up to date, so that it did not rebuild the flow behind them:

.. code-block:: text

   make views NUM_CORES=4 -o build/final/alkaid_rob.def                  47 s
   make views-check NUM_CORES=4 -o build/final/alkaid_rob.def            3 min 54 s
   make check-lef-pins-case -o build/final/alkaid_rob.def                2 s

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/views/``
     - Size (bytes)
     - Contents
   * - ``alkaid_rob.gds``
     - 99,799,844
     - the merged layout, a copy of ``build/final/alkaid_rob.gds``
   * - ``alkaid_rob.lef``
     - 281,673
     - abstract, 214.92 x 162.27 um, 1,608 pins
   * - ``alkaid_rob.v``
     - 10,159,294
     - routed netlist without tap, fill and decap cells, 83,893 instances
   * - ``alkaid_rob_ss.spef``, ``alkaid_rob_ff.spef``
     - 85,839,742 each
     - extracted parasitics of 86,051 nets
   * - ``alkaid_rob_ss.lib``, ``alkaid_rob_ff.lib``
     - 4,159,895 and 4,176,621
     - timing models of the functional mode
   * - ``alkaid_rob_func.sdc``, ``alkaid_rob_shift.sdc``
     - 738,525 and 738,140
     - constraints of each mode, 4,856 and 4,844 lines

ASAP7 has one set of extraction rules, so the SS and FF files are the same extraction, and the FF file is
a copy. The extraction differs from the flow's own ``6_final.spef`` only in the last printed digit of 112 values.
The netlist equals the flow's ``6_final.v`` apart from its header line.

Abstract
--------

The layout tool's ``write_abstract_lef -bloat_occupied_layers`` wrote the abstract, and
``flow/write_abstract.tcl`` changed three things in it. The M8 straps were added to the VDD and VSS pins,
beside the M9 straps that the grid had made pins. The whole-die blockage on M7 was replaced by 840 strips,
which leave each reserved track open by one wire and the layer's spacing on each side, with a design-rule
width of one wire. The blockages on M8 and M9 were removed, because those layers hold nothing but the
supply pins. Before writing, the script checked that all 16,885 M7 shapes of the block keep the spacing
that their own width needs from a wire on a reserved track, and that every shape on M8 and M9 lies in a
supply strap.

.. list-table::
   :header-rows: 1

   * - Item
     - Abstract
   * - signal pins
     - 1,606, 914 on M4 (west and east edges) and 692 on M5 (north and south edges)
   * - supply pins
     - VDD with 10 shapes on M9 and 14 on M8, VSS with 11 on M9 and 15 on M8
   * - blockages over the whole die
     - M1 to M6, and the six threshold-voltage implant layers
   * - blockages on M7
     - 840 strips, ``DESIGNRULEWIDTH 0.032``, leaving 840 openings, 0.096 um wide inside the block
   * - blockages on M8, M9 and the cut layers
     - none

``scripts/check_lef_pins`` found every pin of the routed DEF in the LEF, with the same layers and shapes,
the M8 and M9 supply stripes included. On the case made by ``tests/cases/lef_pins_broken.sed`` it failed
as it must:

.. code-block:: text

     pin csr_req: (8.304 162.186 8.328 162.270) on M4 in the LEF, on M5 in the DEF
     pin out_valid: moved on M4, (214.836 1.296 214.920 1.320) in the LEF, (214.836 6.096 214.920 6.120) in the DEF
   FAIL: 2 differences between the LEF's pins and the DEF's

The router read the abstract and a small top with four copies, two in N and two in FS, on the platform's
tracks. Every copy had a free chip M7 track in each of its 840 openings and no pin off its track. A net
from the south to the north edge of the top ran 374.4 um straight on M7 over two copies, and two nets
reached a west pin on M4 and a south pin on M5 from the die's edge, with no routing violation.

The placement grid follows from the tracks. A copy in N or FS stands on the tracks where its x is a
multiple of 0.192 um (the common pitch of M5 and M7) and its y puts the M4 pins on the 0.048 um grid. A copy
flipped left to right (FN or S) has no such place, because the block's width of 214.92 um is no whole
number of 0.192 um. Its M5 pins and its reserved tracks cannot stand on chip tracks together, so the four
instances must be placed in N or FS.

Timing models
-------------

Each model was written in a session of its own, with only that corner's libraries loaded, from the
functional mode's SDC with the ``set_driving_cell`` line taken out. Both models hold 1,223 setup, 1,221
hold and 756 clock-to-output arcs (378 outputs, late and early), with period and pulse-width checks and the
minimum and maximum clock tree path of both clocks. The figures below were read back in a small top
through ``sta``, with zero input slew, a 4 fF load on the outputs and the clock edge at the block's pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` insertion, earliest and latest register
     - 215.0 and 256.6 ps
     - 137.7 and 165.5 ps
   * - ``reg_clk`` insertion, earliest and latest register
     - 48.4 and 52.9 ps
     - 31.2 and 34.5 ps
   * - ``in0_valid`` setup and hold
     - 121.4 and 99.2 ps
     - 38.4 and 84.1 ps
   * - ``out_valid`` clock to output, late and early
     - 666.0 and 361.1 ps
     - 407.6 and 208.1 ps
   * - ``csr_req`` setup and hold
     - 345.0 and -61.5 ps
     - 160.3 and -19.8 ps
   * - ``csr_ack`` clock to output, late and early
     - 269.4 and 216.4 ps
     - 136.3 and 112.2 ps

The clock insertion of both models equals that of the routed netlist with the same SPEF at the same
corner, timed without derates or a driving cell, within 0.1 ps. ``views-check`` holds them to 0.5 ps, so a
fast model written with the slow corner loaded would fail it.

By hand, the four port arcs of the SS model were also timed on the netlist, to find which derates the
models contain. The clock-to-output arcs equal the netlist's without derates (666.0 against 666.0 ps for
``out_valid``), while the setup of ``in0_valid`` equals the netlist's with the mode's 5% derates (121.4
against 121.2 ps, and 95.2 ps without). The check arcs therefore carry the block's derates, and the delay
arcs and clock tree paths take the chip's own. The hold of ``in0_valid`` is 99.2 ps in the model against
92.9 ps flat with derates, and that 6 ps was not explained.

Constraints
-----------

Each mode's SDC was read on the routed block at SS with the extracted parasitics and written back by the
timer. The port delays now name the register clock pin that the SDC procedure chose as the mean arrival
(``u_fifo_12.g_entry[5].entry[22]$_DFF_P_/CLK`` for ``core_clk`` and ``u_csr_bridge.rdata_q[29]$_DFFE_PP_/CLK``
for ``reg_clk``), and neither file sources the procedure any more.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - View
     - Tool and check
     - Result
   * - LEF
     - ``scripts/check_lef_pins`` against the routed DEF
     - PASS, 1,608 pins
   * - LEF
     - the router, four copies placed and three nets routed
     - 840 of 840 openings free on each copy, 0 violations
   * - Liberty, SS and FF
     - ``sta``, one copy in a small top
     - read without a warning, all four port paths timed
   * - Liberty against netlist
     - ``sta``, clock insertion at SS and FF
     - equal within 0.1 ps
   * - netlist and SPEF, SS and FF
     - ``sta``, link, functional SDC, ``read_spef``
     - 0 loaded nets unannotated, port paths timed
   * - SDC, functional
     - ``sta`` on the routed netlist, SS and FF
     - no warning
   * - SDC, shift
     - ``sta`` on the routed netlist, SS
     - no warning

``report_parasitic_annotation`` lists 136 drivers without parasitics at both corners. All of them drive a
net without a load, so they get no wire: 110 unused SRAM read-data bits, 20 adder carry outputs and six
repair buffers. With the functional SDC the SS paths from ``in0_valid`` and to ``out_valid`` had 169.0 and
316.0 ps of setup slack and 122.6 and 119.4 ps of hold slack, and at FF 357.4, 491.5, 49.8 and 54.0 ps.

What was not checked
--------------------

- The models cover the functional mode alone. The model writer warned that it leaves out path exceptions
  with ``-through`` or ``-to``, which are the bounds on the crossings between the two clocks, so a model
  may be too tight there.
- In shift mode the timer leaves every ``core_clk`` register untimed, because the clock gates have their
  test enable held at 1. The shift SDC was read without a warning, but only ``reg_clk`` port paths
  (``csr_req`` and ``scan_out[7]``) were timed with it.
- Only four port arcs were compared with the netlist, by hand. The automated comparison covers the clock
  insertion alone.
- The SRAMs have typical-only views, so every model arc through an SRAM is an estimate.
- The port delays in the SDC views name the reference pins chosen at SS. Sign-off chooses them at each
  corner, and the FF choice was not compared.
- The GDS view is the flow's merged layout, which sign-off's DRC and LVS checked in signoff-01. It was not
  read back here, and the abstract was not compared with it.
- The netlist has no supply connections, so it does not serve the chip's LVS, and the abstract carries no
  antenna figures (ASAP7 has no antenna rules).
- In a trial outside ``views-check``, OpenROAD's own global router took the net over the reserved track
  round the block instead, though the detailed route had no violation. A chip routed with OpenROAD may
  need its own guides to use the reserved tracks.
