grade-03: three near clusters, the grade's sign-off layout
==========================================================

This run rebuilt the 900 MHz grade from the floorplan on (``make grade-model-compare-case``, which rebuilt
the layout because the flow settings had changed, at the settings of commit 0fe66c8) with
``SPARE_NEAR_CLUSTERS = 3``, after the reach miss of runs/grade-02. Synthesis was not rerun. This is the
layout of the grade's sign-off runs and of its release.

Layout
------

The register block's cells have their mean place at 39.7, 145.7 um. Clusters 25, 24 and 19 (grid cells
16.4, 21.4 and 48.0 um from it) hold 2 ``XOR2x1``, 2 ``XNOR2x1`` and 4 ``DFFHQNx1`` each, and cluster 26,
next at 51.5 um, keeps the release's mix. ``make grade-spares``: 912 cells in 30 clusters, every standard
cell within 53.9 um of a cluster (limit 55 um), PASS.

===============================  =========  ===============  ============  ===============
Figure                           placed     clock tree       global route  final
===============================  =========  ===============  ============  ===============
parasitics                       estimated  estimated        estimated     extracted
setup WNS at SS                  +78.2 ps   +48.2 ps         +70.4 ps      +76.4 ps
setup TNS at SS                  0          0                0             0
hold WNS at SS                   +27.4 ps   +22.4 ps         +26.9 ps      +27.2 ps
hold WNS at FF                              +10.2 ps         +10.2 ps      +10.4 ps
core_clk insertion / skew at SS             277.4 / 29.8 ps                271.5 / 31.4 ps
cells                            56,498     59,475           60,253        60,601
SLVT share                       1.7%       0.9%             1.0%          1.0%
utilization                      52.9%      53.9%            54.1%         54.1%
edges short of tracks                                        0
router violations                                                          0
===============================  =========  ===============  ============  ===============

Global routing left 28 gcell edges over the router's derated capacity and none short of tracks. The hold
ECO read +9.1 ps at FF before its repair and added or changed 373 cells. The eight ``scan_in`` buffers
stand on the row under their pins, from 61.65 to 78.12 um along the north edge.

=======================================  =========  =========  =========
Budget class (setup at SS)               grade-01   grade-02   grade-03
=======================================  =========  =========  =========
ingress input to FIFO register           +43.9 ps   +78.1 ps   +81.8 ps
register to ``in<N>_ready``              +85.8 ps   +109.9 ps  +120.8 ps
``out_ready`` to register                +180.1 ps  +119.6 ps  +188.5 ps
register to ``out_valid``, ``out_desc``  +141.1 ps  +137.7 ps  +146.1 ps
slot SRAM read to register               +488.9 ps  +580.5 ps  +483.8 ps
context update into its SRAM             +135.8 ps  +133.2 ps  +101.9 ps
group update into its SRAM               +72.1 ps   +100.9 ps  +106.0 ps
release byte count                       +87.8 ps   +90.9 ps   +127.4 ps
=======================================  =========  =========  =========

The worst path is an ingress count, ``in11_valid`` into ``u_fifo_11.count[2]``, with 81.8 ps in hand at the
flow's report.

Sign-off
--------

``make grade-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 0fe66c8 (44 min for sign-off, then the
own checks) wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

   figures: ... synth_cells=49156 cell_area_um2=10123 wire_length_um=5.1337e+05 power_mw=133.4 period_ns=1.111
     setup_slack_ns=0.079984 hold_slack_ns=0.010273 timed_endpoints=66490 exceptions=10 ...
   SIGNOFF OPEN alkaid_rob_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record

Slack passed 45 of 45 items in both modes at SS, TT and FF, with +80.0 ps of setup at SS and +10.3 ps of hold
at FF (+27.2 ps at SS). The clocks (sign-off's mean arrival 244.7 ps at SS, skew 32.5 ps), electrical,
exceptions, constraints, placement, routing, grid, drop (1.74%, 12.2 mV), power (133.4 mW, of which
114.7 mW is the SRAMs', and 2.86 mW of leakage), DRC, LVS, equivalence (6 of 6), structure, crossings,
frozen (ports, pins, pin order and outline equal to release 1.1's) and goals all passed. What is open is
run ``test=errors`` alone: the bench, coverage and mutant checks stop on it, and the gate-level check failed
it on both netlists while passing the other 22 items (tb/pending).

Every own check passed on this layout: the floorplan check, yield rules (0, 0 and 0, and 99 trunk nets
with a shape below M6 more than 0.064 um from their pins), clock report (271.5 ps and 31.4 ps), SLVT share
(1.0%), spare report (912 cells, reach 53.9 um), four-state reset check with revision 2's reset bench (650
samples, none unknown), scan shift through all eight chains (15,839 flip-flops), port slack in both modes
at SS and FF and its case, the scan description and its case, the views' read-back and the model comparison
(no arc more than 5 ps optimistic; ``scan_in`` hold with a driven input 0.16 to 0.37 ps pessimistic at SS),
the pin, GDS and model cases, and the abstract comparison with release 1.1 (1,608 pins and 2,771 rows equal)
and its case.
