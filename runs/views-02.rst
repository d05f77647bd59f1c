views-02: hand-off views of the closure layout
==============================================

This run built the hand-off views of the layout of runs/signoff-02 with ``make views NUM_CORES=4`` and read
them back with ``make views-check NUM_CORES=4`` and ``make check-lef-pins-case``, in the working build of
commit 6b385e2. The views and their checks are described in runs/views-01, which built them from the layout
of signoff-01. The read-back of the abstract failed once here, because it still took every signal pin for
M4 or M5, and the clock ports are now on M7. It now takes exactly the two clock ports on M7 and holds them
to the M7 tracks, and passed.

.. list-table::
   :header-rows: 1

   * - File in ``build/views/``
     - Size (bytes)
   * - ``alkaid_rob.gds``
     - 91,231,182
   * - ``alkaid_rob.lef``
     - 281,668
   * - ``alkaid_rob.v``
     - 8,364,038
   * - ``alkaid_rob_ss.spef``, ``alkaid_rob_ff.spef`` (one extraction)
     - 80,510,302 each
   * - ``alkaid_rob_ss.lib``, ``alkaid_rob_ff.lib``
     - 4,175,978 and 4,154,259
   * - ``alkaid_rob_func.sdc``, ``alkaid_rob_shift.sdc``
     - 772,787 and 772,402

.. code-block:: text

   abstract: M7 blocked in 840 strips around 840 openings, M8 and M9 free
   read-back: 1606 signal pin shapes, all on M4 and M5 but the two clock ports on M7
   read-back: a copy in R0 stands on the tracks at x = 0.000 um plus a multiple of 0.192 um
   read-back: a copy in MX stands on the tracks at x = 0.000 um plus a multiple of 0.192 um
   read-back: no x puts a copy in MY with its openings and M5 pins on chip tracks
   read-back: reserved_track routed, 374.4 um on M7
   read-back: 0 routing violations
   read-back: 138 drivers unannotated, 138 of them without a load, 0 in part
   PASS: every pin of the DEF is in the LEF with the same layers and shapes

.. list-table:: Timing models, zero input slew, 4 fF on outputs
   :header-rows: 1

   * - Arc
     - SS
     - FF
   * - ``core_clk`` insertion, earliest and latest register
     - 208.6 and 258.1 ps
     - 131.6 and 163.6 ps
   * - ``reg_clk`` insertion
     - 50.6 and 55.1 ps
     - 33.3 and 36.4 ps
   * - ``in0_valid`` setup and hold at the port
     - 123.6 and 133.3 ps
     - 29.5 and 102.4 ps
   * - ``out_valid`` clock to output, late and early
     - 672.2 and 368.8 ps
     - 389.8 and 211.6 ps

Each model's clock insertion equals the routed netlist's at its corner within 0.1 ps. The port arcs count
from the block's clock port, so they hold the block's insertion delay. ``in0_valid`` needs 133 ps of hold
after the edge at the clock port at SS, because the registers it reaches are clocked 210 to 260 ps after the
edge enters the port. In the chip the clock that launches the input is balanced to that insertion, as the
port budgets assume.

What was not checked is as in runs/views-01: the GDS was not read back, the netlist has no supply
connections, there is no shift-mode timing model, and the SRAM arcs rest on typical-only views.
