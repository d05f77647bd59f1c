gls-01: timed gate-level simulation of revision 4 on the compact layout and revision 3 on the 900 MHz grade
=============================================================================================================

Sources of commit d3cf189, in the working build, whose routed DEFs are release 1.6's (compact revision 4,
4b91a90e...1dc9302b) and release 1.4's (grade revision 3, 714e1bcf...0bc51f93). The method is in
doc/plan.rst, Timed simulation.

.. code-block:: text

   $ make timed-sim NUM_CORES=4 TIMED_JOBS=7        (2 threads a run, 10 min 44 s for both layouts,
                                                     parasitics and delay files already built)
   timed-sim: compact_rev4: timed runs: 10 of 16 as expected
   timed-sim: grade_rev3: timed runs: 3 of 16 as expected
   $ make -k timed-sim-cases NUM_CORES=4 TIMED_THREADS=4      (1 min 38 s)
   $ make timed-annotation-placed; make timed-annotation-case  (20 s each)

Sign-off's parasitics run (``signoff run --only parasitics``) took 5 min 49 s a layout on 4 threads, and
each delay file about 10 s.

Annotation
----------

Every run of a layout read the same counts, at both corners. The tie cells have no timing arc.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells annotated
     - Interconnects applied
     - Cell delays (SS, FF)
     - Checks applied
   * - compact, revision 4
     - 60,220 of 60,220 (634 tie cells without arcs)
     - 203,729 of 203,729
     - 1,157,256, 1,157,438
     - 671,394 of 671,394
   * - grade, revision 3
     - 59,994 of 59,994 (629 tie cells without arcs)
     - 203,197 of 203,197
     - 1,149,048, 1,149,294
     - 671,394 of 671,394

At commit 517de8f the runner also counts the netlist's connections from a driver to a load, from the pin
directions of the cell and SRAM models, and fails where the delay files give another number. Run alone on
both layouts' inputs above (``--annotation-only``, SS and FF) and on the placed compact layout of CI, it
found 203,729 connections on 62,198 nets (compact), 203,197 on 61,996 (grade) and 199,331 on 57,816 (placed),
each equal to its delay files' interconnects.

Each file has 276 empty components, of arcs that can give one output edge only (set and reset to ``QN``),
and the simulator's negative-limit line reads, on the compact layout at SS:
``NTC (31.9) 47865 delayed nets shifted on 16017 instances (max 4553 ticks), 197056 check offsets (95667
looser than their own limit from sharing), 15839 infeasible``.

Three faults of the inputs were found by these counts and mended before the runs below. The netlist copy
first lost the delay file's top-level cell, and with it every interconnect (0 of 203,729 applied). Tie cells
were first counted as unannotated (60,220 of 60,854). On the grade one interconnect was not applied at 1 ps
(203,196 of 203,197): halving the file's interconnects found ``output1768.Y`` to ``in2_ready``, 0.46 ps, and
the same line at 0.56 ps, or with the netlist at 10 fs, was applied. The netlist and cells now run at 10 fs.

Checks turned off
-----------------

``scripts/timed_netlist`` found the five synchronizers in revision 4's and revision 3's RTL and their first
stages in each netlist: ``u_core_reset``, ``u_reg_reset`` and ``u_csr_bridge.u_core_reset_sync``
(recovery and removal of ``SETN`` and ``RESETN`` against ``CLK``), ``u_csr_bridge.u_request_sync`` and
``u_csr_bridge.u_acknowledge_sync`` (setup and hold of ``D``). Each delay file lost 48 timing-check lines and
the cell copies 14 checks, on both layouts.

Port budgets
------------

The wrapper runs the netlist clocks 100 ps plus the ``core_clk`` latency ahead of the bench's. At SS on the
compact layout (latency 241 ps on ``core_clk``, 72 ps on ``reg_clk``) the effective budgets were: ingress
input 0 to 726 ps and output 0 to 650 ps; output port input 0 to 726 ps and output 0 to 526 ps; register port
input 0 to 2,770 ps and output 0 to 4,731 ps, with the outputs shown to the bench 341 ps after each netlist
edge. A first try with a lead of 50 ps failed on the grade, where ``csr_ack`` settles 306 ps after its edge.
The netlist's ``in<N>_ready`` and ``out_valid`` fell at most 608 ps (SS) and 296 ps (FF) after
``core_rst_n``, and ``csr_ack`` at most 427 ps and 89 ps after a reset, against the interface's 1 ns. With the
wrapper's reset view off (``+reset_view=0``), ``test=core_reset`` at FF stopped at the bench's first core
reset: ``ERROR at cycle 2017: in0_ready still high just after core_rst_n fell``, the check 62.5 ps after the
fall, with 13 more ``in<N>_ready`` and ``out_valid`` failing the same check, until the bench stopped at 20
errors. This run was made with the runner of ``make timed-sim`` alone.

