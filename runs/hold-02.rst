hold-02: hold repair by endpoint class
======================================

signoff-01 repaired hold at a 40 ps margin after the tree and after global routing, which put 27,727 hold
buffers into a layout of 83,871 cells. This run measured where those buffers went and why, changed the flow
at each cause, and rebuilt the same RTL from placement to the final layout (commit 67208ac, ``make final
NUM_CORES=8``). The tables come from ``make hold-report``, which times a stage's database at FF with
``scan_en`` free and hold checked between the two clocks, as the flow's repair sees it. Each endpoint gets
the class of its worst hold path, and each hold buffer the class of the first endpoint that it reaches.

Causes
------

The 40 ps margin had been chosen because the flow's report of the extracted layout read hold up to 35 ps
worse than sign-off at a few SRAM and port inputs (route-06, route-08). That report timed the routed layout
with no wires at all: the extraction reaches the timer only through a SPEF file, and the report never read
one. Timed with the SPEF read at each corner, the same layout read within 4 ps of sign-off (+18.5 ps against
+14.5 ps at FF). The margin therefore paid for an error of the report, on every path.

Most of the buffers served scan links. The chains were stitched in a serpentine by location, which hops
between leaf buffers and clock gates, so a direct QN to SI link saw the skew of two leaf nets. Before any
repair, scan links read as little as -6.8 ps, 1,041 of them under 10 ps and 8,086 under 20 ps, and at a
40 ps margin nearly every one of the 15,821 links got buffers.

The ingress port bits were the other large class. With the minimum input delay of 0, each bit reached the
same bit of six FIFO entries at -17 to -28 ps, and the repair buffered each entry on its own.

Fixes
-----

- The extracted stage reports and the hold ECO read the extraction through a SPEF file at each corner.
- ``flow/scan_stitch.tcl`` orders each chain by the net on the clock pins, groups along the serpentine, and
  runs again after the tree (``flow/clock_tree_finish.tcl``), so that consecutive flip-flops share a leaf
  buffer or clock gate. Chain lengths and the lockup latch of chain 7 are kept. The scan shift simulation
  passed through all eight chains of the routed netlist (15,830 flip-flops).
- ``flow/port_hold.tcl`` puts ``HB2xp67`` delay cells on each input port net that misses hold at FF, ahead
  of its fanout, while the port keeps 200 ps of setup slack at SS: 1,927 cells on 1,156 ports.
- ``HOLD_SLACK_MARGIN`` is 10 ps before routing. On the routed layout the estimates' error averages within
  1 ps in every class but ``scan_in``, and reaches 11 to 20 ps only at single endpoints, which the ECO
  repairs on extracted wires.
- ``flow/hold_eco.tcl`` repairs hold again on the routed database with its extracted parasitics, at an
  8 ps margin, routes the changed nets again, and the final stage extracts once more.

Hold by class
-------------

Worst hold slack at FF, and hold buffers, after each repair. "Before" is the tree as built, before its
repair, on placement estimates; after global routing the estimates are the router's.

