Runs
====

One row per run that reached a stage and decided something. Timing is at the slow corner with 5% derates and the level's uncertainty, with ideal clocks before the tree. Hold is the worst of the slow and fast corners. Area is placed cell area with taps. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - both
     - fc3193a
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,419 and 1,305,345 (TERMS = 3)
     - First synthesis and the choice of TERMS
   * - trial placement, TERMS = 3
     - hsc_asap7
     - 9778a29
     - placement
     - -1,124 ps
     - -2,059 ns
     - -2.3 ps
     - -
     - -
     - 6,094
     - First placement
   * - trial placement, TERMS = 3
     - hsc_sg13g2
     - 9778a29
     - placement
     - -1.470 ns
     - -664.6 ns
     - +0.088 ns
     - -
     - -
     - 867,142
     - First placement
   * - placement, TERMS = 2
     - hsc_asap7
     - 6cd6d61
     - placement
     - +119.1 ps
     - 0
     - +0.26 ps
     - -
     - -
     - 4,579
     - First placement
   * - placement, TERMS = 2
     - hsc_sg13g2
     - 6cd6d61
     - placement
     - +0.062 ns
     - 0
     - +0.089 ns
     - -
     - -
     - 655,073
     - First placement
   * - clock tree and global route
     - hsc_asap7
     - 51169c9
     - global route, detailed route not converged
     - +7.0 ps
     - 0
     - +6.6 ps
     - none after the extra iterations
     - 22 router markers after nine iterations
     - 4,811
     - README, Open items
   * - first full sign-off
     - hsc_sg13g2
     - 51169c9, configuration ac5f5b7
     - sign-off
     - -0.483 ns
     - -2.528 ns
     - +0.043 ns
     - none
     - 0 (16 antenna nets)
     - 718,392
     - First full sign-off of hsc_sg13g2
   * - ECO on the routed database
     - hsc_sg13g2
     - 0bde799
     - ECO, detailed route, antenna repair
     - +0.021 ns (flow's extraction)
     - 0
     - +0.042 ns
     - none
     - 0 router markers, 0 antenna nets
     - -
     - First full sign-off of hsc_sg13g2
   * - second full sign-off, after the ECO
     - hsc_sg13g2
     - 49d3b7c
     - sign-off, only record fails
     - +0.021 ns
     - 0
     - +0.046 ns
     - none
     - 0, antenna 0
     - 718,584
     - First full sign-off of hsc_sg13g2
   * - detailed route
     - hsc_asap7
     - 49d3b7c
     - detailed route, stopped after 3 h 17 min at 38 GB
     - -
     - -
     - -
     - -
     - 16 to 22 markers from iteration 7 to 12
     - -
     - Routing hsc_asap7
   * - route probe, iterations 0 to 4
     - hsc_asap7
     - db4390a
     - detailed route, bounded
     - -
     - -
     - -
     - -
     - 63 markers, 62 of them in M9 strap columns
     - -
     - Routing hsc_asap7
   * - narrow via stacks, route, ECO, first full sign-off
     - hsc_asap7
     - 69363f7; ECO again at 6f49816 with the same figures
     - sign-off, SIGNOFF PASS
     - +50.5 ps
     - 0
     - +7.2 ps
     - none
     - 0
     - 4,817
     - Routing hsc_asap7
   * - fixed outline and pass-through bands, route, ECO
     - hsc_sg13g2
     - 69363f7; ECO again at 6f49816 with the same result
     - ECO, no sign-off run
     - -2.707 ns (flow's extraction)
     - -60.8 ns
     - -0.091 ns
     - none
     - 0 router markers
     - -
     - Closure of hsc_sg13g2 at its fixed outline

   * - ECO with a 15 um legalization window, on a copy of the third run
     - hsc_sg13g2
     - 4a3aa4f
     - ECO, trial
     - -0.283 ns (flow's extraction)
     - -1.856 ns
     - +0.026 ns
     - none
     - 0 router markers
     - -
     - Closure of hsc_sg13g2 at its fixed outline
   * - fourth run, trials to global route (shared ties, clock branches of sg13g2_buf_8, setup margin)
     - hsc_sg13g2
     - 4a3aa4f
     - global route
     - +0.151 ns
     - 0
     - +0.030 ns
     - none
     - -
     - 729,284
     - Closure of hsc_sg13g2 at its fixed outline
   * - fourth run, route, ECO, first closing round, full sign-off
     - hsc_sg13g2
     - 4a3aa4f to the route; ECO at 8a9e763
     - sign-off, SIGNOFF FAIL (slack open, electrical)
     - -0.235 ns
     - -0.985 ns
     - +0.036 ns
     - none
     - 0 router markers; DRC clean
     - 730,200
     - Closure of hsc_sg13g2 at its fixed outline
   * - rerun from placement, ECO, full sign-off
     - hsc_asap7
     - 4a3aa4f to the route; ECO at d1e7e10
     - sign-off, SIGNOFF PASS
     - +57.2 ps
     - 0
     - +6.8 ps
     - none
     - 0
     - 4,819
     - Routing hsc_asap7
   * - ECO reworks on the fourth run's routed database (parasitics source, clock fanout split, reroute variants)
     - hsc_sg13g2
     - 9198be6 to 6c7fbb4
     - ECO, closing rounds stopped
     - -0.309 ns, -0.730 ns and -0.335 ns (flow's extraction, three variants)
     - -
     - +0.044 ns
     - none
     - 0 router markers
     - -
     - Closure of hsc_sg13g2 at its fixed outline
   * - fifth run from a clean worktree: route, ECO, first closing round, full sign-off
     - hsc_sg13g2
     - dabfedd to the route; ECO at 652e3e5
     - sign-off, SIGNOFF OPEN (slack)
     - -0.098 ns
     - -0.098 ns
     - +0.044 ns
     - none
     - 0 router markers; DRC clean
     - 732,036
     - Closure of hsc_sg13g2 at its fixed outline
   * - fifth run from a clean worktree: route and ECO
     - hsc_asap7
     - dabfedd to the route; ECO at 652e3e5 and 53dcfae
     - ECO, stopped with 324 router markers
     - +67.5 ps (route stage)
     - 0
     - +5.9 ps
     - none
     - 324 router markers after the ECO
     - -
     - Routing hsc_asap7

   * - global placement at density 0.64 in a clean clone, to the route stage
     - hsc_sg13g2
     - 73cfe78
     - route; stopped in its ECO
     - -1.172 ns (route stage, slow corner scaled by 1.12)
     - -49.770 ns
     - -0.049 ns
     - none
     - 0 router markers
     - 729,842
     - Closure of hsc_sg13g2 at its fixed outline
   * - sixth run, density 0.56: route and first ECO
     - hsc_sg13g2
     - bb683aa to the route; ECO at 7a9b948
     - ECO, closing rounds stopped
     - -0.101 ns
     - -0.147 ns
     - +0.042 ns
     - none
     - 0 router markers
     - 748,950
     - Closure of hsc_sg13g2 at its fixed outline
   * - ECO routing the whole block again, in a clean clone
     - hsc_asap7
     - 73cfe78
     - ECO, GDS
     - +52.9 ps
     - 0
     - +6.3 ps
     - none
     - 0 router markers
     - 4,854
     - Routing hsc_asap7
   * - sixth run, density 0.56: ECO with chain removal, assembled release clone's ``make signoff``
     - hsc_sg13g2
     - bb683aa to the route; ECO at 8861888; signed off at 3fcb080
     - sign-off, SIGNOFF PASS; own checks 19 of 20 (utilization 59.1%)
     - +0.018 ns
     - 0
     - +0.042 ns
     - none
     - 0 router markers; DRC clean
     - 748,681
     - Closure of hsc_sg13g2 at its fixed outline
   * - assembled release clone: tree stage to the ECO, ``make signoff``
     - hsc_asap7
     - 909a79c from the tree stage; ECO at 8861888; signed off at 3fcb080
     - sign-off, SIGNOFF PASS; own checks 19 of 19
     - +57.5 ps
     - 0
     - +7.3 ps
     - none
     - 0 router markers; DRC clean
     - 4,818
     - Routing hsc_asap7
   * - release run: one ``make signoff`` from an empty build folder
     - hsc_asap7
     - 3fcb080
     - sign-off, SIGNOFF PASS; own checks 19 of 19
     - +59.6 ps
     - 0
     - +7.8 ps
     - none
     - 0 router markers; DRC clean
     - 4,819
     - Routing hsc_asap7
   * - release run: one ``make signoff`` from an empty build folder
     - hsc_sg13g2
     - 3fcb080
     - sign-off, SIGNOFF PASS; own checks 19 of 20 (utilization 59.1%)
     - +0.011 ns
     - 0
     - +0.050 ns
     - none
     - 0 router markers; DRC clean
     - 749,155
     - Closure of hsc_sg13g2 at its fixed outline
   * - run A: ABC's buffers out in synthesis, timing-driven placement repairs unkept, leaf depth
     - hsc_sg13g2
     - 77d04f3
     - ECO and one closing round; the second round stopped with signal 11
     - -0.461 ns
     - -
     - +0.041 ns
     - none
     - 0 router markers
     - 682,546 at global route
     - Closure of hsc_sg13g2 at its fixed outline, section Seventh run
   * - run A
     - hsc_asap7
     - 77d04f3
     - ECO
     - +73.3 ps
     - 0
     - +7.2 ps
     - none
     - 0 router markers
     - 4,816
     - Repeatable builds
   * - trial B: slow-corner estimates scaled by 1.25 before routing
     - hsc_sg13g2
     - 77d04f3 and the scale
     - ECO; both closing rounds stopped with signal 11
     - -0.109 ns
     - -
     - +0.038 ns
     - none
     - 0 router markers
     - 685,939 at global route
     - Closure of hsc_sg13g2 at its fixed outline, section Seventh run
   * - resize-only closing round on trial B's ECO result
     - hsc_sg13g2
     - 70e2e67
     - one closing round
     - +0.124 ns
     - 0
     - +0.043 ns
     - none
     - 0 router markers
     - 688,559
     - Closure of hsc_sg13g2 at its fixed outline, section Seventh run
   * - release 1.0: one ``make signoff`` from an empty build folder
     - hsc_asap7
     - 70e2e67
     - sign-off, SIGNOFF PASS; leakage recovery; own checks 39 of 39
     - +20.3 ps
     - 0
     - +4.4 ps
     - none
     - 0 router markers; DRC clean
     - 4,816
     - Routing hsc_asap7, section Release 1.0
   * - release 1.0: one ``make signoff`` from an empty build folder
     - hsc_sg13g2
     - 70e2e67
     - sign-off, SIGNOFF PASS; own checks 40 of 42 (the slow-corner model of the views, at s_axis_tvalid)
     - +0.078 ns
     - 0
     - +0.046 ns
     - none
     - 0 router markers; DRC clean
     - 694,986
     - Closure of hsc_sg13g2 at its fixed outline, section Release 1.0
   * - leakage stage trial with a full update after each swap back, on a copy of release 1.0's ``eco.odb``
     - hsc_asap7
     - 40a40f4
     - leakage recovery, 8,246 swaps, 161.9 to 99.9 uW
     - +20.4 ps
     - 0
     - +7.2 ps (flow SDC)
     - none
     - -
     - 4,816
     - Routing hsc_asap7, section The leakage stage's stale timing
   * - release 1.1: one ``make signoff`` from an empty build folder
     - hsc_asap7
     - 40a40f4
     - sign-off, SIGNOFF PASS; leakage recovery; own checks 39 of 39
     - +20.4 ps
     - 0
     - +4.4 ps
     - none
     - 0 router markers; DRC clean
     - 4,816
     - Routing hsc_asap7, section Release 1.1
   * - release 1.1: one ``make signoff`` from an empty build folder
     - hsc_sg13g2
     - 40a40f4
     - sign-off, SIGNOFF PASS; own checks 41 of 41
     - +0.078 ns
     - 0
     - +0.046 ns
     - none
     - 0 router markers; DRC clean
     - 694,986
     - Closure of hsc_sg13g2 at its fixed outline, section Release 1.1
   * - release 1.1, second build: one ``make signoff`` from an empty build folder, then ``signoff run --release``
     - hsc_asap7
     - 40a40f4
     - sign-off, SIGNOFF PASS; own checks 39 of 39; release bars SIGNOFF PASS, 28 passed
     - +20.4 ps
     - 0
     - +4.4 ps
     - none
     - 0 router markers; DRC clean
     - 4,816
     - Repeatable builds, section A second build of release 1.1
   * - release 1.1, second build: one ``make signoff`` from an empty build folder, then ``signoff run --release``
     - hsc_sg13g2
     - 40a40f4
     - sign-off, SIGNOFF PASS; own checks 41 of 41; release bars SIGNOFF PASS, 29 passed
     - +0.078 ns
     - 0
     - +0.046 ns
     - none
     - 0 router markers; DRC clean
     - 694,986
     - Repeatable builds, section A second build of release 1.1
   * - corrected timing models: ``make signoff`` at 6d906e9 on a copy of release 1.1's second build folder, which remade only the GDS, its picture and the views
     - hsc_asap7
     - 6d906e9
     - views and sign-off, SIGNOFF PASS; own checks 39 of 39; clock to output of the models within 0.47 ps of the block
     - +20.4 ps
     - 0
     - +4.4 ps
     - none
     - 0 router markers; DRC clean
     - 4,816
     - Read-back of the timing models, section The output arcs: the SDC's load counted twice
   * - corrected timing models: ``make signoff`` at 6d906e9 on a copy of release 1.1's second build folder, which remade only the GDS, its picture and the views
     - hsc_sg13g2
     - 6d906e9
     - views and sign-off, SIGNOFF PASS; own checks 41 of 41; clock to output of the models within 0.0013 ns of the block
     - +0.078 ns
     - 0
     - +0.046 ns
     - none
     - 0 router markers; DRC clean
     - 694,986
     - Read-back of the timing models, section The output arcs: the SDC's load counted twice
   * - release 1.2 build: ``make gds`` and ``make views`` from an empty build folder, then ``make signoff-level SIGNOFF_ARGS=--record``
     - hsc_sg13g2
     - 875b252
     - sign-off, SIGNOFF PASS; own checks 41 of 41; release bars SIGNOFF PASS, 29 passed
     - +0.134 ns
     - 0
     - +0.045 ns
     - none
     - 0 router markers; DRC clean
     - 695,280
     - Ring faults and the ASAP7 grid at a chip's bumps, section Release 1.2
   * - release 1.2 build: ``make gds`` from an empty build folder
     - hsc_asap7
     - 875b252
     - ECO with one router marker left, then the markers stage with none
     - +84.6 ps
     - 0
     - +5.3 ps
     - none
     - 1 router marker after the ECO (short on M3 against a ``VDD`` stack), 0 after the markers stage
     - -
     - Ring faults and the ASAP7 grid at a chip's bumps, section Release 1.2
   * - release 1.2 build: the markers stage (4dd16b7) onward, then ``make signoff-level SIGNOFF_ARGS=--record`` and ``scripts/signoff_checks.sh``
     - hsc_asap7
     - 4af4c73
     - sign-off, SIGNOFF OPEN (``ir`` open on a ``tool:`` row); own checks 43 of 45 (drop share missed on both nets); release bars 27 passed, failed on ``ir`` only
     - +20.0 ps
     - 0
     - +5.3 ps
     - none
     - 0 router markers; DRC clean (stock rule classes only)
     - 4,859 (cells)
     - Ring faults and the ASAP7 grid at a chip's bumps, sections Release 1.2 and The drop solver's gap
