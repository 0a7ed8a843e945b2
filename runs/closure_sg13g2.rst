Closure of hsc_sg13g2 at its fixed outline
==========================================

The second routed run of ``hsc_sg13g2`` passed sign-off apart from its record, but its cells filled 58.7% of the core, over the 58% target (runs, First full sign-off of hsc_sg13g2). For the third run the outline was sized from that run's routed cell area of 718,392 um2 with 2.3% for repair (``cell_area_estimate`` 735,000 um2 at 58%), and the pass-through stages were fenced into their bands at the north and south edges (commit 691c113). Stage 1 had sat near the south edge before.

Placement, tree and routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - placement
     - -0.075
     - +0.048
     - generator carry-save paths, repaired by the tree stage
   * - clock tree
     - -0.012
     - +0.041
     -
   * - global route
     - -0.166
     - +0.003
     - no overflow, Metal2 61.5%, Metal3 57.1%
   * - detailed route, extracted
     - -0.906
     - +0.011
     - 40 minutes, 14,383 markers to 0 in 7 iterations

Detailed routing lost 0.74 ns against global routing on the nets that ``sample_ready`` fans out to the generators' reload selects. With the flow's slow-corner capacitance scale (1.12), the ECO stage read -1.315 ns over 338 endpoints before repair.

The ECO's reroute
-----------------

Repair on the extracted parasitics took setup to +0.036 ns (256 cells sized up, 78 pin swaps, 17 hold buffers), and 1,731 nets on new, resized or moved cells were rerouted. The extracted result after the reroute and the antenna repair read:

.. code-block:: text

   worst slack max -2.707
   worst slack min -0.091
   tns max -60.795

The worst path ends at the enable of a table entry's clock gate, driven by an ``o21ai_1`` whose net had grown from 0.072 pF after routing to 0.308 pF after the ECO. Its three pins lie within 200 um of each other. Total wire length rose from 2.843 m to 3.052 m in the ECO's first router iteration and stayed near 3.014 m. The ECO session had read the routed database and started an incremental global route without routing the design globally first, so the rerouted nets got guides that did not count the other nets' wires, and the detailed router then detoured them.

A closing round on that result, tried on a copy, recovered setup only to -1.472 ns before its reroute: the resizer could not buffer the detoured net (``RSZ-0075 makeBufferedNet failed for driver _111050_/Y``).

Fix
---

Each ECO round now global-routes the whole routed design with the routing stage's layer adjustments before its incremental global route, so that the rerouted nets get guides around the others' wires. The steps are shared in ``flow/eco_steps.tcl``, and up to two closing rounds (``flow/eco_close.tcl``) follow the first where extracted setup or hold is still negative (commit 6f49816).

Result of the fix
-----------------

The ECO at 6f49816 gave the same result as before: the same repair (256 cells sized up, 78 pin swaps, 17 hold buffers), 1,731 nets rerouted, 18,074 markers in the router's first pass and -2.707 ns after extraction. The full global route before the incremental one changed nothing.

A probe on a copy of that result then compared each net's extracted capacitance with the routing stage's. Sixty nets had grown 2.5 to 6.2 times (``g_term[1].u_table.shadow[119]`` from 0.092 to 0.567 pF). Their wires were removed and routed again on their kept guides (2,968 markers in the first pass, none at the end). They came back within 8% of their lengths (0.93 to 1.08 times the capacitance), and setup read -2.669 ns. The detours therefore lie in the guides that the incremental global route gave these nets, which the detailed router follows.

A second probe on copies of the routed database repeated the ECO's repair and incremental global route twice, with and without the unchanged cells locked during legalization:

