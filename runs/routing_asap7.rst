Routing hsc_asap7
=================

First route
-----------

The first detailed route of ``hsc_asap7`` (flow at 49d3b7c, four threads) started from a global route with no overflow and +7.0 ps of setup slack. The router's markers fell quickly and then stopped falling (``excerpts/hsc_asap7_route_iterations.txt``):

.. code-block:: text

   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0195] Start 12th stubborn tiles iteration.
       Completing 50% with 16 violations.
       elapsed time = 00:05:41, memory = 37900.55 (MB).

Every marker from the 4th iteration on was on M3 (shorts and metal spacing). The stubborn-tile iterations took up to 38 GB, and the run was stopped after 3 h 17 min without a database, because the stage wrote one only after the router ended.

Diagnosis
---------

We repeated the route on the same global-route database with the router stopped after iteration 4 (``-droute_end_iter 4``, ten threads) and read its marker report against the M9 straps of that grid. Of the 63 markers, 62 lay inside the x range of an M9 strap, and 61 of them were shorts or spacing faults between a signal and ``VDD`` or ``VSS`` on M3 (``excerpts/hsc_asap7_probe_markers.txt``):

.. code-block:: text

   violation type: Short
   	srcs: net:VSS net:_17259_
   	bbox = (34.2360, 10.7830) - (34.2540, 10.8170) on Layer M3

The supply nets reach M3 only through the via stacks from the M2 rails to M9. Each stack was as wide as its 0.8 um strap, so it laid a 0.7 um pad across about 20 vertical M3 tracks at every rail of its net, 0.54 um apart. Those columns closed 14% of the M3 tracks, and the pins of cells below them had to reach M3 between the pads.

Fix
---

- The stacks are held to two cut columns (``add_pdn_connect -max_columns 2``), so that their pads on M3 to M7 are 0.14 um wide.
- Narrow stacks have more resistance, so the M9 straps were halved in width and pitch (0.4 um at 5.13 um per net). Twice as many stacks feed the rails, and the rail between straps is half as long.
- The router's iterations are bounded (iterations 0 to 6 on ASAP7), so that the stage always writes its database and marker report. Markers left are repaired by removing the wires of the nets that they name and routing those nets again, in up to three rounds, in the route and ECO stages.

The flow's own drop estimate on the placed block, at the tool's default activity and the slow corner, compares the grids. It is not the sign-off figure, which comes from the workload.

.. list-table::
   :header-rows: 1

   * - Grid
     - M3 tracks closed by stacks
     - Drop estimate
   * - 0.8 um M9 at 10.26 um, full-width stacks
     - 14%
     - 8.68%
   * - 0.8 um M9 at 10.26 um, two-column stacks
     - 2.7%
     - 11.04%
   * - 0.4 um M9 at 5.13 um, two-column stacks
     - 5.5%
     - 6.20%

Global route with the new grid (commit 691c113): no overflow, M3 usage 33.3% of 323,215 tracks (36.5% of 296,305 before), setup +35.5 ps and hold +4.8 ps at the slow and fast corners.

Second route
------------

