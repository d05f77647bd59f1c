reset-01: the outputs' fall after a reset, timed on every layout
================================================================

The interface specification bounds the fall of ``in<N>_ready``, ``out_valid`` and ``csr_ack`` at 1 ns after
``core_rst_n`` falls, and of ``csr_ack`` at 1 ns after ``reg_rst_n`` falls (section Core reset). The outputs
fall through the set and clear arcs of the reset synchronizers, and ``csr_ack`` after a core reset through
two synchronizers in series. The mode constraints bound the reset ports only to the synchronizers' pins,
and OpenSTA leaves preset and clear arcs out of every path unless told, so no timing check covered the bound,
and its figure rested on the timed simulation of two layouts (runs/gls-01).

``make reset-fall`` (commit 99400d0) reads a layout's routed netlist and SS parasitics in OpenSTA with the
preset and clear arcs enabled, drives the inputs with ``BUFx4_ASAP7_75t_R``, loads the outputs with 4 fF,
applies sign-off's late derates of 5% on cells and nets, and bounds the 19 pairs of reset port and output
at 1,000 ps. It fails on a pair over the bound and on a pair without a path. Every layout's own checks run
it. These figures come from the clean working build of runs/shift-01, whose seven DEFs equal those of
runs/signoff-12.

.. list-table:: Worst fall after each reset at SS with late derates (make reset-fall)
   :header-rows: 1

   * - Layout
     - After ``core_rst_n`` (ps)
     - After ``reg_rst_n``, ``csr_ack`` (ps)
   * - release 1.1
     - 515.5 (``out_valid``)
     - 251.4
   * - revision 2 (release 1.2)
     - 515.2 (``out_valid``)
     - 251.4
   * - revision 3 (release 1.4, 800 MHz)
     - 515.2 (``out_valid``)
     - 323.5
   * - 900 MHz grade (release 1.3.1)
     - 473.0 (``out_valid``)
     - 248.1
   * - revision 3 on the grade (release 1.4)
     - 473.0 (``out_valid``)
     - 288.9
   * - compact (release 1.5)
     - 646.4 (``out_valid``)
     - 231.2
   * - revision 4, compact (release 1.6)
     - 646.5 (``out_valid``)
     - 231.2
   * - revision 5, compact (release 1.8, runs/signoff-13)
     - 413.2 (``out_valid``)
     - 222.9

Every layout meets the bound with at least 350 ps to spare. The timed simulation of revision 4 at SS, without
derates, saw the outputs fall at most 608 ps after ``core_rst_n`` (runs/gls-01), against 646.5 ps here for
revision 4 with them.

``make reset-fall-case`` fails the check twice, as it must: with the preset and clear arcs left out it finds
no path for any of the 19 pairs, and under a bound of 100 ps every pair is over it.

.. code-block:: text

   reset fall: FAIL: no path from core_rst_n to in0_ready
   ...
   reset fall: FAIL: 19 problems
   reset-fall-case: the check failed without the set and clear arcs and under a 100 ps bound, as it must

What was not checked
--------------------

The check takes the outputs' slower edge of each arc, not the falling edge alone, so it can only read high.
It does not time the rise after a reset's release, which the interface gives in clock edges, nor the FF
corner. The reset ports' own wires outside the block are the chip's.