Results
-------

.. list-table:: Compact layout, revision 4
   :header-rows: 1

   * - Run
     - SS
     - FF
   * - workload (3,116 cycles, 2,000 fragments and 500 packets a kcycle)
     - pass, 47 s
     - pass, 45 s
   * - errors, ``reg_clk`` from 0.313 ns
     - pass, 165 s
     - pass, 144 s
   * - errors, from 0.869 ns
     - FAIL: 10 setup violations, ``u_csr_bridge.rdata_q[31]``
     - pass
   * - ingress, from 0.313 ns
     - FAIL: 44 setup violations, ``u_fifo_15.g_entry[5].u_gate.u_cell`` and ``u_fifo_14.write_select[0]``
     - pass
   * - ingress, from 0.869 ns
     - FAIL: 80, the same and ``rdata_q[31]``
     - pass
   * - core_reset
     - FAIL: 171 violations on ``u_fifo_15``'s gate, ``u_order.init_address[2..4]``, ``u_fifo_14.write_select[0]``
     - pass
   * - reg_reset
     - FAIL: 392 violations on the same, and the bench line below
     - FAIL: the bench line below
   * - scan shift (2,236 cycles, 258 bits a chain checked)
     - pass, 70 s
     - pass, 76 s

.. list-table:: 900 MHz grade, revision 3
   :header-rows: 1

   * - Run
     - SS
     - FF
   * - workload
     - FAIL: 3 violations, ``rdata_q[23]``
     - pass
   * - errors, from 0.313 and 1.593 ns
     - FAIL: 1 violation on ``rdata_q[23]``; at 1.593 ns ``in_ready rose at edge 7749, expected edge 7748``
     - FAIL: ``same-cycle outcomes: counter write at offset 38, STATUS clear 36, FIRST_ERROR clear 36``
       (and 37, 36, 37)
   * - ingress, from 0.313 and 1.593 ns
     - FAIL: 156 and 155 violations on the clock gates of ``u_fifo_7`` and ``u_fifo_8``; ``in_ready rose at
       edge 2703, expected edge 2702``
     - FAIL: ``in_ready high at edge 764 while CONTROL.ingress_enable is 0``; ``in_ready rose at edge 2830,
       expected edge 2829``
   * - core_reset
     - FAIL: 735 violations; ``core_reset_sweep: read sweep changed its outcome 1 times, first at offset 21,
       expected once at offset 22``
     - FAIL: 2 violations on ``rdata_q[23]``
   * - reg_reset
     - FAIL: 4 violations on ``rdata_q[23]``
     - FAIL: 1 violation on ``rdata_q[23]``
   * - scan shift
     - pass
     - pass

Findings
--------

Core reset assertion. At SS, setup checks fire on clock gates and registers whose next state uses the
synchronized core reset (``u_fifo_15``'s and ``u_fifo_14``'s clock gates and write select,
``u_order.init_address``, ``u_release`` pointers in earlier runs, ``u_fifo_7`` and ``u_fifo_8`` on the grade).
The reset synchronizer asserts its output at once, so that the ports fall with the reset, and that
assertion reaches the next-state logic at any time in the cycle; timing does not follow it through the set
pin. In the ingress runs every one of these violations lies within four cycles of a core reset that the bench
reports, and in the reset runs, whose sweeps assert ``core_rst_n`` without a message, they recur at the
sweeps' period (136,250 ps). A probe of ``u_release.read_pointer[3]`` in an earlier run showed ``D`` falling
2 ps before the clock edge, 800 ps after ``core_rst_n`` fell. The reset stays low for at least four
``reg_clk`` cycles, so the next edges take the reset values again, but a clock gate whose enable moves in its
setup window can pass a short pulse. This is open: mending it needs a design change, such as a core reset
whose assertion is also taken through a flip-flop for the logic that uses it in its next state, as a next
revision.