.. list-table:: signoff-01 flow (commit 142266f, margin 40 ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst before tree repair
     - Buffers after tree repair
     - Worst before global-route repair
     - Buffers after global-route repair
     - Worst final, extracted
     - Extracted minus estimated, worst and mean
   * - scan link (SI from a flip-flop)
     - 15,821
     - -6.8 ps
     - 7,328
     - +9.5 ps
     - 22,320
     - +20.8 ps
     - -11.0, +0.2 ps
   * - ``scan_in`` port
     - 8
     - +0.3 ps
     - 6
     - +17.3 ps
     - 12
     - +27.5 ps
     - -18.4, -10.2 ps
   * - ingress port bit
     - 7,122
     - -16.9 ps
     - 4,802
     - +22.2 ps
     - 4,805
     - +36.0 ps
     - -5.0, -0.4 ps
   * - other input port
     - 45
     - +7.7 ps
     - 87
     - +21.1 ps
     - 89
     - +39.9 ps
     - -9.0, +0.1 ps
   * - SRAM pin
     - 1,074
     - -4.7 ps
     - 2
     - +5.2 ps
     - 50
     - +18.5 ps
     - -12.4, +0.9 ps
   * - functional D pin
     - 8,727
     - +9.5 ps
     - 26
     - +18.6 ps
     - 55
     - +26.1 ps
     - -14.8, 0.0 ps
   * - crossing between the clocks
     - 48
     - -91.5 ps
     - 352
     - +41.9 ps
     - 392
     - +60.2 ps
     - -1.3, -0.1 ps

.. list-table:: This flow (commit 67208ac, margin 10 ps, port delay cells, ECO at 8 ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst before tree repair
     - Buffers after tree repair
     - Worst before global-route repair
     - Buffers after global-route repair
     - Buffers after the ECO
     - Worst final, extracted
     - Extracted minus estimated, worst and mean
   * - scan link (SI from a flip-flop)
     - 15,821
     - +5.3 ps
     - 6
     - +7.3 ps
     - 35
     - 49
     - +11.8 ps
     - -17.4, +0.1 ps
   * - ``scan_in`` port
     - 8
     - +4.6 ps
     - 0
     - -1.3 ps
     - 10
     - 16
     - +23.7 ps
     - -18.9, -12.5 ps
   * - ingress port bit
     - 7,158
     - -28.2 ps
     - 0
     - +8.3 ps
     - 529
     - 643
     - +20.3 ps
     - -6.9, -0.3 ps
   * - other input port
     - 46
     - +7.3 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - +12.2 ps
     - -12.8, 0.0 ps
   * - SRAM pin
     - 1,074
     - -3.5 ps
     - 170
     - +13.1 ps
     - 279
     - 340
     - +19.4 ps
     - -19.6, +0.7 ps
   * - functional D pin
     - 8,690
     - +11.4 ps
     - 178
     - +14.4 ps
     - 294
     - 318
     - +20.9 ps
     - -19.1, +0.1 ps
   * - crossing between the clocks
     - 48
     - -80.2 ps
     - 309
     - +18.1 ps
     - 312
     - 312
     - +31.6 ps
     - -1.5, +1.0 ps

The ingress and ``scan_in`` classes also carry the 1,927 port delay cells, which are counted apart from the
hold buffers. The output ports had at least +30 ps before any repair in both flows and got no buffer. The
"before" column of the first table comes from the signoff-01 commit's tree stage run once more with the
database written ahead of its repair. The ``scan_in`` class reads 12 ps worse extracted than estimated on
average: its first flip-flop is reached through a long wire from the north edge that the estimates
underrate. The port delay cells and the ECO cover it.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (routed layout, flow's extraction)
     - signoff-01
     - This flow
   * - standard cells, fill and taps out
     - 83,871
     - 59,391
   * - hold buffers and delay cells
     - 27,727 (33% of cells)
     - 1,680 and 1,927 (6.1% of cells)
   * - cell area
     - 12,254.4 um²
     - 10,191.2 um²
   * - utilization
     - 59.9%
     - 53.7%
   * - hold WNS at FF and SS
     - +14.5 and +47.7 ps (sign-off)
     - +11.8 and +30.4 ps
   * - setup WNS at SS
     - +166.9 ps (sign-off)
     - +147.1 ps
   * - workload power, typical (sign-off)
     - 119.3 mW, 17.0 mW of it standard cells
     - 118.6 mW, 16.3 mW of it standard cells

Sign-off's slack check on this layout (``signoff run --only slack,electrical,clocks,sdc,routing``) passed
45 of 45 items, with hold at +11.6 ps at FF and +30.2 ps at SS, and setup at +150.9 ps at SS. The power
row comes from the whole sign-off of this layout, runs/signoff-02. The hold buffers add little switching,
so the workload power moved by only 0.7 mW.
