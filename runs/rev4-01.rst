rev4-01: revision 4 as a metal-only change on the compact layout
===============================================================

This run made revision 4 on release 1.5's routed compact layout (DEF 225cc490...4d37cb3e) with ``make
compact-rev4-layout compact-rev4-database`` in the working build at commit e9f8e52. The patched RTL
synthesized with the compact settings, the patch was found in about 15 s and mapped and placed on spares in
a few seconds, and the layout step (edits, routing of the touched nets, wire comparison, rule check, GDS
merge, extraction and stage report) took about two minutes on four threads.

The patch
---------

.. code-block:: text

   find_patch: 4 changed points, 0 inputs of new registers
   find_patch: u_csr.read_data[0]$_DFFE_PP_/D = its layout function xor _021429_ & _021443_, exact over 20 leaves
   find_patch: u_csr.read_data[1]$_DFFE_PP_/D = its layout function xor _021429_ & _021443_, exact over 19 leaves
   find_patch: u_csr.read_data[2]$_DFFE_PP_/D = its layout function xor _021429_ & _021443_, exact over 19 leaves
   find_patch: u_csr_bridge.acknowledge$_DFF_P_/D = its layout function xor _047682_ & _015170_, exact over 4 leaves
   find_patch: 0 gates copied from the new netlist, 7 inputs, 4 outputs
   assign_spares: 6 spares taken (0 flip-flops) from clusters 24 25

The first search read only nets routed on M1 to M3 and found no patch, because one leaf of the ``ID`` decode
carries M4 wire (``_000120_ is a leaf that the layout lacks within the allowed layers``). Reading M1 to M4
found the patch above: the three ``ID`` bits that change from 0x524F4203 to 0x524F4204, and the bridge's
``acknowledge`` without its answer to a request that has dropped. Mapped onto the spare gates, it takes one
``NAND2x1`` and two ``XNOR2x1`` from cluster 24 and one ``INVx2``, one ``NOR2x1`` and one ``XNOR2x1`` from
cluster 25, each at most 11.7 um from its target. Applied to the layout's netlist, the edits agree with the
new netlist at every register, SRAM and port input on random patterns (``make compact-rev4-edits-check``).

Routing
-------

The touched nets were routed with M2 as the top layer first, where the router found no route, and then
with M3, where both tries (old wiring kept and all anew) routed with no violation. The run that kept no old
wiring was taken, since it removes the M4 wire of the decode net instead of adding M4.

.. list-table:: Touched nets and wiring against release 1.5 (build/compact/rev4/final/compare_wires.rpt)
   :header-rows: 1

   * - Item
     - Count
   * - nets touched (new, only gained pins, lost pins)
     - 18 (6, 3, 9), all rerouted
   * - untouched nets identical
     - 62,309 of 62,309
   * - M2 wire removed, added
     - 13.68 um, 91.05 um
   * - M3 wire removed, added
     - 11.75 um, 112.28 um
   * - M4 wire removed, added
     - 12.78 um, none
   * - V1, V2 and V3 vias removed, added
     - 31 and 36, 57 and 195, 16 and none
   * - components, pins, special nets, via definitions
     - identical

The rule check of the spliced DEF found ``0 violations and 0 wiring faults``, and the merged GDS holds all
708,831 vias of the DEF.

Timing and sign-off
-------------------

A sign-off run of the layout checks (``signoff run signoff/alkaid_rob_compact_rev4.toml --only
lock,logic,layout,decks,timing,goals``) passed every check it ran. Its goals check had no bench figures,
because the bench was left out of that run, so its verdict was SIGNOFF FAIL on those three goals alone. The
whole record run is runs/rev4-02.

.. list-table:: Release 1.5's compact layout against revision 4 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.5 (runs/compact-03)
     - Revision 4 (this run)
   * - setup at SS, OCV
     - +160.2 ps
     - +160.2 ps
   * - hold at SS, FF
     - +26.5 ps, +10.6 ps
     - +26.5 ps, +10.6 ps
   * - worst new path, setup at SS and FF
     - none
     - +324.5 ps, +782.4 ps
   * - worst new path, hold at SS and FF
     - none
     - +122.6 ps, +55.4 ps
   * - nets rerouted (ceiling)
     - none
     - 18 (25)
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - spare gates used, cluster 24
     - none
     - 1 ``NAND2x1``, 2 ``XNOR2x1``
   * - spare gates used, cluster 25
     - none
     - 1 ``INVx2``, 1 ``NOR2x1``, 1 ``XNOR2x1``
   * - spares left in clusters 18, 24 and 25
     - 114
     - 108, with no ``XNOR2x1`` left in cluster 24
   * - wire length
     - 477,988 um
     - 478,150 um
   * - core_clk insertion, skew
     - 259.1 ps, 23.4 ps
     - 259.1 ps, 23.4 ps
   * - drop (estimate), power (estimate)
     - 1.69%, 118.7 mW
     - 1.69%, 118.7 mW

The new paths (``make compact-rev4-new-paths``) are those into the four changed registers. With 200 ps of
hold uncertainty the same report fails on hold at FF (-136.6 ps), as its broken case must. No spare buffer
or inverter pair was needed for hold.

Own checks
----------

``make compact-rev4-checks`` passed every check on the revision 4 layout: yield rules 0, 0 and 0 with 116
trunk nets below M6 (a count, as on release 1.5), clock insertion and skew within their limits, an SLVT share
of 1.0%, the spare report with the used spares allowed, the four-state reset check (650 samples of
``in_ready``, ``out_valid`` and ``csr_ack``, none unknown, and ``ID`` read as 0x524F4204 after the
register-port reset), the scan shift of 8 chains and 15,839 flip-flops, the views' read-back, the port slack
in both modes at SS and FF, the scan description check, and the abstract compare against release 1.5's
compact abstract (1,608 pins, 2,729 rows, die and core equal). The routed netlist is equivalent to revision
4's RTL, with all 2,281 compare points proved and none undecided (``make compact-rev4-equivalence``, 8 s),
and the two mutants that sign-off counts as survivors are proved equivalent on revision 4's RTL too
(``make compact-rev4-mutant-proofs``).

The picture is runs/alkaid_rob_compact_rev4_layout.png, with the touched nets in yellow next to ``u_csr``.

What was not run
----------------

The bench, coverage, mutants and gate-level checks of sign-off are in the record run, runs/rev4-02. No
timed gate-level simulation was run.