With the narrow stacks (commit 691c113, eight threads) the router converged at its last allowed iteration, and no marker repair round was needed (``excerpts/hsc_asap7_route_iterations_grid2.txt``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers, first grid
     - 9,869
     - 2,496
     - 2,432
     - 219
     - 63
     - 54
     - 54
   * - Markers, narrow stacks
     - 7,241
     - 855
     - 655
     - 22
     - 2
     - 2
     - 0

M3 shorts after iteration 0 fell from 2,304 to 424. The stage took 30 minutes at up to 14.5 GB, against 3 h 17 min and 38 GB for the stopped first run. After routing, with extracted parasitics, setup slack was +50.6 ps and hold slack -2.05 ps, which the ECO stage repairs.

ECO, streaming and sign-off
---------------------------

The ECO stage on extracted parasitics repaired hold (-2.05 to +7.2 ps) and rerouted 223 nets, whose markers the router cleared in its own iterations. The GDS was streamed and ``signoff run signoff/hsc_asap7.toml --record`` ran on the result (eight jobs, 18 min 40 s). It ended ``SIGNOFF PASS`` with 27 checks passed and 7 not applicable (``excerpts/hsc_asap7_first_signoff_summary.txt``). The project's own checks passed 19 of 19 on the same database (``excerpts/hsc_asap7_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +50.5 / +286.7 / +321.5 ps
   * - hold slack, func, SS / TT / FF
     - +38.4 / +19.8 / +7.2 ps
   * - setup and hold slack, shift, worst corner
     - +4.27 ns, +7.2 ps
   * - clock latency, skew, port skew
     - 271 ps, 43 ps, 25 ps
   * - clock-pin slew at typical
     - 19.5 ps (limit 60)
   * - power on the workload, leakage
     - 7.71 mW, 0.020 mW
   * - static drop at the M9 pins
     - 0.33% (2.28 mV)
   * - placed cells, cell area, utilization
     - 35,312 (31,193 logic), 4,817 um2, 55.9%
   * - Vt mix (own check)
     - SLVT 0.3%, LVT 34.0%, RVT 65.7%
   * - DRC
     - no marker in the rules that stock blocks keep, on 36 of 99 windows; 21,200 markers in 15 rules that stock blocks break too

The worst setup path runs from ``sample_offered`` to the enable of a generator loop's clock gate, and the worst hold path is between two table entries (``excerpts/hsc_asap7_final_worst_setup.txt`` and ``excerpts/hsc_asap7_final_worst_hold.txt``). The drop of 0.33% at 7.7 mW confirms that the flow's own estimate (6.2% at 120 mW of default activity) was dominated by its activity.

Not checked here: leakage recovery was not run, since the Vt mix already meets its bounds with no SLVT to recover. The DRC deck ran on 36 of the 99 windows, as sign-off samples them.

Rerun from placement
--------------------

The flow changes of the fourth IHP run touch the stages of both levels (the tie step in placement, the setup margin of the global-route repair, the ECO's legalization), so ``hsc_asap7`` was built again from the floorplan on a copy of its build folder (commit 4a3aa4f). Placement came out identical; the clock tree did not: it had 269 clock inverters where the first full sign-off's layout had 267, and every later stage differed from there.

The ECO on that layout did not route at first:

- With its legalization free, as before, the router stopped with ``DRT-1231 Pin pt_out_data\[113\]$_DFF_P_/SE does not have access point``, a pin that the ECO had not touched. Removing the wires of that pin's net and routing again (now part of the ECO) got past it, but 162 markers stayed through the repair rounds, most of them Metal1 and Metal2 spacing between the supply rails and clock nets (``net:VDD net:clknet_0_g_term\[0\].u_table.entry\[1\].entry_clk``, ``net:VSS net:delaynet_8_clk``).
- With the unchanged cells outside a 3 um window of the changes locked, and the tree's buffers and clock gates held during the repair (commit d1e7e10), the same repair (91 cells, 498 nets rerouted, largest move 3.2 um) routed to no marker.

The ECO then read +57.2 ps of setup and +6.8 ps of hold, with no slew or capacitance violation, so neither closing round ran. ``signoff run signoff/hsc_asap7.toml --record`` on it ended ``SIGNOFF PASS`` with 27 checks passed (``excerpts/hsc_asap7_rerun_signoff_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First full sign-off
     - Rerun
   * - setup, func, SS
     - +50.5 ps
     - +57.2 ps
   * - hold, worst corner (FF)
     - +7.2 ps
     - +6.8 ps
   * - setup, shift, SS
     - +4.27 ns
     - +4.27 ns
   * - clock-pin slew at TT
     - 19.5 ps
     - 19.7 ps
   * - static drop
     - 0.33%
     - 0.33% (VSS), 0.31% (VDD)
   * - power on the workload
     - 7.71 mW
     - 7.71 mW
   * - cell area, utilization
     - 4,817 um2, 55.9%
     - 4,819 um2, 55.9%

The project's own checks pass 19 of 19 on it. ``excerpts/hsc_asap7_own_checks.txt``, ``excerpts/hsc_asap7_final_worst_setup.txt`` and ``excerpts/hsc_asap7_final_worst_hold.txt`` now hold the rerun's figures and paths.

The ECO was run with the closing-round script of commit 8a9e763; commit b9156ee changed only how a round that stops on an error ends, and no round ran here. A rebuild with make reruns the ECO stage, since its inputs changed.

Fifth run
---------

The fifth run rebuilt ``hsc_asap7`` from synthesis in a clean worktree with the current flow (tree stage and route stage at dabfedd). Placement came out identical again; the tree stage gave 271 clock inverters (267 and 269 in the two runs before). The route stage read +67.5 ps of setup and +5.9 ps of hold, with no marker, in 1,845 s.

Its ECO added 52 hold buffers and rerouted 175 nets, and did not route clean:

- With the reroute started after the repair from the database's guides (the IHP method, commit 652e3e5), the router stopped twice with ``DRT-1231`` on untouched pins (``u_ring_target.response_data\[40\]$_DFF_P_/SE``, then ``g_term\[1\].u_table.entry\[2\].value\[19\]$_DFF_P_/SE``), and after the retries 324 markers stayed through the repair rounds: 306 Metal Spacing, 9 shorts and 9 end-of-line and cut rules, 232 of them against ``VDD`` or ``VSS`` and most of the rest against rerouted clock roots of the table entries (``clknet_0_g_term\[0\].u_table.entry\[3\].entry_clk``).
- With the whole design global-routed before the repair again (commit 53dcfae, as at d1e7e10), the same two stops came, and 324 markers were left after the first repair round, when the run was stopped.

The signed-off ASAP7 layout therefore stays the rerun's above. Not tried: the ECO with the tree's clock gates held again, which the rerun had, since the fifth run's ECO changed both that and the route.

Sixth run: the ECO routes the whole block again
-----------------------------------------------

Since the incremental route of the fifth run's ECO left markers between the clock roots and the supply rails, however it was started, while the route stage had routed the same layout clean, the ECO on ASAP7 now removes the wires of every signal net after its repair and routes the whole block again from its guides, fill first, as the route stage does (``eco_full_reroute`` in ``flow/eco_steps.tcl``, commit 73cfe78). The global route before the repair stays, so every net has fresh guides.

In a clean clone at 73cfe78 ``hsc_asap7`` was built from synthesis. The route stage read +57.5 ps of setup and +3.8 ps of hold with no marker. The ECO added 58 hold buffers (58 cells changed, 300 nets on them), removed the wires of all 34,944 routed signal nets and routed again: 7,127 markers in the first pass, 1,025, 658, 21, 5, 5 and none in the seventh, in 2,453 s for the whole stage. Extraction read +52.9 ps of setup and +6.3 ps of hold, so neither closing round ran.

The fanout split's name fix (commit 7a9b948) changed an input of the tree stage, so ``hsc_asap7`` was built again from the tree stage in the same clone, as part of the assembled release run below. The tree stage gave 269 clock inverters and the same slack as at 73cfe78 (+18.7 ps, +5.6 ps); the route stage read +63.3 ps and +3.2 ps with no marker, in 1,831 s.

Its ECO (scripts at 8861888) added 72 hold buffers (72 cells changed, 371 nets on them) and routed the whole block again: 7,107 markers in the first pass, then 964, 681, 26 and none, in 1,933 s for the whole stage. Extraction read +57.5 ps of setup and +7.3 ps of hold, so neither closing round ran.

Sign-off of the assembled release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` in that clone (commit 3fcb080) ran ``signoff run signoff/hsc_asap7.toml -j 8 --out build/signoff/hsc_asap7 --record``, which ended ``SIGNOFF PASS`` with 27 checks passed and 7 not applicable:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rerun at d1e7e10
     - Assembled release run
   * - setup, func, SS
     - +57.2 ps
     - +57.5 ps
   * - hold, worst corner (FF)
     - +6.8 ps
     - +7.3 ps
   * - setup, shift, SS
     - +4.27 ns
     - +4.27 ns
   * - clock-pin slew at TT
     - 19.7 ps
     - 19.3 ps
   * - port registers from the clock's mean
     - -
     - 21.5 ps
   * - static drop
     - 0.33%
     - 0.33%
   * - power on the workload
     - 7.71 mW
     - 7.71 mW
   * - cell area, utilization (own layout check)
     - 4,819 um2, 55.9%
     - 4,818 um2, 55.9%

The project's own checks, run by the same ``make signoff``, pass 19 of 19: all eight chains shift, no control output is unknown after reset, utilization is 55.9%, and the Vt mix is SLVT 0.3%, LVT 34.0% and RVT 65.8%. It was built stage by stage across the session's commits, so the layout of record is the one below, built by one ``make signoff`` from an empty build folder.

Release run from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second clean clone at 3fcb080 ran ``make signoff SIGNOFF_ARGS=--record`` once, from an empty build folder, for both levels. ``hsc_asap7`` there: placement identical in slack to the runs before (+116.4 ps); the tree stage gave 266 clock inverters (269 in the assembled run) with the same slack (+18.7 ps, +5.6 ps); the route stage read +60.2 ps and +4.4 ps with no marker in 2,486 s. The ECO added 75 hold buffers (450 nets on changed cells), removed the wires of all 34,818 routed signal nets and routed again from 7,227 markers to none; extraction read +59.6 ps and +7.8 ps, and neither closing round ran (1,998 s).

``signoff run signoff/hsc_asap7.toml -j 8 --out build/signoff/hsc_asap7 --record`` ended ``SIGNOFF PASS`` with 27 checks passed and 7 not applicable (``excerpts/hsc_asap7_release_signoff_summary.txt``): setup +59.6 ps (``excerpts/hsc_asap7_final_worst_setup.txt``), hold +7.8 ps at FF (``excerpts/hsc_asap7_final_worst_hold.txt``), shift +4.27 ns, clock-pin slew 19.5 ps, port registers within 21.7 ps of the clock's mean, drop 0.32%, power 7.71 mW, 4,819 um2 of cells. The project's own checks, run by the same make, pass 19 of 19 (``excerpts/hsc_asap7_own_checks.txt``): all eight chains shift, no control output is unknown after reset, utilization is 55.9%, and the Vt mix is SLVT 0.3%, LVT 34.0% and RVT 65.8%. This is the signed-off ``hsc_asap7``.

Release 1.0
-----------

Release 1.0 (70e2e67) was built by one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone from an empty build folder. Synthesis now takes ABC's buffers out (31,195 cells against 33,012), and the tree stage gives leftover registers a leaf buffer of their own (one on this level). Every ``hsc_asap7`` output from ``synth.v`` to ``eco.odb`` equals run A's byte for byte (runs, Repeatable builds), and the tree stage gave the same clock tree in all three builds of this session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, hold (ps)
     - Area (um2)
   * - placement
     - +106.8, -
     - 4,585
   * - tree
     - +86.9, +7.0
     - 4,809
   * - global route
     - +42.2, +5.7
     - 4,811
   * - route, 2,595 s, no marker
     - +76.0, +5.7
     - 4,811
   * - ECO: 63 hold buffers, every signal net routed again, no marker
     - +73.3, +7.2
     - 4,816
   * - leakage recovery
     - +20.3, +7.2
     - 4,816

The leakage stage (``flow/leakage.tcl``) swapped 4,386 LVT cells to RVT in 1,637 s, with every swap pair checked in the LEF (636 pairs of 212 cells). Slow-corner leakage fell from 161.9 to 128.4 uW and typical from 15.67 to 12.01 uW. The mix went from RVT 65.4%, LVT 34.3% and SLVT 0.3% of the cells to RVT 78.0%, LVT 21.7% and SLVT 0.3% (``excerpts/hsc_asap7_release_1_0_leakage.txt``). The ``func`` and ``shift`` constraints, timed in the same session on the ECO's parasitics, kept every slack positive, the least being +4.3 ps of hold at the fast corner in ``func``, so no swap was undone.

The stage recovered less than the trial on the release run at 3fcb080 (8,851 swaps, 162.9 to 96.7 uW). Its incremental timing ended the pass at -249.7 ps of setup, where the new extraction read +20.3 ps. A batch is kept only while that reading holds the limit, so a false reading refuses every batch after it (4,386 of 11,297 candidates were swapped). That false reading is the one that the first draft of the stage had shown. Neither stale parasitics nor a missed update explained it in the trials on the copy, and its cause is still open. The stage judges its result on the new extraction and on the mode timing, not on the incremental figures, so the false reading costs leakage, not timing.

``signoff run signoff/hsc_asap7.toml -j 8 --out build/signoff/hsc_asap7 --record`` ended ``SIGNOFF PASS`` with 27 checks passed and 7 not applicable (``excerpts/hsc_asap7_release_1_0_signoff_summary.txt``): setup +20.3 ps (``excerpts/hsc_asap7_release_1_0_worst_setup.txt``), hold +4.4 ps at FF (``excerpts/hsc_asap7_release_1_0_worst_hold.txt``), shift +4.26 ns, clock-pin slew 19.2 ps, port registers within 9.4 ps of the clock's mean, drop 0.33%, power 7.65 mW, and the die area goal met at 9,449.6 um2. The setup slack sits at the leakage stage's limit of 20 ps, which the stage spent down from +73.3 ps. The project's own checks, run by the same make, pass 39 of 39 (``excerpts/hsc_asap7_release_1_0_own_checks.txt``): all eight chains shift, no control output is unknown after reset, utilization is 55.4%, the Vt mix is SLVT 0.3%, LVT 21.7% and RVT 78.0%, and every view reads back, each timing model within 18.4 ps of the block's own timing at the slow corner. This is the signed-off ``hsc_asap7`` of release 1.0.

The leakage stage's stale timing
--------------------------------

A probe (a copy of ``flow/leakage.tcl`` with two lines added) ran the stage on a copy of release 1.0's ``eco.odb`` and, after each batch of 400 candidates, read the worst setup slack first from the timer as it stood and then after ``sta::delays_invalid``, which makes the next query time the whole block again. Excerpt of its log::

    diag batch 11 size 400 kept 393: incremental 20.271, after delays_invalid 20.271
    diag batch 12 size 400 kept 0: incremental -249.706, after delays_invalid 20.271
    diag batch 13 size 400 kept 0: incremental -368.226, after delays_invalid 20.271
    diag batch 14 size 400 kept 391: incremental 20.271, after delays_invalid 20.271
    ...
    diag batch 21 size 400 kept 0: incremental -372.173, after delays_invalid 20.183

The two readings agreed after every batch that kept its cells, and disagreed after every batch that was swapped back whole. Release 1.0's stage read the same -249.706 ps after batch 12, and, with no full update to correct it, refused every later batch. The cause is thus the timer's incremental update after ``swapMaster`` back to a cell's first master, not the parasitics, which the stage reads once and which stay valid, since no wire changes. Where inside OpenSTA or dbSta's callbacks the update goes wrong was not traced.

Fix (commit 40a40f4): every swap back is followed by ``sta::delays_invalid``. The cells that a failed batch puts back are now chosen on the timing of the whole batch and swapped back together. At the end of the pass the stage compares its incremental slacks with a full update and stops with an error if they differ by more than 1 ps. The stage run once on a copy of release 1.0's ``eco.odb`` with this fix (4 threads):

.. list-table::
   :header-rows: 1

   * - On release 1.0's ECO database
     - Release 1.0 stage
     - Stage at 40a40f4
   * - LVT to RVT swaps, of 11,297 candidates
     - 4,386
     - 8,246
   * - Leakage at the slow corner (SS, 100 C)
     - 161.9 to 128.4 uW (-20.7%)
     - 161.9 to 99.9 uW (-38.3%)
   * - Leakage at typical (TT)
     - 15.67 to 12.01 uW
     - 15.67 to 8.92 uW (-43.1%)
   * - Vt mix after, RVT, LVT, SLVT
     - 78.0%, 21.7%, 0.3%
     - 89.0%, 10.6%, 0.3%
   * - Setup at the end, incremental and on a new extraction
     - -249.7 and +20.3 ps
     - +20.371 and +20.371 ps
   * - Least hold of the modes (``func``, fast corner)
     - +4.3 ps
     - +4.341 ps
   * - Time of the swap pass (report line ``Swaps``)
     - 1,256 s
     - 659 s

In the generator loops RVT rose from 55.6% to 85.9% of the cells, and in the correction multiplier from 72.8% to 95.6%. No sign-off run was made on this copy; release 1.1 rebuilds the stage from an empty folder.

Release 1.1
-----------

Release 1.1 (40a40f4) was built by one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone from an empty build folder, in 9,560 s for both levels. Every ``hsc_asap7`` output up to the ECO equals release 1.0's (runs, Repeatable builds): route 2,021 s with no marker, ECO 2,247 s, +73.272 ps and +7.207 ps after it. The leakage stage, with the full update after every swap back, swapped 8,246 LVT cells to RVT in 596 s. Slow-corner leakage fell from 161.9 to 99.9 uW and typical from 15.67 to 8.92 uW, and the mix went to RVT 89.0%, LVT 10.6% and SLVT 0.3% (``excerpts/hsc_asap7_leakage.txt``). Its incremental slack and the new extraction both read +20.371 ps.

``signoff run signoff/hsc_asap7.toml -j 8 --out build/signoff/hsc_asap7 --record`` ended ``SIGNOFF PASS`` with 27 checks passed and 7 not applicable (``excerpts/hsc_asap7_release_signoff_summary.txt``): setup +20.4 ps (``excerpts/hsc_asap7_final_worst_setup.txt``), hold +4.4 ps at FF (``excerpts/hsc_asap7_final_worst_hold.txt``), shift +4.26 ns, clock-pin slew 19.2 ps, port registers within 9.4 ps of the clock's mean, drop 0.33%, power 7.62 mW (7.65 mW in release 1.0), and the die area goal met at 9,449.6 um2. Sign-off's leakage on the workload at typical fell from 15.1 to 11.1 uW. The project's own checks, run by the same make, pass 39 of 39 (``excerpts/hsc_asap7_own_checks.txt``), every model within 25 ps of the block timed as it was written, and make exited 0. This is the signed-off ``hsc_asap7`` of release 1.1.
