shift-01: shift mode timed with scan_en held at the scan flip-flops
===================================================================

This run timed the seven routed layouts of releases 1.1 to 1.7 in shift mode with the shift constraints of
commit 99400d0, which hold ``scan_en`` at the SE pins of the scan flip-flops instead of at its port, and with
``scan_en`` also held at its port as before (``tests/cases/scan_en_at_port.tcl``). The layouts were rebuilt
in a clean working build, and all seven DEFs equal those of runs/signoff-12 (1f245133, b1f2f7a5, a21620cc,
17666b75, 714e1bcf, 225cc490 and 4b91a90e). ``make shift-timing`` reads the views' netlist and SPEF in
OpenSTA, one corner a session, and counts the endpoints with a setup and a hold check.

Cause
-----

Held at its port, ``scan_en`` reaches the test enable of all 105 clock gates, and OpenSTA then passes no
clock edge through a gate, so every flip-flop behind one is unclocked in shift mode. The project's own shift
sessions had worked round this with a case script, but the mode files that sign-off reads still held the
port. Sign-off itself already timed the flip-flops behind the gates: its count of timed endpoints on release
1.1's layout was 66,454 with the old constraints (runs/signoff.csv) and is 66,559 with the new ones, the
difference being the 105 gate enables that ``scan_en`` now reaches as data.

Fix
---

Both shift constraint files hold ``scan_en`` at the SE pins of the scan flip-flops and give the port the scan
inputs' shift budget (0 to 5 ns from the mean clock arrival), since it now reaches the gates' test enables.
The case script is gone: the hand-off shift view and the port-slack sessions take the case from the mode
file. Every sign-off configuration gives ``scan_en`` the same budget under ``[[timing.port]]``.

.. list-table:: Shift mode, our own sessions (make shift-timing), scan_en held at the port and at the flip-flops
   :header-rows: 1

   * - Layout
     - Endpoints with a setup check, port / flip-flops
     - Scan flip-flop pins untimed, port / flip-flops
     - Worst setup at SS (ps)
     - Worst hold at SS, FF (ps)
   * - release 1.1
     - 16,129 / 33,332 of 34,068
     - 16,754 / 0
     - 1,135.9
     - 27.9, 10.9
   * - revision 2 (release 1.2)
     - 16,479 / 33,341 of 34,068
     - 16,752 / 0
     - 1,136.2
     - 27.8, 11.0
   * - revision 3 (release 1.4, 800 MHz)
     - 16,479 / 33,341 of 34,070
     - 16,752 / 0
     - 1,136.2
     - 27.8, 11.0
   * - 900 MHz grade (release 1.3.1)
     - 16,494 / 33,350 of 34,090
     - 16,746 / 0
     - 1,061.8
     - 27.2, 10.4
   * - revision 3 on the grade (release 1.4)
     - 16,153 / 33,350 of 34,092
     - 16,748 / 0
     - 1,061.8
     - 27.2, 10.4
   * - compact (release 1.5)
     - 16,151 / 33,350 of 34,064
     - 16,750 / 0
     - 1,104.4
     - 26.9, 11.0
   * - revision 4, compact (release 1.6)
     - 16,500 / 33,350 of 34,064
     - 16,744 / 0
     - 1,104.4
     - 26.9, 11.0

The worst setup and hold are the same in both forms on every layout, so no path behind a gate is worse than
the worst outside. With the port held, our sessions count a few hundred endpoints more or less between
corners and layouts (16,129 to 16,500), because the reference pin of the port budgets is picked among the
clocked registers only. The untimed counts of the port form were read at SS, and differ by at most six pins at FF.

What failed
-----------

Sign-off's ``--only timing`` on release 1.1's and revision 4's layouts with the new constraints passed slack,
constrained, clocks and exceptions, and failed two items, both on ``scan_en``:

.. code-block:: text

   fail input_delay/shift: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns against the mean clock arrival at SS)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The first is mended by the budget in every configuration. The second is a fault of the layouts: the flow's
port buffering skips an input held by case analysis, and the functional constraints hold ``scan_en`` at 0, so
on the 800 MHz layouts of releases 1.1, 1.2 and 1.4 and on the compact layouts of releases 1.5 and 1.6 the
port drives a rebuffer and one scan flip-flop's SE pin directly (``u_csr_bridge.rdata_q[26]`` on release 1.1).
On the 900 MHz grade's layout the port drives one inverter alone, and the rule passes. The old shift
constraints hid it by holding the port too. The released layouts are kept as they are, and the item stands
in ``signoff/pending`` for each of the five (runs/signoff-13 gives sign-off's verdicts).
Revision 5's layout puts a ``BUFx4`` between the port and its loads (runs/rev5-01).

Sign-off before and after
-------------------------

``signoff run --only slack`` on release 1.1's layout with the old shift constraints, and ``--only timing``
with the new ones, gave the same shift-mode slacks, so nothing behind a gate was worse than what sign-off had
reported:

.. list-table:: Sign-off's shift-mode slack on release 1.1's layout (ns)
   :header-rows: 1

   * - Constraints
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Timed endpoints, both modes
   * - ``scan_en`` at the port
     - 1.1372
     - 1.1954
     - 0.0279
     - 0.0108
     - 66,454 (runs/signoff.csv)
   * - ``scan_en`` at the scan flip-flops
     - 1.1372
     - 1.1954
     - 0.0279
     - 0.0108
     - 66,559

What was not run
----------------

Sign-off with the old constraints was run on release 1.1's layout alone. The full sign-off of every layout
with the new constraints is runs/signoff-13.
