rev3-01: revision 3 as a metal-only change on both revision 2 layouts
=====================================================================

This run made revision 3 on the routed layout of release 1.2 (revision 2 at 800 MHz) with ``make
rev3-layout rev3-database`` and on the 900 MHz grade's with ``make grade-rev3-layout grade-rev3-database``,
in the working build at commit ee18fb9, whose base layouts are byte for byte those of release 1.3.1. For each
layout the patched RTL synthesized in under 20 s, the patch was found in about 12 s and mapped and placed on
spares in a few seconds, and the layout step (edits, routing of the touched nets, wire comparison, rule
check, GDS merge, extraction and stage report) took about two minutes on four threads.

The patch
---------

.. code-block:: text

   revision 2's layout:
   find_patch: 3 changed points, 0 inputs of new registers
   find_patch: u_csr.read_data[0]$_DFFE_PP_/D = its layout function xor not eco_patch_17, exact over 20 leaves
   find_patch: u_csr_bridge.request$_DFFE_PP_/D has no difference of up to three nets; its cone is copied
   find_patch: u_csr_bridge.ack_q$_DFFE_PP_/D has no difference of up to three nets; its cone is copied
   find_patch: 8 gates copied from the new netlist, 11 inputs, 3 outputs
   assign_spares: spare_24_ao21x1_1 left out
   assign_spares: 12 spares taken (0 flip-flops) from clusters 18 24 25

   the grade's layout:
   find_patch: u_csr.read_data[0]$_DFFE_PP_/D = its layout function xor not _021217_ & _021220_, exact over 20 leaves
   find_patch: 8 gates copied from the new netlist, 12 inputs, 3 outputs
   assign_spares: 15 spares taken (0 flip-flops) from clusters 24 25

The first attempt read only nets up to M4 and found no patch, because the core reset's synchronizer in
``reg_clk`` drives a net with M5 wire. A later one read ``csr_req`` at its port, and sign-off's port buffer
check failed on it, so the search now reads the buffer's output. On revision 2's layout the router left three
end-of-line violations on M2 between the A2 and B pins of ``spare_24_ao21x1_1`` at every top layer, so that
spare is left out and the next ``AO21x1`` of cluster 24 serves. The plan lists the spares by kind (doc/plan.rst,
Revision 3). Each edit list was applied to its layout's netlist and compared with the new netlist at every
register, SRAM and port input on random patterns: ``the edited layout agrees with the new netlist at every
point`` on both (``make rev3-edits-check``).

Routing
-------

.. list-table:: Touched nets and wiring against the base layout (build/rev3 and build/g900/rev3, final/compare_wires.rpt)
   :header-rows: 1

   * - Item
     - Revision 2's layout
     - The grade's layout
   * - nets touched (new, only gained pins, lost pins)
     - 32 (12, 10, 10)
     - 34 (15, 11, 8)
   * - M2 wire removed, added
     - 75.96 um, 303.09 um
     - 31.12 um, 437.23 um
   * - M3 wire removed, added
     - 31.44 um, 463.23 um
     - 29.19 um, 271.12 um
   * - M4 and M5 wire removed, added
     - 19.40 and 12.72 um, none
     - 52.69 and 21.74 um, none
   * - V3 and V4 vias removed, added
     - 6 and 2, none
     - 31 and 7, none
   * - untouched nets equal to the base layout
     - 62,569 of 62,569
     - 62,096 of 62,096
   * - router and rule check
     - top layer M3, 0 violations, 0 unrouted; 0 violations and 0 wiring faults
     - the same

The touched nets were routed in a session of their own with every other net held, and spliced. M6 to M9 and
V5 to V9 are unchanged, and so are the VIAS, COMPONENTS, PINS and SPECIALNETS sections.

Timing
------

.. list-table:: Before (base layout) and after (revision 3), sign-off's timing
   :header-rows: 1

   * - Figure
     - Revision 2, before
     - Revision 3 at 800 MHz, after
     - Grade, before
     - Grade revision 3, after
   * - setup at SS
     - +134.0 ps
     - +136.4 ps
     - +80.0 ps
     - +79.0 ps
   * - hold at SS
     - +27.9 ps
     - +27.9 ps
     - +27.2 ps
     - +27.2 ps
   * - hold at FF
     - +10.8 ps
     - +10.8 ps
     - +10.3 ps
     - +10.3 ps
   * - ``core_clk`` insertion and skew at SS (``scripts/clock_report.tcl``)
     - 278.5 ps, 33.9 ps
     - 278.5 ps, 33.9 ps
     - 271.5 ps, 31.4 ps
     - 271.5 ps, 31.4 ps
   * - yield rules (clock layers, padding, reserved M7 tracks); trunk nets with a shape below M6
     - 0, 0, 0; 129
     - 0, 0, 0; 129
     - 0, 0, 0; 99
     - 0, 0, 0; 99

The project's own stage report gives the same worst slacks before and after on each layout (setup +131.5 ps
at SS, hold +27.8 ps at SS and +11.0 ps at FF on revision 2's layout; +76.4, +27.2 and +10.4 ps on the
grade's). The paths into the three changed registers (``make rev3-new-paths``), extracted:

.. code-block:: text

   revision 2's layout                                   setup SS    hold SS    setup FF    hold FF
   u_csr.read_data[0] (core_clk)                          279.45     262.32      772.34     129.32
   u_csr_bridge.request (reg_clk)                        2320.08     199.14     2590.37      96.30
   u_csr_bridge.ack_q (reg_clk)                          2660.07      90.15     2754.71      43.37

   the grade's layout
   u_csr.read_data[0] (core_clk)                          300.22     171.97      702.37      75.48
   u_csr_bridge.request (reg_clk)                        2268.17     188.88     2567.49      86.36
   u_csr_bridge.ack_q (reg_clk)                          2622.52     132.30     2733.44      66.63

The sign-off figures are those of the record runs ``signoff run signoff/alkaid_rob_rev3.toml --record`` and
``signoff run signoff/alkaid_rob_900_rev3.toml --record`` on these layouts (SIGNOFF PASS, 29 passed each,
nets rerouted 32 and 34 against the ceiling of 38). The grade's setup moved by 1.0 ps and revision 2's by
+2.4 ps; the hold figures did not move. Every new path holds without a spare buffer or inverter pair. With 200 ps of hold uncertainty on both clocks
the report fails on hold at FF on both layouts, as it must (``make rev3-new-paths-case``). The report had
taken the first clock group's worst path; it now takes the worst over both clocks, and revision 2's figures
(all in ``core_clk``) are unchanged by that.

Own checks
----------

On both layouts ``make rev3-checks`` passed the yield rules, the clock report, the SLVT share, the spare
report, the four-state reset check (650 samples, none unknown), the scan shift (15,830 and 15,839
flip-flops), the views with their read-back and model comparison, the port slack, the scan description and
the abstract against release 1.1's (1,608 pins, 2,771 rows, equal). ``make rev3-equivalence`` proved each
netlist equal to revision 3's RTL (EQUIVALENT, exit 0). ``make rev3-mutant-proofs`` proved the two surviving
mutants equivalent on revision 3's RTL.

A version of the fix that kept the request through a register-port reset inside a core reset failed the
four-state reset check on revision 2's layout (7,307 unknown samples): after power-up, with both resets
low, ``request`` stayed unknown. That version was dropped (doc/plan.rst, Revision 3).
