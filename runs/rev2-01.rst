rev2-01: register map revision 2 as a metal-only change on release 1.1
======================================================================

This run made register map revision 2 on the routed layout of release 1.1 with ``make eco-source eco-synth
eco-patch eco-edits eco-layout rev2-database`` at commit 857dfe8, in the working build whose release 1.1
layout is byte for byte the one that make rebuilds. The patched RTL synthesized in 6 s, the patch was found
in 20 s, mapped onto the spare gates in under a second and placed on spares in 7 s, and the layout step
(edits, routing of the touched nets, wire comparison, rule check, GDS merge, extraction and stage report)
took 1 min 35 s on four threads.

The patch
---------

The simulation of both netlists from the same leaves found 6 changed registers and 9 new ones. Each changed
register was mended by its old input xor a product of existing nets, exact over every assignment of its 15
to 20 leaves:

.. code-block:: text

   find_patch: u_csr.read_data[0]$_DFFE_PP_/D = its layout function xor _021421_ & _021426_, exact over 20 leaves
   find_patch: u_csr.read_data[9]$_DFFE_PP_/D = its layout function xor u_csr.first_index[0]$_DFFE_PP_ & not net5506 & _021426_, exact over 18 leaves
   find_patch: u_csr.ingress_enable$_DFFE_PP_/D = its layout function xor net6187, exact over 15 leaves
   find_patch: 19 gates copied from the new netlist, 30 inputs, 15 outputs
   assign_spares: 42 spares taken (9 flip-flops) from clusters 13 14 18 19 24 25

The mapped patch is 33 gates: 11 ``INVx2``, 7 ``NOR2x1``, 3 ``NAND2x1``, 3 ``OAI21x1``, 2 ``AOI21x1``, 1
``AO21x1``, 4 ``XOR2x1`` and 2 ``XNOR2x1``, with 9 ``DFFHQNx1``. The edit list disconnects 76 pins, connects
118 and creates 42 nets. The plan gives the spares of each cone (doc/plan.rst, Register map revision 2).

Routing
-------

77 nets were touched: 42 new, 15 that gained pins and 20 that lost them (14 tie nets and the 6 old register
inputs). They were routed anew in a session of their own with every other net held as special wiring, clean
with M3 as the top layer, and spliced into the layout.

.. list-table:: Wiring of the touched nets against release 1.1 (build/rev2/final/compare_wires.rpt)
   :header-rows: 1

   * - Layer
     - Removed
     - Added
   * - M2
     - 61.76 um
     - 903.36 um
   * - M3
     - 32.97 um
     - 946.15 um
   * - M4
     - 16.24 um
     - 0
   * - V1, V2, V3 (VIA12, VIA23, VIA34)
     - 125, 135, 16
     - 164, 1,139, 0

Every untouched net entry (62,511), the cells, pins, vias and supply wiring equal release 1.1 byte for
byte. ``signoff run signoff/alkaid_rob_eco.toml --only frozen`` passed 18 of 18 items: ports, base layers,
clock tree, pins, pin order and outline, and V4 to M9 unchanged, with ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=77`` against the ceiling of 93.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2
     - Source
   * - setup at SS, sign-off
     - +134.9 ps
     - +134.0 ps
     - signoff-05, signoff-rev2-01
   * - hold at SS and FF, sign-off
     - +27.9 ps, +10.8 ps
     - +27.9 ps, +10.8 ps
     - signoff-05, signoff-rev2-01
   * - setup and hold into the 15 changed and new registers (SS setup, FF hold)
     -
     - +322.3 ps, +25.2 ps
     - ``make rev2-new-paths``
   * - ``core_clk`` insertion and skew (clock report)
     - 278.5 ps, 33.9 ps
     - 278.5 ps, 33.9 ps
     - ``make check-clock``, ``make rev2-checks``
   * - yield rules (clock layers, padding, reserved M7 tracks)
     - 0, 0, 0
     - 0, 0, 0
     - ``scripts/yield_report``
   * - trunk nets with a shape below M6 more than one M6 pitch (0.064 um) from their pins
     - 129
     - 129
     - ``scripts/yield_report``
   * - SLVT share
     - 0.9%
     - 0.9%
     - ``scripts/slvt_share``
   * - spares used, free
     - 0, 780
     - 42, 738
     - ``make spares``, ``make rev2-checks``
   * - nets rerouted, wire added
     -
     - 77, 1,849.5 um on M2 and M3
     - ``compare_wires.rpt``

The flow's own stage report of the extracted revision 2 layout gives setup +131.5 ps at SS and hold +27.8 ps
at SS and +11.0 ps at FF, against +131.5, +27.9 and +10.9 ps for release 1.1. The worst paths of the block
are not on the change, and the new paths need no hold buffer, so the spare buffers and inverter pairs stay
free.

Checks
------

``make eco-edits-check`` applied the edits to the netlist of release 1.1 and found every register input and
output port in agreement with the resynthesized netlist, and ``make eco-edits-case`` failed at
``CONTROL.ingress_enable`` alone when its edit was dropped. ``make rev2-equivalence`` proved the routed
revision 2 netlist equal to the patched RTL (exit 0, EQUIVALENT, 20 s). ``make eco-mutant-proofs`` proved the
two surviving mutants equivalent on the patched RTL, and their broken cases told apart. ``make rev2-checks``
passed every one of its checks on the revision 2 layout: yield rules, clock insertion and skew, SLVT share,
the spare report with used spares, the four-state reset check (650 samples, none unknown, with the patched
reset bench), the scan shift through all 8 chains and 15,830 flip-flops, the hand-off views with their
read-back, pin and GDS checks and the model comparison, port slack in both modes at SS and FF, and the
scan description, which is byte for byte that of release 1.1.

What failed on the way
----------------------

- The equivalence checker gave no answer (exit 2, no relation between the registers found, 8 min 49 s) on
  the edited netlist while the spare flip-flops kept their spare names. Named after the registers they hold,
  in a copy of the netlist made for the proof, they were proved in 20 s.
- The first patch read nets routed up to M5. Two of them carried M5 wire, which went with their old wiring,
  so M5 and V4 changed too (runs/eco-layout-01). Limiting the patch to nets routed on M1 to M4 cost 3 more
  gates and kept M5 and V4 as released. M1 to M3 alone found no patch, because register outputs that it
  needs carry M4 wire.
- Keeping the old wiring of the nets that only gained pins made the router route up to M5, where the new
  nets took M4 and M5 as well. Routing all touched nets anew changes M4 only by removal.
- The frozen table first listed the layers that the change uses. Sign-off reads ``layers`` as the layers
  that must stay unchanged, so the table now lists V4 to M9.
- The patch's gate order followed Python's string hashing, so two runs could take other spares. A sign-off
  run whose layout was rebuilt from such a second edit list under it was stopped and started again. The
  inputs are now sorted and the hash seed fixed, and three seeds gave the same patch.
- The release's reset bench expects ``ID`` 0x524F4201 and open ports after the clearing, so revision 2 runs a
  patched copy of it. The views' abstract needs the reserved M7 obstructions, which the DEF does not carry,
  so the revision 2 database makes them again with the yield-rule script.

Not checked
-----------

No gate-level simulation with delays was run on the change. No pattern generator has read the scan
description, and the test coverage of the nine flip-flops off the chains was not measured. The spare
buffers and inverter pairs for hold were not needed and so were not tried in a routed change.
