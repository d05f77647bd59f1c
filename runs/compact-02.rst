compact-02: the compact layout with release 1.1's spare grid
============================================================

The only change from runs/compact-01 is the spare grid, 6 by 5 as in release 1.1 (``SPARE_COLUMNS = 6``,
``SPARE_ROWS = 5``), after the 5 by 4 grid of compact-01 left a cell 65.7 um from the nearest cluster. The
spares are placed before detailed placement, so the run repeats everything from there, with the settings
of ``flow/config_compact.mk`` as committed (``make compact-final NUM_CORES=8``). Synthesis, the floorplan and
global placement are those of compact-01, and their figures repeat.

Stages
------

===============================  ============  ============  ==========  ============  ==========
Figure                           global place  detail place  clock tree  global route  final
===============================  ============  ============  ==========  ============  ==========
setup WNS at SS                  +112.2 ps     +131.5 ps     +141.2 ps   +144.0 ps     +157.8 ps
setup TNS at SS                  0             0             0           0             0
hold WNS at SS                   +11.0 ps      +11.4 ps      +27.2 ps    +27.2 ps      +26.9 ps
hold WNS at FF                                               +9.7 ps     +11.0 ps      +11.0 ps
cells                            55,474        56,456        59,690      60,416        60,832
cell area                        9,758.4 um²   9,862.7 um²   10,228.0    10,283.9      10,315.7 um²
utilization                      63.7%         64.0%         65.4%       65.6%         65.7%
SLVT share                       0.8%          0.8%          1.1%        1.0%          1.0%
overflow edges (derated)         12            19                        23
edges short of tracks                                                    0
router violations                                                                      0
===============================  ============  ============  ==========  ============  ==========

The hold ECO read 10.7 ps at FF and 26.9 ps at SS before its repair, changed 468 cells and routed 931 nets
again, and the router ended without a violation. The layout holds 1,919 port delay cells and 1,920 hold
buffers, against 1,935 and 1,522 on release 1.4's layout at 800 MHz. The tree has 259.1 ps of insertion
delay and 23.4 ps of skew at SS on the final layout with extracted parasitics, 141.3 to 194.2 ps from the
port to the clock gate inputs and 53.1 to 109.5 ps from a gate to its flip-flops.

The spare report on the final DEF passes:

.. code-block:: text

   spare report: 942 cells in 30 clusters, 101.6 um2, 1.55% of 60832 standard cells
   spare report: every one of 59890 standard cells within 49.5 um of a cluster (limit 55 um), farthest u_slot_bank_0.queue[6].entry_address[0][5]$_DFFE_PP_
   spare report: PASS

The three clusters nearest ``u_csr`` are 24, 25 and 18, whose grid cells stand 9.8, 27.6 and 38.5 um from
the block's mean place.

The run was made twice, once in a build folder of its own and once in build/compact with the same settings
and thread count, and both gave the same routed DEF (SHA-256 225cc490...4d37cb3e). The sign-off and the
project's own checks of this layout are in runs/compact-03.
