First full sign-off of hsc_sg13g2
=================================

The IHP level was carried through the clock tree, global and detailed routing, fill and streaming, and the whole ``signoff run signoff/hsc_sg13g2.toml`` ran on the result (flow at commit 51169c9 with the sign-off configuration of ac5f5b7). The run took 54 minutes on four cores. Its summary is ``excerpts/hsc_sg13g2_first_signoff_summary.txt``.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 16 nets break an antenna rule: net9074 on Metal3 at g_term[0].u_generator.low_ones_i$_DFF_P_/D (ratio 327.48, at most 200.00), ...
   FAIL  slack        29 of 30 items passed
           fail setup/func/slow_1p08V_125C: -0.48279 ns (at least 0), u_sample_reset_sync.third_n$_DFF_P_/Q to g_term[0].u_table.entry[0].entry_gate/GATE; 13 of 7377 endpoints miss, by 2.528 ns in all
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL hsc_sg13g2 (not signed off): 26 passed; failed: antenna, slack, record

Every other check passed: bench, coverage, mutants and gate simulation on both netlists, equivalence with the synthesized netlist and with the RTL, structure, crossings, placement, grid, routing (no router marker), power (36.8 mW on the workload), static drop (0.14%), the kit's DRC (main and extra rules, no marker) and LVS, clocks, electrical limits, the SDC and exceptions, and setup and hold in mode ``shift`` at all three corners.

Setup. All 13 failing endpoints are clock-gate enables that carry the sample reset (``excerpts/hsc_sg13g2_first_signoff_setup.txt``). The gates sit near the root of the ``clk`` tree and are clocked about 1.1 ns before the registers that drive their enables, so the gating check loses that much of the period. The enable net also ends in an ``o21ai_1`` driving 108 fF, which takes 1.43 ns. Both are repair work on the routed database (sizing and buffering the enable nets), not an RTL change.

Antennas. The router's own repair left 16 nets over the ratio, most of them long Metal3 and Metal4 runs into flip-flop inputs. The fix is diodes after detailed routing and another repair pass, as a scripted ECO stage.

Record. ``runs/signoff.csv`` needs one run with ``--record``.

Figures from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - -0.483 / +1.556 / +2.004 ns
   * - hold slack, func, slow / typical / fast
     - +0.223 / +0.111 / +0.043 ns
   * - setup and hold slack, shift, worst corner
     - +16.52 ns, +0.043 ns
   * - clock skew, latency, port skew
     - 0.277 ns, 1.66 ns, 0.177 ns
   * - clock-pin slew at typical
     - 101 ps (limit 150)
   * - placed cells, utilization
     - 49,462, 58.7%
   * - power, static drop
     - 36.8 mW, 0.14%
   * - DRC markers, router markers
     - 0, 0

The utilization after the tree and repair is 58.7%, over the 58% target, so the outline must grow by about 1.2% at RTL freeze.

After the run, the ECO stage (``flow/eco.tcl``, commit 0bde799) read the routed database with parasitics extracted at the slow and fast corners as sign-off scales them. Its starting slack then equalled sign-off's (-0.483 ns). It repaired setup on those parasitics, added antenna diodes and routed the changes. Its own report after the stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.021
   worst slack min 0.042
   tns max 0.000

The second full sign-off run on the ECO's database and its new GDS (``excerpts/hsc_sg13g2_second_signoff_summary.txt``) passed 28 checks and failed only ``record``, because ``runs/signoff.csv`` has no row yet:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          8 of 8 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hsc_sg13g2: run once with --record, and commit it
   SIGNOFF FAIL hsc_sg13g2 (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the ECO
   * - setup slack, func, slow
     - -0.483 ns
     - +0.021 ns
   * - hold slack, worst corner
     - +0.043 ns
     - +0.046 ns
   * - antenna nets
     - 16
     - 0
   * - placed cells, utilization
     - 49,462, 58.7%
     - 49,484, 58.7%
   * - power, static drop
     - 36.8 mW, 0.14%
     - 36.8 mW, 0.14%

The ECO made 13 resizes, 3 pin swaps and added 17 diodes. The worst paths after it are ``excerpts/hsc_sg13g2_final_worst_setup.txt`` and ``excerpts/hsc_sg13g2_final_worst_hold.txt``. DRC density was not checked (the run's own note). The first run overlapped the ECO for a short time, so its figures may mix two versions of the layout. The second run does not.

