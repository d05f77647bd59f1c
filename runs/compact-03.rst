compact-03: sign-off of the compact layout
==========================================

``signoff run signoff/alkaid_rob_compact.toml --record`` on the layout of runs/compact-02 in the working
build gave SIGNOFF PASS, and its 17 main figures are the compact layout's rows of runs/signoff.csv. The
run took 30 minutes with four jobs, beside the project's own checks and a CI run.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  slack        45 of 45 items passed, 562 s
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1629 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alkaid_rob_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check holds the compact layout's ports, and their edges and order, to release 1.1's DEF.
Mutants: 28 of 30 caught, and 20 of 20 control mutants. The two survivors are the two that every layout of
revision 2 and 3 keeps, a counter-gate and a lane mutant that change no output, and whose proofs ``make
rev3-mutant-proofs`` repeats on revision 3's RTL (runs/mutants-01). Line and branch coverage are 100%.

Figures
-------

==========================================  ==========================
Figure                                      Compact layout
==========================================  ==========================
die, core                                   28,870.4 um², 27,406.6 um²
utilization (sign-off's count, taps in)     65.7%
setup at SS, functional and shift           +160.2 ps, +1,106.4 ps
hold at SS and FF                           +26.5 ps, +10.6 ps
mean ``core_clk`` arrival, SS, TT, FF       241.1, 181.1 and 148.1 ps
mean ``reg_clk`` arrival, SS, TT, FF        72.0, 53.1 and 42.8 ps
clock skew and port skew (sign-off)         23.2 ps, 8.7 ps
wire length, vias                           477,988 um, 658,815
workload power, SRAMs, leakage at TT        118.7 mW, 102.3 mW, 2.86 mW (estimate)
static drop per rail                        1.69%, 11.84 mV (estimate)
DRC and router violations                   0 and 0
==========================================  ==========================

The drop of 1.69% lies inside the plan's estimate of 1.9% to 2.2%, since the macros' share of the current
dominates and their density did not change.

Own checks
----------

Every own check of the compact layout passed in the working build (``make compact-TARGET``):

.. code-block:: text

   check_floorplan: all groups passed
   yield report: no violation of the three yield rules
   clock report: insertion delay and skew of core_clk within their limits
   slvt share: 60832 cells, 3089 LVT, 57109 RVT, 634 SLVT; not counted: fakeram7_256x34, fakeregfile_128x64
   spare report: PASS
   xcheck: PASS: 650 samples of in_ready, out_valid and csr_ack, none unknown, on build/compact/flow/results/asap7/alkaid_rob/base/6_final.v
   scan shift: PASS: 8 chains, 15839 flip-flops, on build/compact/flow/results/asap7/alkaid_rob/base/6_final.v
   port slack: PASS: every port class has a path in func and shift at SS and FF and no slack is negative (csr_addr[0], csr_addr[1] unloaded)
   scan description check: PASS: 8 chains, 15839 cells, on build/compact/views/alkaid_rob.v
   views-check: every view was read back without a fault
   abstract compare: pass, 1608 pins on the reference's edges and layers and in its order (east 322, north 100, south 592, west 592)

The broken cases of the port slack, scan description, LEF pin, GDS, model comparison and abstract order
checks each failed as they must. The GDS case first failed on the compact layout although the read-back
caught both broken pins, because it expected release 1.1's east edge at x 214.92 um; it now matches the
moved pin by its new y alone. The four-state reset check read ``ID`` as 0x524F4203. The yield report counts
116 trunk nets with a shape below M6 farther than 0.064 um from their pins (a count, not a rule).

The equivalence proof of the routed netlist against revision 3's RTL (``make compact-final-equivalence``)
ended equivalent, with all 2,281 compare points proved and none undecided, in 11 seconds.

Not run here: the whole ``make signoff`` from a clean clone (runs/signoff-10) and ``--release``
(runs/release-1.5).
