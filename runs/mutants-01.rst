mutants-01: the three survivors of the mutant check
===================================================

The mutant check of signoff-01 (commit 142266f) caught 27 of the 30 mutants drawn over all modules and 20
of 20 in control logic. Three survived:

.. code-block:: text

   7   rtl/rob_csr_bridge.v:65: u_csr_bridge.acknowledge_reg inverted in '~acknowledge_reg', in the logic of u_csr_bridge.request
   14  rtl/rob_csr.v:161: u_csr.write_counter[0] stuck at 1 in 'write_counter[c] | (counter_increment[c] != 2'd0)', in the logic of u_csr.g_counter[0].counter_enable
   27  rtl/rob_lane.v:91: u_lane_0.kept_valid[1] stuck at 0 in '~kept_valid[1]', in the logic of u_lane_0.load_second

Survivor 7 was a gap in the testbench. Survivors 14 and 27 change no output, and were proved equivalent
with the project's own proofs. The RTL, the mutant draw and the sign-off configuration did not change.

Survivor 7: killed by the reg_reset run
---------------------------------------

During a register-port reset, the mutant drops a request that has passed to ``core_clk`` before its
acknowledge returns, instead of holding it for the whole round trip, and holds it instead once the
acknowledge is back. The next access after the release is then taken up to three ``reg_clk`` edges early
when the reset comes before the acknowledge returns, and late when it comes after. The old section on the
register-port reset only said that the new access starts once the old one has left the crossing, so the
bench had no edge count to hold the RTL to, and its resets were long enough to hide the difference.

The interface specification (section Reset, Register-port reset) now gives the rule in ``reg_clk`` edges:
the port takes requests again at the third edge after ``reg_rst_n`` rises, an access taken before the reset
holds the crossing until edge 7 after the edge that took it, and ``csr_ack`` for the new access rises at the
fourth edge after the edge that takes it. The bench follows the port edge by edge from every register
reset until the first access after it has finished, and fails on any edge where ``csr_ack`` differs. The
``reg_reset`` run adds a short reset at each of edges 1 to 8 of a held read and at edges 1 to 5 of a
dropped write, and now requires a write taken before a reset to take effect. No bench run was added.

The mutation was applied by hand to a copy of ``rtl/rob_csr_bridge.v`` under the build folder, and the
bench was built with Verilator as sign-off builds it. ``test=reg_reset`` failed on the mutant and passed on
the unchanged RTL:

.. code-block:: text

   ERROR at cycle 1832: csr_ack is 0 after reg_clk edge 458, the reset rule gives 1 (access taken at 454)
   ERROR at cycle 1836: csr_ack is 0 after reg_clk edge 459, the reset rule gives 1 (access taken at 454)
   ...
   BENCH FAIL

On the unchanged RTL the short resets at edges 1 to 4 of a read give ``csr_ack`` high after edge 11 of the
old access (new access taken at edge 7), and those at edges 5 to 8 after edges 12 to 15, as the rule gives.

Survivor 14: proved equivalent
------------------------------

The counter's clock gate opens on a write, an increment or reset. With the gate always open, the counter
register loads its own value plus a zero increment on every other edge, so no output can change.
``make mutant-proof-counter`` applies ``tests/cases/mutant_counter_gate_open.patch`` to a copy of
``rob_csr``, synthesizes it, and has the equivalence checker prove the netlist against the patched RTL and
then against the unchanged RTL, with free registers and any power-up of the netlist. Both proofs ended
with exit 0, equivalent. Its failing case, ``make mutant-proof-counter-case`` with the gate closed on
increments (mutant 0 of the draw, which the bench catches), ended with exit 1, not equivalent, as it must.
The checker's own verdict lines are kept in the tools README (Alkaid-ROB tools, section Mutant proofs).

Survivor 27: proved equivalent in the lane's context
----------------------------------------------------

The mutant loads the lane's second input entry when a fragment arrives while both entries are held. That
never happens: ``frag_valid`` comes from the merge and needs ``lane_ready``, and ``lane_ready`` is low from
the edge after the second entry fills, and low in reset. The lane alone is therefore not equivalent, and the
proof takes lane 0 with its merge (``tests/lane_context.v``), whose other inputs are free, so it covers
every use in the design.

The equivalence checker found no relation between the registers for it, so every attempt ended with
exit 2, no answer: on the whole design from any power-up and from reset (about 18 minutes each), and on the
lane context from any power-up, from reset, and with the unreset registers chosen after the reset.
``make mutant-proof-lane-equivalence`` repeats the attempt from reset on the context, which ends in under
three minutes. From any power-up the checker showed a start with both entries held and ``lane_ready``
high, which no run from reset reaches. The proof needs that invariant, which pairing registers does not
give. Yosys and ABC therefore stand in for this proof. ``make mutant-proof-lane`` writes a miter of the
unchanged and the patched context, with the register file models in place of the macros, and ABC's
``dprove`` proves it from a start of zeros, after two-step signal correspondence:

.. code-block:: text

   yosys-abc -c 'read miter.aig; strash; &get; &scorr -F 2; &put; dprove'
   Networks are equivalent.  Time =     8.34 sec

Its failing case, ``make mutant-proof-lane-case`` with the first entry loaded only while held, ended with
``Networks are not equivalent.`` (output asserted in frame 3), as it must. ``make mutant-proofs`` runs all
four in about two minutes.

Result
------

``signoff run signoff/alkaid_rob.toml --only lock,design,bench,coverage,mutants --out build/function -j 4``
at the commit that adds the bench check, and again with the proofs in place, gave the same items both
times:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 285 s
           note: survivor 14 (all): rtl/rob_csr.v:161: u_csr.write_counter[0] stuck at 1 ...
           note: survivor 27 (all): rtl/rob_lane.v:91: u_lane_0.kept_valid[1] stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-01
     - This run
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30, the other two proved equivalent by the proofs above
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - lines and branches covered
     - 100% and 100%
     - 100% (451 of 451) and 100% (250 of 250)
   * - ``reg_reset`` run length
     - 3,512 cycles
     - 4,764 cycles
   * - wall time of the ten bench runs, Verilator
     - 1.5 s
     - 1.7 s

Open points
-----------

Sign-off still lists 14 and 27 as survivors, because its own proof of each ran out of time, and the draw is
unchanged. The lock check was not applicable in this run. The exact counts of the register-port rule hold
with ``core_clk`` at four times ``reg_clk``, so the bench judges them only at a ``core_clk`` period of
1.25 ns, and not across a core reset. The specification still gives the time of an access without a reset
only as about eight ``reg_clk`` cycles. The lane proof rests on the register file models and starts from
zeros, as sign-off's own mutant proofs do. The equivalence checker used about six cores where its job asks
for four.
