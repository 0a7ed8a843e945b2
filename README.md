# Braintree-HSC

Braintree-HSC is a fast-hop amplitude and phase settling corrector. After each synthesizer hop it multiplies every complex baseband sample by one plus a sum of complex damped exponentials, whose parameters calibration writes over a register ring. One SystemVerilog RTL is hardened as two flat, logic-only blocks: `hsc_asap7` (ASAP7, 1.0 GHz) and `hsc_sg13g2` (IHP SG13G2, 166 MHz).

![hsc_asap7 routed](runs/pictures/hsc_asap7_routed.png)

The picture is the routed `hsc_asap7` block of release 1.2 (101.7 x 84.8 um core), which ends `SIGNOFF OPEN` on its drop item (see Status), M5 in red and M4 in green. The pass-through bus runs north to south on M5 through the middle half. The routed `hsc_sg13g2` of release 1.2 is in `runs/pictures/hsc_sg13g2_routed.png` (Metal4 red, Metal3 green).

## Status

- **Release 1.2 is built on both levels. `hsc_sg13g2` is signed off with its release bars. `hsc_asap7` ends `SIGNOFF OPEN`, so it is not signed off, because sign-off's drop solver cannot judge its grid at a chip's bump feed.** Release 1.2 mends two faults of the ring interface and widens the `hsc_asap7` grid for a chip's bumps 50 um apart (runs, Ring faults and the ASAP7 grid at a chip's bumps).
  - A bad READ (wrong length, reserved bit, space 3 or term out of range) left the older data in the read buffer, and the next FETCH returned it. Every taken READ now empties the buffer.
  - A status READ cleared the sample-domain flags and counts (`rejected`, `rejected_count`, `sample_reset`) when the word was captured, and a ring reset before the FETCH lost them. The sample side now returns them in the next status word unless the word was fetched.
  - The bench runs `read_buffer` and `status_keep` fail on the RTL before the fix (e2c1a07) and pass after it (38318ff). Both levels' sign-off runs below passed `bench` (15 of 15), `coverage` (lines 100%, branches 98.7%) and `mutants` (100%).
- **`hsc_sg13g2` of release 1.2 ended `SIGNOFF PASS`**, 28 checks passed and 6 not applicable. It was built at 875b252 by `make gds` and `make views` from an empty build folder, then judged by `make signoff-level SIGNOFF_ARGS=--record`. Setup +0.134 ns and hold +0.045 ns at the worst corners, power 34.7 mW on the workload, drop 0.078%. Its own checks (`scripts/signoff_checks.sh`) passed 41 of 41, and `signoff run --release` on the same build ended `SIGNOFF PASS` with 29 checks passed (`runs/excerpts/hsc_sg13g2_release_1_2_*.txt`).
- **`hsc_asap7` of release 1.2 ended `SIGNOFF OPEN`**, 26 checks passed, `ir` open and 7 not applicable (`runs/excerpts/hsc_asap7_release_1_2_signoff_summary.txt`). It was built from the same empty folder, up to the ECO at 875b252 and from the markers stage on at 4dd16b7, and judged by `make signoff-level SIGNOFF_ARGS=--record` at 4af4c73, which renewed its rows of `runs/signoff.csv`. Setup +20.0 ps and hold +5.3 ps at the worst corners, power 7.648 mW on the workload, and DRC, LVS, routing, equivalence, crossings and timing in every mode and corner passed.
  - The ECO kept one router marker, a short on M3 against a `VDD` via stack, and the markers stage (4dd16b7) rerouted that net with the 52 nets around it and ended with none. The leakage recovery swapped 8,530 LVT cells to RVT (slow-corner leakage 166.8 to 102.8 uW).
  - Sign-off feeds each net at one M9 point in each 50 um cell, at the worst phase, and read 2.156% on `VDD` against the 2% limit. Its solver leaves out the M9 resistance between two node rows of every `VDD` strap, though each strap is one continuous shape, so the grid below that row is fed only around it. The same feed 0.1 um lower, across the gap, reads 1.100%. `signoff/pending` lists the item as a `tool:` row.
  - The project's own solver (`scripts/grid_drop.py`, run by `scripts/ir_share.sh`) solves the same shapes at sign-off's resistances and stands in. At the worst phase it reads 1.434% on `VDD` and 1.507% on `VSS`, within the 2% limit (runs, Ring faults and the ASAP7 grid at a chip's bumps, section The drop solver's gap).
  - `signoff run --release` on the same build passed 27 checks and failed `ir` only, since it counts an open item as failed, so the release bars of `hsc_asap7` do not pass at release 1.2 (`runs/excerpts/hsc_asap7_release_1_2_bars_summary.txt`).
