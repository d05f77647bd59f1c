eco-layout-01: spare cell edits of revision 2 on the release 1.1 layout
=======================================================================

This run wired the 182-line edit list of register map revision 2 (``build/rev2/edits.tcl``, SHA-256
``50076d2455a9ea44...``) into the routed layout of release 1.1 with ``make eco-layout eco-layout-case
NUM_CORES=4`` at commit d40b617, 1 min 46 s in all. The edits disconnected 71 pins, connected 110 and
created 39 nets, and left every one of the 171,614 cells in place. 74 nets gained or lost pins: 39 new, 13
that only gained pins and 22 that lost them (the tie nets of the spares and the old inputs of moved
register inputs).

Routing
-------

The touched nets were routed in a session of their own, with every other net held as special wiring. At
M3 both tries routed clean, and the run that routed every touched net anew was taken:

.. list-table::
   :header-rows: 1

   * - Try at top layer M3
     - Router top layer
     - Violations
     - Layers changed
     - Wire of the touched nets on M4 and M5 afterwards
   * - Old wiring kept on the 13 nets that only gained pins
     - M5
     - 0
     - M1 to M5 (9 with the vias)
     - 1,667 um
   * - All 74 nets routed anew (taken)
     - M3
     - 0
     - M1 to M5 (9 with the vias)
     - 0 um

Keeping the old wiring saved little. The router routes a net anew where it has wire above its top layer, so the top layer had to reach M5 for the kept nets, and then the new nets took M4 and M5 too.
Only 2 of the 13 kept their wiring shape for shape; the other 11 lost one to 22 shapes where the branch
joined. Routing anew changes M4 and M5 only by removing the old wiring of 7 nets.

.. list-table:: Wiring of the 74 touched nets against release 1.1 (``compare_wires.rpt``)
   :header-rows: 1

   * - Layer
     - Removed
     - Added
   * - M2
     - 56.23 um, 15 patches
     - 843.12 um, 57 patches
   * - M3
     - 31.50 um, 3 patches
     - 936.52 um, 11 patches
   * - M4
     - 17.11 um, 2 patches
     - 0
   * - M5
     - 56.30 um
     - 0
   * - VIA12, VIA23
     - 152, 139
     - 193, 1,042
   * - VIA34, VIA45
     - 20, 5
     - 0, 0

Checks
------

The vias, cells, pins and supply wiring of the DEF, and the entries of all 62,512 untouched nets, equal
release 1.1 byte for byte. The router's check of the whole spliced layout found 0 violations and 0 wiring
faults. The GDS was merged through the flow's own results folder and holds all 722,346 vias of the DEF.
The stage report of the extracted layout reads as release 1.1 within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Functional mode, ps
     - Release 1.1
     - Revision 2 layout
   * - Setup WNS at SS
     - 131.5
     - 131.5
   * - Hold WNS at SS
     - 27.9
     - 27.8
   * - Hold WNS at FF
     - 10.9
     - 11.0

``signoff run signoff/alkaid_rob_eco.toml --only frozen`` kept ports, base layers, clock tree, pins, pin
order and outline with 0 changes (cells_added, removed, moved and resized 0, nets_rerouted 74), and failed
the nine layer items M1 to M5. The table's ``layers`` names the layers that must stay as they are, so it
holds the very layers that this change is allowed to use. With ``layers`` set to V5 up to Pad in a copy of
the table, the same layout passed all 16 items.

The broken cases of ``make eco-layout-case`` failed as they must: one untouched wire moved a track failed
the wire comparison on that net alone and gave 10 violations and 7 wiring faults, and the same DEF
streamed from another folder kept 64,225 of 722,346 vias in its GDS.

Not checked
-----------

No whole sign-off was run on this layout, so timing, antennas, DRC and LVS rest on the flow's own reports.
The antenna check of the layout tool found no violation on the release or on this layout, but the kit's LEF
may give it no antenna rules to work with.