.. list-table::
   :header-rows: 1

   * - Legalization
     - Nets rerouted
     - Largest move
     - Clock nets whose rule the global router dropped
     - Incremental global route
   * - all cells free (the flow's ECO)
     - 1,731
     - 41.9 um
     - 37 (``GRT-0273 Disabled NDR (to reduce congestion)``)
     - still running after 20 minutes
   * - unchanged cells locked
     - 518
     - 93.8 um
     - 0
     - under a minute

With the cells free, legalization shifts neighbours of resized cells, cells on clock nets among them, so the incremental route must reroute clock nets and crowded signal nets together. Locking keeps those wires and cuts the rerouted nets to a third, at the price of longer moves for a few resized cells. The probe stopped at the global route, so its timing was not extracted.

Not done in this run: legalizing the resized cells with the unchanged ones locked in the flow itself, so that no unchanged wire is disturbed and fewer nets are rerouted, and reaching the route stage with setup margin so that the ECO has little to resize. No sign-off run was made on this layout.


Fourth run: area and margin at global route
-------------------------------------------

The third run's cells filled 767,791 um2 at global route and 769,721 um2 after its ECO, 60.7% of the core (1,267,865 um2), over the 58% ceiling. The outline had been sized from the second run's 718,392 um2. A cell count of the third run's global-route database (``report_cell_usage`` and a count by master) showed two kinds of area that the logic does not need:

- 3,680 ``sg13g2_tiehi`` cells, 26,700 um2. Every IHP flip-flop has a reset pin, and ``repair_tie_fanout`` gives each tied pin a cell of its own.
- 1,330 clock buffers, all ``sg13g2_buf_16`` (60,300 um2). Offered ``sg13g2_buf_8`` and ``sg13g2_buf_16``, the tree builder used the larger for every branch, although no branch drives more than eight loads.

Estimates against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing had lost 0.74 ns against global route. ``scripts/probes/wire_caps.tcl`` compared, on the third run's routed database, the global-route estimate of every 20th signal net with the slow corner's extraction (the flow's 1.12 scale included):

.. list-table::
   :header-rows: 1

   * - Estimate (pF)
     - Nets
     - Extraction / estimate
   * - under 0.005
     - 1,653
     - 0.56
   * - 0.005 to 0.02
     - 729
     - 0.94
   * - 0.02 to 0.05
     - 181
     - 1.25
   * - over 0.05
     - 73
     - 1.40

Global route thus counts long nets short at the slow corner, and those carry the worst paths. A trial scaled the slow corner's wire capacitance by 1.3 in every estimate (placement, tree and global route). It raised the area after the tree from 764,461 to 794,176 um2 (11,906 repair buffers against 9,284), because short nets, already overestimated, were buffered too. It was stopped at the tree and not kept. The setup margin of the repair at global route was raised instead, which acts only on paths near failing.

Trials to global route
~~~~~~~~~~~~~~~~~~~~~~

Each trial ran from synthesis to global route on a copy (``make grt`` with its own ``BUILD``), about seven minutes each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at global route (ns)
     - Hold (ns)
     - Cell area (um2)
     - Utilization
   * - third run (reference)
     - -0.166
     - +0.003
     - 767,791
     - 60.6%
   * - ties shared within 20 um, clock branches of ``sg13g2_buf_8``
     - -0.146
     - +0.071
     - 732,212
     - 57.8%
   * - the same, with 0.3 ns of setup margin at global route
     - +0.163
     - +0.042
     - 734,485
     - 57.9%
   * - the same, ties shared within 40 um (the fourth run, commit 4a3aa4f)
     - +0.151
     - +0.030
     - 729,284
     - 57.5%

Sharing within 20 um removed 2,280 of the 3,680 tie cells, and within 40 um 2,958. The clock buffers' area fell from 60,300 to 41,650 um2 with their count nearly unchanged (1,343).

Legalization near the changes
-----------------------------

On a copy of the third run's routed database, the ECO was run with its legalization changed: cells farther than a 15 um window from any new or resized cell were locked (flow at commit 4a3aa4f). The repair was the same as before (256 cells sized up, 78 pin swaps, 17 hold buffers).

.. list-table::
   :header-rows: 1

   * - ECO legalization
     - Nets rerouted
     - Largest move of a changed cell
     - Router markers, first pass
     - Setup after extraction
     - Hold after extraction
   * - all cells free (third run)
     - 1,731
     - not logged
     - 18,074
     - -2.707 ns
     - -0.091 ns
   * - cells outside a 15 um window locked
     - 1,391
     - 36.5 um
     - 12,191
     - -0.283 ns
     - +0.026 ns
   * - the same, with cells on clock nets locked inside the window too (stopped after its first route, for the fourth run)
     - 1,364
     - 36.5 um
     - 11,834
     - not extracted
     - not extracted

The worst path after the windowed ECO is a generator carry-save path, whose new fan-out buffer (``sg13g2_buf_1``) drives 0.154 pF. The global router still dropped the spacing rule of 29 clock nets for congestion (``GRT-0273``). The layout also broke the slew limit on scan-enable pins (4.70 ns against 2.51 ns at ``g_term[1].u_table.shadow[79]$_DFF_P_/SCE``), which the third run's routed database had broken by only 0.22 ns. The flow's closing round had judged only setup and hold; it now also runs while any slew or capacitance limit is broken (commit 8a9e763).

Fourth run: route and ECO
-------------------------

The fourth run (commit 4a3aa4f) routed in 6,852 s. Seven iterations took the router from 14,142 markers to one, a Metal2 spacing marker between ``clknet_2_2_0_g_term\[1\].u_table.entry\[0\].entry_clk`` and a signal net, which stayed through three repair rounds of 16 iterations each. The marker repair had read the marker's sources as a Tcl list, which drops the backslashes of escaped names, so the clock net was not found and only the signal net was rerouted. The ECO reads them word by word since commit 8a9e763, and fails on a name that it cannot find; the route stage keeps the old reading until it is next rerun.

The route stage read -0.412 ns of setup and +0.016 ns of hold (extraction without the corner scales), and the ECO -0.869 ns with them. The ECO was run twice on copies, with the two window variants above (commit 8a9e763 and the same with cells on clock nets free inside the window):

.. list-table::
   :header-rows: 1

   * - ECO
     - Cells changed
     - Nets rerouted
     - Largest move
     - Router markers, first pass
     - Setup
     - Hold
     - Capacitance violations
   * - clock cells locked (the flow)
     - 116
     - 551
     - 10.9 um
     - 3,184, none after 7 iterations
     - -0.284 ns
     - +0.044 ns
     - 13
   * - clock cells free inside the window
     - 116
     - 541
     - 10.9 um
     - 3,242, none after 7 iterations
     - -0.233 ns
     - +0.044 ns
     - 13
   * - first closing round, clock cells locked
     - 7
     - 28
     - 4.6 um
     - none after its iterations
     - -0.235 ns
     - +0.045 ns
     - 13

Each ECO took 36 minutes and the closing round 15, against 92 minutes for the third run's ECO. In the closing round the resizer reached only -0.087 ns before the reroute: it could not buffer the nets of the worst paths (``RSZ-0075 makeBufferedNet failed for driver _087513_/Y`` and others). The worst path runs through an ``sg13g2_xnor2_1`` that drives 0.066 pF to one far buffer (0.72 ns). The capacitance violations are ``sg13g2_buf_1`` fan-out buffers of the scan enable, driving up to 0.37 pF against their 0.30 pF limit.

The second closing round stopped in ``repair_timing`` with ``RSZ-0074 Failed to build tree from global routes for pin '_087510_/Y'``, as did the first closing round of the other variant, and make then deleted ``final.odb``. The first closing round's database was read back from the DEF that it had written beside it (``read_def``; 112,118 instances, 51,243 routed nets, 20 non-default rules, both fence regions), which is the database of the layout in ``build/``. A round that stops on an error now leaves the database as last saved and writes the error into its report (commit b9156ee).

After the ECO the cells fill 730,200 um2, 57.6% of the core.

Driver buffering trial
~~~~~~~~~~~~~~~~~~~~~~

On a copy of that layout, ``scripts/probes/eco_fix_trial.tcl`` gave the ECO's steps a repair of its own: each cell on the 40 worst paths that drives over 0.04 pF with over 0.4 ns of delay, and is not a buffer of drive 4 or more, got an ``sg13g2_buf_4`` beside it for its whole net (13 drivers; one flip-flop output, ``stage_band[1]$_DFFE_PP_/Q``, was left); each driver over its capacitance limit handed its farther half of loads to an ``sg13g2_buf_8`` at their centre (13 drivers). Without ``-buffer_name`` and ``-net_name``, ``insert_buffer`` crashed (signal 11 in ``makeNewInstName``). 164 nets were rerouted. The router went from 2,489 markers to 256 in six iterations and stayed at 256 to the tenth, where the trial was stopped for time; its timing was not extracted. It is not part of the flow.

Sign-off of the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hsc_sg13g2.toml -j 4 --record`` on the layout of the first closing round ended ``SIGNOFF FAIL`` with 26 checks passed (``excerpts/hsc_sg13g2_fourth_signoff_summary.txt``):

- ``slack`` open: setup -0.235 ns at the slow corner on 8 of 7,377 endpoints, 0.985 ns in all, the same figure as the flow's extraction (``excerpts/hsc_sg13g2_fourth_signoff_worst_setup.txt``). Hold passes at +0.036 ns (``excerpts/hsc_sg13g2_fourth_signoff_worst_hold.txt``), and mode shift passes (+16.43 ns setup).
- ``electrical`` fails: four clock buffers of the pass-through trees, ``clkbuf_1_0_0_u_pass_through.out_clk`` and ``.stage_clk`` and their ``1_1_0`` twins, drive 16 loads against the cells' limit of 8. The tree stage had reported them as fanout violations since the third run, when the bands were added. The capacitance violations that the flow reports on scan-enable buffers did not fail the check.
- ``record`` failed only because ``signoff/pending`` still held a row for it; the figures were written to ``runs/signoff.csv``, and the row was removed.
- DRC, LVS, antennas, IR drop (0.12%), power (33.4 mW), bench, coverage, mutants, equivalence, crossings, clocks (clock-pin slew 133.5 ps against 150 ps, port skew 0.205 ns against 0.3 ns) and the rest pass.

The project's own checks pass 20 of 20 on the same database (``excerpts/hsc_sg13g2_own_checks.txt``): all eight chains shift, no control output is unknown after reset, utilization is 57.6%, and nothing is drawn on TopMetal2.

With the third run's ECO and the windowed ECO on it, this is the third well-founded attempt at setup on the fixed outline. Setup stays on the pending list at -0.235 ns, limited by single-strength cells on long generator nets that the ECO's resizer cannot buffer (``RSZ-0075``) and by the gap between global-route estimates and extraction on long nets. Open next steps: a tree stage that holds the pass-through branches to eight loads, and a route stage reached with more margin, then a new route.

Fifth attempt: the ECO's own estimates
--------------------------------------

Reading the fourth run's ECO logs again showed why its resizer's figures did not hold after the reroute. Each of its repairs began with ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``: the session read the extracted SPEF, but the resizer had no parasitics source, so every net that it made or changed, including the nets of every cell it resized, counted with no wire at all. The ECO's resizer read +0.031 ns where extraction after the reroute read -0.284 ns, and in the closing round it left buffering to nets whose wire it could not see.

The changes, each on the routed database of the fourth run (route stage at 4a3aa4f):

.. list-table::
   :header-rows: 1

   * - Change
     - What the tool said
     - Result
   * - ``estimate_parasitics -placement`` before ``read_spef`` (commit 9198be6)
     - ``[ERROR EST-0104] inconsistent parasitics state`` in ``repair_design`` (ASAP7 ECO)
     - stopped
   * - ``est::set_parasitics_src placement`` after ``read_spef`` (e9b9ad5); the SPEF stands for all unchanged nets
     - ``RSZ-3006 Failed to insert buffer before loads``: a scan-enable net reached the ``SCE`` pin of a clock gate that the ECO held dont-touch
     - stopped
   * - clock gates kept from resizing by dont-use instead of held (348a4e6)
     - the resizer read +0.121 ns (25 buffers, 73 cells sized up); after the reroute extraction read -0.309 ns
     - closing round stopped with ``RSZ-0074``
   * - slow-corner placement estimates scaled by 1.25 (89fa70d)
     - ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` in ``repair_timing``
     - stopped
   * - repair with no global route in the session, then a full global route for the reroute (81fb223)
     - on a copy of the stopped closing round the repair ran through, -0.309 ns to +0.118 ns estimated (23 buffers, 38 cells resized); in the ECO, ``[ERROR DRT-0206] checkConnectivity error`` (``_069294_ 1 pin not visited``)
     - stopped
   * - nets whose pins the repair changed are rerouted too, such as a net joined by a removed buffer (46e7a84)
     - the resizer read +0.121 ns (35 buffers, 95 cells sized up, 1,014 nets rerouted); extraction read -0.730 ns, and 11 rerouted nets had grown by more than half (``_017727_`` from 0.005 to 0.092 pF)
     - worse than the fourth run's ECO
   * - the full global route replaced by an incremental one started after the repair from the database's guides, each touched net made dirty by reconnecting a pin (6c7fbb4)
     - a probe on the ASAP7 routed database: 498 touched nets rerouted, all with guides, in a second; in the IHP ECO 97 new nets of the repair got no guides, and the router left them unrouted without a message
     - unrouted nets
   * - nets left without guides get guides over their pins' box on the three lowest routing layers, and the ECO fails on any net left without wires (652e3e5)
     - the fifth run below
     - -

The ``-0.309 ns`` ECO ran through paths such as ``sample_ready`` to ``g_term[1].u_generator.state_q[21]``, where an ``sg13g2_nand3_1`` drives 0.087 pF to one buffer (1.28 ns). A comparison of the route stage's and the ECO's slow SPEF found only four nets grown by more than half (the two pass-through clock roots that now also drive the new twins, and two signal nets), so the gap lay in the resizer's estimates, not in detours. ``scripts/probes/wire_caps.tcl`` with ``ESTIMATE=placement`` on that layout put the slow corner's extraction at 1.09, 1.16, 1.24 and 1.28 times the placement estimate for nets below 0.005, to 0.02, to 0.05 and above 0.05 pF (2,496 nets; on the ASAP7 layout 0.96 and 0.98), and the ECO now scales the slow corner's placement estimates by 1.25 on IHP.

The global router made itself the resizer's source: after ``global_route`` the resizer rebuffered along global routes, which the nets that it had changed in the same session no longer had (``RSZ-0074``, ``GRT-0703``). The ECO now repairs with no global route in the session. A full global route after the repair gave every net new guides and detoured rerouted nets, so the reroute is an incremental global route started after the repair: it loads every net's route from the guides in the database, and each touched net is made dirty by reconnecting one of its pins.

The pass-through clock fanout is mended in the tree stage (``flow/clock_fanout.tcl``, called after ``clock_tree_synthesis``) and checked again in the ECO. Each first-level buffer of the two pass-through trees drove 16 leaf buffers; it now keeps the eight nearest in x and a twin of its own cell, driven from the same root net, takes the other eight, so the trees keep their depth. On the fourth layout, tried in the ECO, the split moved the pass-through registers' arrivals to between -0.173 and +0.032 ns of the clock's mean (from -0.073 to +0.188 ns), inside the 0.3 ns window.

On ASAP7 the incremental route started after the repair left 324 router markers through every repair round of its ECO, Metal1 and Metal2 spacing between the supply rails and the rerouted clock roots of the table entries (``net:VDD net:clknet_0_g_term\[0\].u_table.entry\[3\].entry_clk``), the markers that the ASAP7 rerun had left once before. ASAP7 therefore global-routes the whole design before its repair again, as at d1e7e10 (``eco_route_first`` in ``flow/eco_steps.tcl``); its repair adds only hold buffers.

Fifth run: from a clean checkout
--------------------------------

The fifth run was built by ``make signoff SIGNOFF_ARGS=--record`` in a clean worktree of the flow with the tree-stage split and the route stage's marker repair reading escaped names (both levels rerun from synthesis). The ECO scripts changed while it ran, as the changes above were found, so each level's ECO stage was run again by ``make gds LEVEL=...`` in the same worktree; every earlier stage ran once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - placement
     - -0.075
     - +0.047
     - identical to the fourth run
   * - clock tree
     - +0.013
     - +0.038
     - ``clock buffer clkbuf_1_0_0_u_pass_through.out_clk drove 16 loads (limit 8), now 8 with 1 twins``, and so for the other three; no fanout violation left on a clock net
   * - global route
     - +0.152
     - -0.038
     - no overflow; Metal2 60.6%, Metal3 56.5%, Metal4 41.0%, Metal5 27.5%
   * - detailed route
     - -0.904 (-1.394 with the slow corner's 1.12 scale)
     - -0.104
     - 2,243 s, no marker; the worst path is a ring-to-sample crossing whose ``sg13g2_nor2_1`` drives 0.133 pF to one load 142 um away
   * - ECO
     - -0.151
     - +0.043
     - the resizer read +0.121 ns (34 buffers, 116 cells sized up, 44 pin swaps, 49 hold buffers); 205 cells changed, 1,267 nets rerouted, 97 given guides over their pins; 4,905 markers in the first pass, none at the end; 1,748 s
   * - closing round 1
     - -0.098
     - +0.044
     - 7 buffers, 30 cells sized up, 21 pin swaps; 241 nets rerouted; 1,500 s
   * - closing round 2
     - -
     - -
     - stopped at its first move with signal 11 (``grt::GlobalRouter::addDirtyNet`` from ``dbITerm::disconnect`` in ``rsz::SwapPinsMove``); make then deleted ``final.odb``

The same signal 11 stopped the first closing round of the other ECO run of this session, on the fourth run's routed database. The first round's database was read back from the DEF that it had written beside it (112,117 instances, 51,324 nets, both fence regions), which is the layout signed off below. A round that crashes now leaves the outputs of the round before (commit 1fd29b6).

After the first closing round the worst path runs from ``stage_band[1]`` to ``g_term[0].u_generator.staged[12]``, through an ``sg13g2_a22oi_1`` that drives 0.127 pF to one buffer (1.34 ns). A driver-buffering ECO on the read-back database, the probe's method run as a stage (four drivers buffered, 37 nets rerouted after a full and an incremental global route), met 931 router markers in its first pass and kept 258 after eight iterations; so many markers from 37 rerouted nets point at the DEF read-back rather than at the change, and it was stopped and not kept.

The cells fill 732,036 um2, 57.7% of the core.

Sign-off of the fifth run
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hsc_sg13g2.toml -j 4 --record`` on the first closing round's layout ended ``SIGNOFF OPEN``, with 27 checks passed and only ``slack`` open (``excerpts/hsc_sg13g2_fifth_signoff_summary.txt``):

- ``slack`` open: setup -0.098 ns at the slow corner on one of 7,377 endpoints, the same figure as the flow's extraction (``excerpts/hsc_sg13g2_fifth_signoff_worst_setup.txt``). Hold passes at +0.044 ns (``excerpts/hsc_sg13g2_fifth_signoff_worst_hold.txt``), and mode shift passes (+16.39 ns setup).
- ``electrical`` passes 19 of 19: no pin is over its fanout limit, the pass-through clock trees included.
- ``clocks`` passes: clock-pin slew 132.5 ps against 150 ps, port registers within 0.236 ns of the mean against 0.3 ns.
- DRC, LVS, antennas, IR drop (0.12%), power (33.5 mW), bench, coverage, mutants, equivalence, crossings and the rest pass; ``record`` wrote its figures to ``runs/signoff.csv``.

The project's own checks pass 20 of 20 on the same database (``excerpts/hsc_sg13g2_own_checks.txt``): all eight chains shift, no control output is unknown after reset, utilization is 57.7%, and nothing is drawn on TopMetal2.

With the third run's ECO, the windowed ECO and the fourth run, this is the fourth well-founded attempt at setup on the fixed outline. It missed by 0.098 ns on one path, against 0.235 ns on eight. What limits it: nets that detailed routing makes several times longer than global routing counted, in the two crowded regions of the layout, driven by single-strength cells, and closing rounds that stop with signal 11 in the resizer.

Sixth run: spread placement and chained buffers
-----------------------------------------------

The fifth run's picture shows the cells packed into two regions with an empty rim. Global placement's target density was 0.64 while the cells before repair took 47% of the core, so they filled about three quarters of it; the repairs, the tree and the ECO then brought those regions to about 0.79. The sixth run lowers the density to 0.56 (``flow/hsc_sg13g2.tcl``, commit 909a79c), with every other setting unchanged. Both densities were run side by side from synthesis, 0.64 in a clean clone at 73cfe78 and 0.56 in a clean worktree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Density 0.64: setup, hold (ns)
     - Density 0.56: setup, hold (ns)
     - Note
   * - placement
     - -0.075, +0.047
     - -0.141, +0.041
     - cell area 677,624 against 693,426 um2: the spread cells got 1,435 more repair buffers in timing-driven placement (10,577 against 9,142)
   * - clock tree
     - +0.013, +0.039
     - -0.013, +0.046
     - 723,699 against 737,586 um2
   * - global route
     - +0.086, -0.031
     - -0.186, +0.043
     - no overflow in either; Metal2 to Metal5 use 60.6, 56.4, 41.0 and 27.6% against 65.2, 57.9, 37.9 and 20.7%; wire 3,595,759 against 3,433,586 um
   * - detailed route
     - -0.763, -0.063
     - -0.049, +0.007
     - no marker in either; 2,639 s against 1,761 s
   * - route, slow corner scaled by 1.12
     - -1.172 (TNS -49.8)
     - -0.383 (TNS -7.4)
     - the ECO's starting point; the 0.64 run was stopped here

With the cells spread, detailed routing lost 0.14 ns against global route, where it had lost 0.85 ns at 0.64 (1.06 ns in the fifth run), and it took two thirds of the time. The price is area: 746,119 um2 after routing, 58.8% of the core, against 729,842 um2 (57.5%).

ECO of the sixth run
~~~~~~~~~~~~~~~~~~~~

Two changes to the ECO came with this run (commit 73cfe78): ``repair_timing`` runs with ``-skip_pin_swap``, because the fifth run's second closing round had stopped with signal 11 in ``rsz::SwapPinsMove``; and the tree-stage fanout split reads the unescaped instance names of the fanout report, since the first ECO of this run stopped with ``fanout report names stage_band[1]$_DFFE_PP_, which is not found`` (a data net over its fanout limit, which ``repair_design`` then mended; commit 7a9b948).

The first ECO on the 0.56 layout (scripts at 7a9b948) repaired to +0.029 ns in the resizer's estimates (137 buffers, 200 cells sized up, 9 buffers removed, 2 hold buffers; ``RSZ-0062 Unable to repair all setup violations``), rerouted 1,165 nets and routed clean. Extraction read -0.101 ns on 20 endpoints (TNS -0.147 ns) and +0.042 ns of hold, with the cells at 748,950 um2 (59.0%). Both closing rounds stopped at their first move with signal 11, now in ``grt::GlobalRouter::getPinGridPositions`` called from ``rsz::Resizer::makeBufferedNetGroute`` in an ``UnbufferMove``, and make kept the ECO's outputs.

The worst path ran through six ``sg13g2_buf_1`` in a row (``rebuffer21782`` to ``rebuffer21466``, 0.63 ns), each driving only the next. ``scripts/probes/rebuffer_chains.tcl`` counts the resizer's rebuffer cells that drive exactly one load that is itself a rebuffer cell, with those loads. On this run's databases it found 5 such cells after the tree, 9 after global route and routing, and 66 after the ECO: the ECO's setup repair had strung most of them. The ECO now removes every chain of single-load rebuffer cells after its setup repair and repairs again without buffering (commit 8861888). On the ECO's result the probe removed the 66 cells with ``remove_buffers`` and left no chain.

The ECO with that step (scripts at 8861888) repaired to +0.029 ns, removed the 66 chained cells, and its second repair sized up 27 cells to +0.059 ns in its estimates, with no chain left. 278 cells changed and 1,154 nets were rerouted, 88 of them on guides over their pins; the router went from 3,315 markers to none, and the antenna round from 381 to none, in 1,650 s. Extraction read **+0.018 ns of setup and +0.042 ns of hold**, with no slew, capacitance or fanout violation, so neither closing round was needed. The worst path is a generator carry-save path whose ``sg13g2_nand2_2`` drives 0.116 pF to one buffer. The cells fill 748,681 um2, 59.0% of the core, over the 58% ceiling.

Probes on the closing-round crash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/probes/round_crash.tcl`` reads a database and its extracted SPEF as the round does, repairs the design and runs the round's ``repair_timing``, without routing. On the first ECO's database of this run it stopped with the same signal 11 in each variant: as the round is; without the violation counts that the round reads first; with the parasitics source set to placement again just before the repair; with every global-route guide removed from the database (431,637 guides, ``grt::have_routes`` then 0); and with buffer removal skipped (``-skip_buffer_removal``), where another move reached the same call. The same probe on the route stage's database of this run repaired to the end (the ECO's figures: 137 buffers, 200 cells sized up, +0.029 ns) and printed ``PROBE DONE``. The cause was not found; the closing rounds stay in the flow, and make keeps the outputs of the round before when one stops.

Sign-off of the sixth run
~~~~~~~~~~~~~~~~~~~~~~~~~

The sixth run's build folder was moved into a clone at commit 3fcb080 (the assembled release clone, whose ``hsc_asap7`` is in runs, Routing hsc_asap7), where make found every stage up to date by content, and ``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run signoff/hsc_sg13g2.toml -j 4 --out build/signoff/hsc_sg13g2 --record``. It ended **SIGNOFF PASS**, 28 checks passed and 6 not applicable:

- ``slack``: setup +0.018 ns at the slow corner, hold +0.042 ns at the fast corner, the flow's figures to the picosecond; mode shift +16.35 ns setup and +0.042 ns hold.
- ``clocks``: clock-pin slew 104.2 ps against 150 ps (132.5 ps on the fifth layout), port registers within 0.170 ns of the clock's mean against 0.3 ns.
- ``electrical``, DRC, LVS, antennas, IR drop (0.10%), power (34.3 mW on the workload), bench, coverage, mutants, equivalence, crossings and the rest pass.

Sign-off counts 748,681 um2 of cells, 59.05% of the core. This is the fifth well-founded attempt at IHP setup on the fixed outline and the first that meets it; the area is the price of the spread placement, and the project's own utilization check fails on it. The own checks, run by the same ``make signoff``, pass 19 of 20: all eight chains shift, no control output is unknown after reset, and nothing is drawn on TopMetal2, but ``FAIL utilization 59.1% (748681 um2 of cells in 1267845 um2 of core), target 58%, accepted 53% to 58%``, so ``make signoff`` ended with an error. The miss stands in ``signoff/pending``.

Not tried, for the area: dropping the timing-driven placement's kept repair buffers, a smaller setup margin at global route now that detailed routing loses only 0.14 ns against it, and area recovery (``repair_timing -recover_power``, which on a single-Vt kit downsizes cells off the critical paths) at global route. Each of them reruns the route stage.

Release run from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixth run's build was assembled from stages run at successive commits. A second clean clone at 3fcb080 therefore ran ``make signoff SIGNOFF_ARGS=--record`` once, from an empty build folder, for both levels. Placement came out with the same slack as the sixth run (-0.141 ns) but not the same database: legalization oriented some cells differently (170 lines of the placement DEF differ, such as ``input20982`` placed ``FS`` against ``S``). From there the runs parted:

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth run: setup, hold (ns)
     - Release run: setup, hold (ns)
   * - global route
     - -0.186, +0.043
     - +0.081, -0.005
   * - detailed route
     - -0.049, +0.007
     - -0.355, -0.008
   * - route, slow corner scaled by 1.12
     - -0.383
     - -0.753
   * - ECO (flow's extraction)
     - +0.018, +0.042
     - +0.011, +0.041

The release run's ECO repaired with 166 buffers and 236 cells sized up, removed 86 chained rebuffer cells and sized up 11 more in its second repair; 297 cells changed and 1,293 nets were rerouted (102 on guides over their pins), from 3,537 markers to none, in 2,086 s. No closing round was needed. The cells fill 749,155 um2.

``signoff run signoff/hsc_sg13g2.toml -j 4 --out build/signoff/hsc_sg13g2 --record`` ended **SIGNOFF PASS**, 28 checks passed and 6 not applicable (``excerpts/hsc_sg13g2_release_signoff_summary.txt``): setup +0.011 ns at the slow corner (``excerpts/hsc_sg13g2_final_worst_setup.txt``), hold +0.050 ns at the fast corner (``excerpts/hsc_sg13g2_final_worst_hold.txt``), mode shift +16.34 ns, clock-pin slew 103.0 ps, port registers within 0.156 ns of the clock's mean, drop 0.11%, power 34.3 mW, 749,155 um2 of cells (59.09% of the core by sign-off's count). The project's own checks, run by the same make, pass 19 of 20 (``excerpts/hsc_sg13g2_own_checks.txt``): all eight chains shift, no control output is unknown after reset and nothing is drawn on TopMetal2, but ``FAIL utilization 59.1% (749155 um2 of cells in 1267845 um2 of core), target 58%, accepted 53% to 58%``, so ``make signoff`` ended with ``Error 1``. This is the signed-off ``hsc_sg13g2``.

The two runs from the same scripts met setup by 0.018 and 0.011 ns, from route stages 0.37 ns apart, so the margin is thin and a rerun of the flow can land on either side of it.

Seventh run: area on the fixed outline
--------------------------------------

The release run at 3fcb080 met setup but filled 59.1% of the core. ``scripts/area_growth.py`` on that build accounts for every added cell (its table is the source of the figures below):

.. list-table::
   :header-rows: 1

   * - Reason
     - Cells
     - Area (um2)
   * - timing-driven placement, repairs kept in both iterations
     - +10,184
     - +91,800
   * - scan conversion (3,680 flip-flops to their scan twins)
     - 0
     - +53,416
   * - clock tree
     - +1,580
     - +41,303
   * - setup and hold repair, placement to ECO
     - +471
     - about +11,800
   * - tie cells, shared by up to eight loads
     - +719
     - +5,218
   * - port buffers
     - +390
     - +2,830
   * - antenna diodes
     - +479
     - +2,607

Timing-driven placement was the largest single item. In its second iteration, at an overflow of 0.19, it replaced 3,562 buffers by 10,181 (``GPL-0107: repair_design delta area 65456.586 um^2 (+9.97%)``), and all of them were kept. The repair after placement then had only 149 endpoints to mend. Synthesis also left 41,608 of ABC's buffers in the netlist (81,146 cells, 1.19 mm2), which the floorplan stage removed.

Run A (77d04f3) took ABC's buffers out in synthesis (39,543 cells), left the timing-driven repairs virtual (``-keep_resize_below_overflow 0``), and gave each branch's leftover registers a leaf buffer of their own in the tree stage (29 buffers). The area fell at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run at 3fcb080: area (um2), setup (ns)
     - Run A: area (um2), setup (ns)
   * - placement
     - 693,426, -0.141
     - 634,044, -0.225
   * - tree
     - 737,586, -0.013
     - 673,716, -0.011
   * - global route, before its repair
     - -, -0.186
     - -, -0.452
   * - global route
     - 746,234, +0.081
     - 682,546, +0.017
   * - ECO, slow corner scaled by 1.12, before repair
     - -, -0.753
     - -, -0.923
   * - ECO
     - 749,155, +0.011
     - -, -0.671

Run A lost 0.94 ns from global route to extraction, and its ECO could not recover it. Its first repair reached -0.579 ns, and the removal of 19 chained rebuffer cells then took the second repair to -1.101 ns. The first closing round reached -0.461 ns, and the second stopped with signal 11 (exit 139), so make kept the first round's outputs. The worst paths after the ECO ended in single-strength gates on long nets::

    1    0.171    2.340    1.853    4.838 v _60111_/Y (sg13g2_nand3_1)
    1    0.104    1.566    1.287    5.186 ^ _58935_/Y (sg13g2_o21ai_1)

(fanout, capacitance in pF, slew, delay and arrival in ns). Without the kept placement repairs, the repairs before routing saw these nets only through placement estimates, which read long nets 1.16 to 1.28 times short of the slow corner's extraction.

Trial B, on a copy of run A's flow, scaled the slow corner's placement estimates by 1.25 in the placement and tree repairs (the scale that the ECO already used) and kept the ECO's chain removal only where it gained. It reached global route at +0.121 ns with 685,939 um2, and the route stage at -0.034 ns, against -0.500 ns in run A. Its ECO read -0.443 ns before repair (run A -0.923 ns) and -0.170 ns after the first repair. The chain removal took that to -1.096 ns, and the new guard repaired again with buffering to -0.157 ns.

The flow of release 1.0 (75b3e1b) keeps the scale and the guard, and every IHP ``repair_design`` holds slews to half of the cells' 2.51 ns limit, since the weak gates on long nets stood within that limit. With the slew limit, placement ended at 644,718 um2 and -0.272 ns on the scaled estimates, and the tree at 687,052 um2 and -0.018 ns, in a trial that was stopped there.

Trial B's closing rounds both stopped with signal 11 at their first rebuffering move, as run A's second round had, so its ECO result (-0.109 ns on 3 endpoints) stood. The trace is that of OpenROAD issue 8188 (``grt::GlobalRouter::getPinGridPositions`` called from ``rsz::Resizer::makeBufferedNetGroute``). Closing rounds now resize only (``repair_timing -skip_buffering``, commit 70e2e67). That round, run once on a copy of trial B's ECO result with the release flow, ran to the end: its ``repair_design`` held the slews to half the limit (213 cells resized, 69 buffers on 46 nets), its ``repair_timing`` resized 1 cell, 884 nets were rerouted from 4,111 markers to none, and extraction read setup +0.124 ns and hold +0.043 ns, at 688,559 um2 (54.3% of the core).

Release 1.0
~~~~~~~~~~~

Release 1.0 (70e2e67) was built by one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone from an empty build folder. On ``hsc_sg13g2``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run at 3fcb080: area (um2), setup (ns)
     - Run A: area (um2), setup (ns)
     - Release 1.0: area (um2), setup (ns)
   * - synthesis, cells
     - 81,146
     - 39,543
     - 39,543
   * - placement
     - 693,426, -0.141
     - 634,044, -0.225
     - 644,718, -0.272 (slow estimates scaled)
   * - tree
     - 737,586, -0.013
     - 673,716, -0.011
     - 687,052, -0.018
   * - global route
     - 746,234, +0.081
     - 682,546, +0.017
     - 692,647, +0.127
   * - route
     - -, -0.355
     - -, -0.500
     - -, +0.122
   * - ECO, before repair (slow corner scaled by 1.12)
     - -, -0.753
     - -, -0.923
     - -, -0.098
   * - ECO
     - 749,155, +0.011
     - -, -0.671
     - 694,986, +0.078

The ECO's first repair reached +0.133 ns. Removing 27 chained rebuffer cells took it to -0.473 ns, and the guard repaired again to +0.133 ns (its log line prints both figures a billion times too large, since ``sta::worst_slack`` already returns the kit's unit; the comparison itself is in one unit). 207 cells changed and 1,008 nets were rerouted to no marker, in 2,403 s. No closing round was needed (``eco round 1: not needed, setup 0.078, hold 0.039``). The leakage stage swapped nothing, since the kit has one Vt, and the cells fill 694,986 um2, 54.8% of the core. ``scripts/area_growth.py`` on this build accounts for every cell (``excerpts/hsc_sg13g2_area_growth.txt``).

Each gated group's registers now hang at one depth. After the ECO the generator loop gates spread 0.139 and 0.137 ns (``reports/final_gated_groups.txt``), where in the release run at 3fcb080 two registers of one loop gate were clocked 0.30 ns apart (1.949 against 1.647 ns) and 13 of 386 registers sat one level up.

``signoff run signoff/hsc_sg13g2.toml -j 4 --out build/signoff/hsc_sg13g2 --record`` ended **SIGNOFF PASS**, 28 checks passed and 6 not applicable (``excerpts/hsc_sg13g2_release_1_0_signoff_summary.txt``): setup +0.078 ns at the slow corner (``excerpts/hsc_sg13g2_release_1_0_worst_setup.txt``), hold +0.046 ns at the fast corner (``excerpts/hsc_sg13g2_release_1_0_worst_hold.txt``), mode shift +16.37 ns, clock-pin slew 72.7 ps, port registers within 0.120 ns of the clock's mean, drop 0.07%, power 34.6 mW, 694,986 um2 of cells (54.8% of the core by sign-off's count), and the die area goal met at 1,316,997 um2. The project's own checks, run by the same make, pass 40 of 42 (``excerpts/hsc_sg13g2_release_1_0_own_checks.txt``): all eight chains shift, no control output is unknown after reset, utilization is 54.8% and nothing is drawn on TopMetal2. The read-back of the views fails on the slow-corner timing model, which reads the input setup of ``s_axis_tvalid`` as -0.067 ns where the block's own timing reads +0.097 ns, 0.164 ns optimistic against its tolerance of 0.15 ns (the comparison's exit and its item count as two). ``make signoff`` therefore ended with ``Error 1``. The IHP utilization row has left the pending list, and this miss is its only row. The layout of ``hsc_sg13g2`` is signed off; its timing model for the slow corner is not fit for hand-off at ``s_axis_tvalid`` until the cause is found.

Release 1.1
-----------

Release 1.1 (40a40f4) was built by one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone from an empty build folder. Its ``hsc_sg13g2`` flow differs from release 1.0's in one log line of the ECO, and its layout equals release 1.0's from the ECO on: equal ``eco.def`` and ``final.def``, equal SPEF bodies, and GDS content equal by KLayout's ``LayoutDiff`` (runs, Repeatable builds). The mirroring pass flipped ``_62812_`` and ``_62814_`` the other way at placement, and the global route read +0.127 ns, as in release 1.0. The ECO's guard now logs the slacks in the library's unit::

    eco: 27 chained rebuffer cells, 27 removed
    eco: setup -0.473 after the chains were removed, against 0.133 before; repair again

The ECO ended at +0.078 ns and +0.039 ns, and neither closing round was needed. The cells take 694,986 um2, 54.8% of the core.

``signoff run signoff/hsc_sg13g2.toml -j 4 --out build/signoff/hsc_sg13g2 --record`` ended **SIGNOFF PASS**, 28 checks passed and 6 not applicable (``excerpts/hsc_sg13g2_release_signoff_summary.txt``), with every recorded figure equal to release 1.0's: setup +0.078 ns at the slow corner (``excerpts/hsc_sg13g2_final_worst_setup.txt``), hold +0.046 ns at the fast corner (``excerpts/hsc_sg13g2_final_worst_hold.txt``), shift +16.37 ns, clock-pin slew 72.7 ps, port registers within 0.120 ns of the clock's mean, drop 0.07% and power 34.6 mW. The project's own checks pass 41 of 41 (``excerpts/hsc_sg13g2_own_checks.txt``). The read-back now judges each timing model against the block timed without the SDC's derates, as ``write_timing_model`` writes it; at the slow corner the model reads the input setup within 0.009 ns of the block and the clock-to-output delay within +0.105 ns, and the derates' share is 0.164 ns at ``s_axis_tvalid`` (runs, Read-back of the timing models). make exited 0. This is the signed-off ``hsc_sg13g2`` of release 1.1.