- **The `hsc_asap7` grid misses its share of the drop at a chip's bumps.** At that feed the block takes 1.51% of the 2% limit (own solver, workload power), over its share of 1%, so a chip with bumps 50 um apart has 0.49% left for its own grid. `signoff/pending` lists the miss. On the placed block with the power spread by cell area, the grid of release 1.1 drops 5.1% at that feed and the release 1.2 grid 0.96%, but the workload's power gathers in the clock tree. The denser M8 breaks the kit's M8.S.6 and M8.S.8 spacing rules far more often than release 1.1's grid, both classes that sign-off counts among a stock ASAP7 block's.
- **Release 1.1 (40a40f4)** is the last release signed off on both levels, with release bars (`signoff run --release`) on both. Its records stay in `runs/` and `runs/excerpts/`.
- **CI** (`.ci/run`, which runs `make ci`): `.ci/run` in a clean clone of 3e140fc with an empty HOME passed 6 of 6 checks in about 36 minutes (bench 2,060 s, placement of `hsc_sg13g2` 851 s, at THREADS=4 with no other run). It also passed at 1bfc208, the last commit that changed the flow. The commits after 3e140fc change this README only.

Figures come from release 1.2 unless the row says otherwise. The `hsc_asap7` figures are from its sign-off at 4af4c73 and its own checks at 2602a8d on the release 1.2 build.

| Target | Limit | hsc_asap7 | hsc_sg13g2 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN: 26 passed, `ir` open (`tool:` row) | PASS | release 1.2 sign-off |
| Release bars (`--release`) | SIGNOFF PASS | FAIL: 27 passed, `ir` failed (the `tool:` row) | PASS (29 passed) | `signoff run --release` on the release 1.2 build |
| Project's own checks | all pass | 43 of 45 (the two drop-share items fail, pending) | 41 of 41 | `scripts/signoff_checks.sh` on the release 1.2 build |
| Bench runs passing | all | 15 of 15 items | 15 of 15 items | release 1.2 sign-off |
| Samples per clock | at least 1.0 | 1.000 | 1.000 | same |
| Latency | at most 8 clocks | 6 | 6 | same |
| Line and branch coverage | 90% | 100%, 98.7% | 100%, 98.7% | same |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | 100%, 100% | same |
| Setup slack, func, slow corner | at least 0 | +20.0 ps | +0.134 ns | same |
| Hold slack, worst corner | at least 0 | +5.3 ps (FF) | +0.045 ns (fast) | same |
| Setup and hold, mode shift | at least 0 | +4.25 ns, +5.3 ps | +16.38 ns, +0.045 ns | same |
| Port registers from the clock's mean, func | 50 ps / 0.3 ns | 14.0 ps | 0.098 ns | same |
| Utilization after routing | 53% to 58% | 56.3% | 54.8% | own checks |
| Die area (goal) | 9,450 / 1,317,000 um2 | 9,449.6 um2 | 1,316,996.8 um2 | release 1.2 sign-off |
| Static IR drop, sign-off | 2% / 3% | 2.156% on `VDD` at the 50 um bump feed, the solver's gap (`tool:` row) | 0.078% (every pin fed) | same |
| Static IR drop at the 50 um bump feed, own solver | 2% | 1.434% `VDD`, 1.507% `VSS` | - | `scripts/ir_share.sh` |
| The block's share of the drop at that feed | 1% | 1.51% (miss, pending) | - | same |
| Power on the workload | reported | 7.648 mW | 34.7 mW | release 1.2 sign-off |
| DRC, LVS | clean | clean (stock rule classes only) | clean | same |
| Router markers | 0 | 0 | 0 | same |
| Synthesized cells | bound 90,000 | 31,387 | 39,471 | same |

## Open items

`signoff/pending` lists two rows: sign-off's drop item of `hsc_asap7`, which its solver cannot judge (`tool:`), and the block's share of the drop at a chip's bumps, which the grid misses. These are also open:

- **Release bars of `hsc_asap7`** do not pass at release 1.2 while the `tool:` row stands.
- **The `hsc_asap7` grid's M8** breaks M8.S.6 and M8.S.8 far more often than release 1.1's. Sign-off counts both among a stock block's classes. A grid that meets the drop share and keeps M8 legal needs its stacks rebuilt, which changes the signal layers.
- **The own drop solver** models each wire as a line along its long side, so it leaves out the spread of current across a strap's width near a feed point, and it takes each M1 rail and the M2 rail over it as one wire. Where sign-off's solver is whole, the own solver reads 18% to 30% more drop. No other solver was run against it.
- **Timing models carry no on-chip variation and no clock-slew axis**. The chip must add the derates' share where it times a model (doc/integration.rst gives the figures).
- **IHP closing rounds resize only**, because every IHP round that buffered stopped with signal 11 in OpenROAD's resizer (the trace of OpenROAD issue 8188). No release needed a round on either level.
- **The ECO's chain removal** costs setup in every run, and the guard repairs it back each time (release 1.2 on IHP: +0.095 ns before, +0.039 ns after removal, +0.134 ns after the guard).
- **OpenROAD's mirroring pass** flips the same two IHP cells either way from build to build (runs, Repeatable builds).
- **The leakage stage's timer** goes stale after a swap back, inside OpenROAD; the stage works round it with a full update.
- **The ASAP7 abstract** obstructs M1 to M9 over the whole block (`write_abstract_lef -bloat_occupied_layers`).
- **Repeated code.** `duplicates` pairs the leaf-buffer code of the tree stage with the fanout split beside it in `flow/clock_fanout.tcl`, two table builders in `scripts/area_growth.py`, and the two figure-only comparisons of `scripts/read_views.py`.
- **IHP's sign-off drop** still feeds every TopMetal1 pin, since the specification sizes only the ASAP7 grid for bumps.
- **Ring-domain status fields** (`not_taken`, `bad_frame`, `not_taken_count`) of a status word that is never fetched are not returned. A ring reset clears them by design, and otherwise only a READ sent without first fetching that word loses them.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, NumPy and SciPy (SciPy for `scripts/grid_drop.py` only, `pip install scipy`), and the ASAP7 and IHP SG13G2 platforms under `$FLOW_HOME/platforms` and `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through placement, `signoff run --early` on the placed databases, and the floorplan and scan check |
| `make place LEVEL=hsc_asap7` | synthesis, floorplan, scan, grid and placement of one level into `build/LEVEL/` |
| `make gds LEVEL=...` | the clock tree, routing, the ECO and its closing rounds, the markers stage, the leakage recovery (ASAP7; IHP has one Vt), and the GDS |
| `make views LEVEL=...` | the hand-off views in `build/LEVEL/views/`: GDS, abstract LEF, netlists with and without supplies, a standalone SDC for each mode, SPEF and a timing model for each corner, and the Vt mix on ASAP7 (doc/integration.rst lists them) |
| `make signoff` | both levels to GDS and views, then the full `signoff run` and `scripts/signoff_checks.sh` on each (hours); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make early LEVEL=...` | early sign-off on the placed database |
| `make check-floorplan LEVEL=...` | outline, utilization, pin sides, layers, scan flip-flops and chains |
| `scripts/signoff_checks.sh LEVEL` | the project's own checks: scan shift simulation, four-state reset simulation in Icarus, utilization and Vt mix, clock trees, TopMetal2 on IHP, clock-path slew, the read-back of every view (`scripts/read_views.sh`), and on ASAP7 the drop at a chip's bumps at every phase of the array (`scripts/ir_share.sh`, which reads sign-off's power by instance and solves the grid with `scripts/grid_drop.py`) |
| `scripts/planted_faults.sh LEVEL` | plants a defect for each own check and expects that check to fail on it |
| `python3 scripts/area_growth.py build/LEVEL` | the cells and area that each stage adds, by reason |
| `python3 scripts/signoff_summary.py build/signoff/LEVEL/report.json` | one line per sign-off check, as in the excerpts under `runs/excerpts/` |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

`scripts/bump_feed.tcl`, the bump-feed sweep on OpenROAD's `psm`, the solver that sign-off uses, is run by no check since the own solver took over (4af4c73). It stays in the tree for the grid study and runs as it stands at 2602a8d (runs, Ring faults and the ASAP7 grid at a chip's bumps).

Stages rerun when the content of their inputs changes. Each level pins its thread count, because the router's result depends on it: 8 on hsc_asap7 and 4 on hsc_sg13g2.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC by kit and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/` | the CI driver and the project's own checks |
| `doc/` | specification, interface note and design review |
| `runs/` | run table, run records, pictures and report excerpts |