Chain 7's lockup latch in functional mode. ``scan_lockup_7`` follows ``core_clk`` and drives the scan input
of the first ``reg_clk`` flip-flop of chain 7 (``u_csr_bridge.rdata_q[31]`` on the compact layout,
``rdata_q[23]`` on the grade). The kit's Liberty and cell model check ``SI`` against ``CLK`` also without
their scan-enable condition, so the check fires when the latch moves near a ``reg_clk`` edge. A probe at
3,278,129 ps showed ``SI`` falling 24 ps before ``CLK`` with ``SE`` and ``D`` steady. Sign-off bounds that
path only by the 1,250 ps crossing limit. With ``scan_en`` low the flip-flop takes ``D``, so the value is
right, but the check is not met. Open: holding the latch's output while ``scan_en`` is low would need a
design change.

Edges across the crossing. At SS and FF, offset 12 of revision 4's reg-first both-resets sweep gave
``csr_ack rose 1 times, first at edge 17, the interface gives one rise at edge 10`` and left the write in
register 0x020, where the table's row 1 gives 0. On the grade the core reset sweep changed its outcome one
offset early, and the ingress opening and the error sweeps' same-cycle outcomes came one or two
``core_clk`` edges from the bench's edges at both corners. The bench's edges are those of a netlist without
delay; here a reset or request reaches the far clock's registers up to 0.6 ns later. The interface now says
that a reset within 1 ns before a deciding edge can give the neighbouring row (doc/interface.rst, Core reset
and Both resets). The grade's ingress and error-sweep edges were not traced path by path, and stay open. The same runs of
revision 3's bench on its RTL at 1.111 ns from 0.313 ns show how far they moved: the closing write is taken at
edge 727 and ``in_ready`` is last high at edge 732 on the RTL, five edges later, where the netlist at FF takes
it at edge 758 and holds ``in_ready`` to edge 764, six later. The error sweeps cross at offsets 37, 36 and 36
on the RTL, which the bench accepts, and at 38, 36 and 36 on the netlist at FF; at SS they passed.

Cases that must fail
--------------------

.. code-block:: text

   ss_workload_0.9ns   ss  failed as it must   2.5 s
       61 timing violations on 27 instance checks: u_fifo_0.count[0]$_DFFE_PP_ $setup,
       u_fifo_0.count[1]$_DFFE_PP_ $hold, u_fifo_0.count[2]$_DFFE_PP_ $setup, ...
       (the bench stopped at 20 errors, the first "ERROR at cycle 157: in1_ready is unknown")
   ff_workload_hold    ff  failed as it must   34.4 s
       5250 timing violations on 2 instance checks: u_lane_0.u_context_0.u_macro $hold,
       u_lane_0.u_context_1.u_macro $hold
   ff_scan_hold        ff  failed as it must   51.4 s
       237 timing violations on 1 instance checks: u_fifo_15.read_select[2]$_DFFE_PP_ $hold
   ss_renamed_instance ss  failed as it must   2.1 s
       55843 of 55844 netlist cells annotated

The period case runs ``core_clk`` at 0.9 ns, 350 ps below the period, where sign-off's worst setup path
(``in15_valid`` to ``u_fifo_15.count[2]``, +160.2 ps at 1.25 ns) fails; at 1.0 ns the same run passed, as
the simulation holds the uncertainty and derates in hand. The hold case had to take the inverter
``rebuffer2979`` with the hold buffer ``hold10079``: timed without derates and uncertainty (laypnr, FF),
that path holds 39.1 ps, and the buffer takes 32.0 ps of it, the most of any hold buffer of the layout against
its path's margin. With ``hold10079`` alone made instant, the same run passed (40.4 s, no violation), run with
the runner of ``make timed-sim`` alone. ``rebuffer2979`` also drives ``u_lane_0.u_context_0``,
hence the second macro. The scan case makes ``u_fifo_15.read_select[5]`` instant, which launches the shift
path with the least hold slack (11.9 ps at FF). Chain 7's lockup latch can't fail hold, because ``reg_clk``
(72 ps at SS) reaches the flip-flops after it before ``core_clk`` (241 ps) reaches the latch.

What was not run
----------------

No run drives a reset edge within a setup window on purpose, and none shows metastable values. The SRAM
timing rests on typical-only views. The output and register ports run with budgets tighter than the
constraints, as tabled above, since the bench reads and drives at one instant. Each layout ran 16 runs; the
grade's phases were 0.313 and 1.593 ns, the compact layout's 0.313 and 0.869 ns.
