# Braintree-HSC

Braintree-HSC is a fast-hop amplitude and phase settling corrector. After each synthesizer hop it multiplies every complex baseband sample by one plus a sum of complex damped exponentials, whose parameters calibration writes over a register ring. One SystemVerilog RTL is hardened as two flat, logic-only blocks: `hsc_asap7` (ASAP7, 1.0 GHz) and `hsc_sg13g2` (IHP SG13G2, 166 MHz).

![hsc_asap7 routed](runs/pictures/hsc_asap7_routed.png)

The picture is the routed `hsc_asap7` block of release 1.1 (101.7 x 84.8 um core), M5 in red and M4 in green. The pass-through bus runs north to south on M5 through the middle half. The routed `hsc_sg13g2` of the same run is in `runs/pictures/hsc_sg13g2_routed.png` (Metal4 red, Metal3 green).

## Status

- **Release 1.1 is commit 40a40f4, and both levels are signed off.** It was built by one `make signoff SIGNOFF_ARGS=--record` in a clean clone from an empty build folder: both levels from synthesis through the ECO, the leakage recovery, the GDS and the hand-off views, then `signoff run` and the project's own checks on each. make exited 0.
  - `hsc_asap7` ended `SIGNOFF PASS`, 27 checks passed and 7 not applicable; its own checks passed 39 of 39.
  - `hsc_sg13g2` ended `SIGNOFF PASS`, 28 passed and 6 not applicable; its own checks passed 41 of 41.
  - `signoff run --release` ended `SIGNOFF PASS` on both levels, 28 checks passed on `hsc_asap7` and 29 on `hsc_sg13g2` (`runs/excerpts/*_release_bars_summary.txt`). It ran on a second build of 40a40f4, one `make signoff SIGNOFF_ARGS=--record` from an empty build folder on 2026-12-27 (6,943 s, make exited 0), since the first build's folder was lost when its machine was shut down. That build renewed `runs/signoff.csv` with all 30 figures equal to the first build's, and passed its own checks 39 of 39 and 41 of 41 (runs, Repeatable builds, section A second build of release 1.1).
  - Summaries are in `runs/excerpts/*_release_signoff_summary.txt`, worst paths in `runs/excerpts/*_final_worst_*.txt`, and the own checks in `runs/excerpts/*_own_checks.txt`.
- **Release 1.0 (70e2e67)** passed sign-off on both levels but not its own checks: the read-back of the IHP views judged the slow timing model 0.164 ns optimistic at `s_axis_tvalid`, over its 0.15 ns tolerance. The cause was the comparison: OpenSTA's `write_timing_model` sets the SDC's derates aside while it writes, by design, and the read-back compared the model with the derated block. Timed without derates, the block reads every model's input setup within 0.009 ns. The read-back now judges the model that way, and reports the derates' share (0.164 ns at most, IHP slow corner) as a figure, which the integration notes give to the chip (runs, Read-back of the timing models).
- **ASAP7 leakage recovery** swapped 8,246 LVT cells to RVT, against 4,386 in release 1.0. Slow-corner leakage fell from 161.9 to 99.9 uW (-38.3%) and typical from 15.67 to 8.92 uW; the mix is RVT 89.0%, LVT 10.6%, SLVT 0.3%. Release 1.0's stage had stopped early on a false reading of its own timing, which was the timer's incremental update after cells were swapped back. Every swap back is now followed by a full update, and the stage fails if its incremental and full timing differ (runs, Routing hsc_asap7, section The leakage stage's stale timing).
- **IHP area is met on the fixed outline**: the cells fill 54.8% of the core, against 59.1% in the release run at 3fcb080. Synthesis takes ABC's buffers out (39,543 cells instead of 81,146), and timing-driven placement no longer keeps its repairs, which had added 10,184 buffers. `scripts/area_growth.py` accounts for every cell that each stage adds (runs, Closure of hsc_sg13g2, section Seventh run).
- **IHP setup has margin**: +0.078 ns after the ECO, from a route stage at +0.122 ns (run A, without the next two fixes, reached -0.500 ns there). The repairs before routing scale the slow corner's placement estimates by 1.25 to match extraction, every IHP `repair_design` holds slews to half the cells' limit, and each gated clock group hangs its registers at one depth (the generator loop gates spread 0.14 ns instead of 0.30 ns).
- **Builds repeat.** Release 1.1 equals release 1.0 from synthesis to the ECO on both levels, and to the GDS content on `hsc_sg13g2`. OpenROAD's mirroring pass flipped two IHP cells the other way at placement once more, which a later legalization evened out again. A second build of release 1.1 gave the same 30 sign-off figures (runs, Repeatable builds).
- **Hand-off views and integration notes.** `make views` writes a standalone SDC for each mode beside the GDS, abstract LEF, netlists, SPEF, timing models and the Vt mix, and `scripts/read_views.sh` reads each back. The chip integration notes are doc/integration.rst.
- **Timing models corrected after release 1.1.** Release 1.1's models read the clock-to-output arcs up to 0.105 ns late (IHP slow corner; 15.3 ps on ASAP7), because OpenSTA's `write_timing_model` counted the SDC's output load twice. Commit 6d906e9 writes them with the SDC's loads set aside, and they now read the block's outputs within 1.3 ps at every corner. The correction also shows what the late arcs had covered: the derates' share at the outputs (25.7 ps and 0.159 ns) and the effect of a slow clock edge at the block's clock pin (up to 10.5 ps and 0.084 ns), which the integration notes give to the chip. On release 1.1's layout, a copy of its second build folder in a clone at 6d906e9, `make signoff SIGNOFF_ARGS=--record` redid only the GDS, its picture and the views, and ended `SIGNOFF PASS` on both levels (27 and 28 checks passed) with the same 30 sign-off figures, the own checks passing 39 of 39 and 41 of 41, and make exiting 0 (`runs/excerpts/*_corrected_models_readback.txt`). The GDS equals release 1.1's in content. No build of 6d906e9 from an empty folder and no `--release` run on it were made, so release 1.1 (40a40f4) stays the signed-off release, and the views of 6d906e9 or later are the ones to hand off (runs, Read-back of the timing models, section The output arcs: the SDC's load counted twice).
- The RTL is frozen at commit 035ebc9 (specification, RTL freeze).
- **CI** (`.ci/run`, which runs `make ci`) passed 6 of 6 in a clean clone with an empty HOME at commit 94538de (792 s), and before that at ece4e5f (852 s). The README's own commit, which follows 94538de, changes only this line. The commits after 40a40f4 change records, documents, the pending list and this README, correct the timing models in `flow/views.tcl` (6d906e9, above), add `scripts/probes/derate_hold_share.tcl`, and move the read-back's block session into a procedure that the probe shares; `scripts/read_views.sh` gave the same lines on both levels before and after that move (runs, Read-back of the timing models, section The derates' share at hold).

Figures come from release 1.1 (40a40f4) unless a row says otherwise; its two builds gave the same sign-off figures. The README's own commit follows that run; see the CI item above for what the later commits change.

| Target | Limit | hsc_asap7 | hsc_sg13g2 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | full sign-off in release 1.1 |
| Release bars (`--release`) | SIGNOFF PASS | PASS (28 passed) | PASS (29 passed) | `signoff run --release` on the second build of release 1.1 |
| Project's own checks | all pass | 39 of 39 | 41 of 41 | `scripts/signoff_checks.sh`, run by the same make |
| Bench runs passing | all | 9 of 9 | 9 of 9 | full sign-off |
| Samples per clock | at least 1.0 | 1.000 | 1.000 | same, run `workload` |
| Latency | at most 8 clocks | 6 | 6 | same |
| Line and branch coverage | 90% | 100%, 98.6% | 100%, 98.6% | same; also in CI |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | 100%, 100% | same; also in CI |
| Setup slack, func, slow corner | at least 0 | +20.4 ps | +0.078 ns | same |
| Hold slack, worst corner | at least 0 | +4.4 ps (FF) | +0.046 ns (fast) | same |
| Setup and hold, mode shift | at least 0 | +4.26 ns, +4.4 ps | +16.37 ns, +0.046 ns | same |
| Clock-pin slew at typical | 60 ps / 150 ps | 19.2 ps | 72.7 ps | same |
| Port registers from the clock's mean, func | 50 ps / 0.3 ns | 9.4 ps | 0.120 ns | same |
| Fanout at most the cells' limit | 8 on IHP | passed | passed | same |
| Utilization after routing | 53% to 58% | 55.4% | 54.8% | own layout check |
| Die area (goal) | 9,450 / 1,317,000 um2 | 9,449.6 um2 | 1,316,996.8 um2 | full sign-off |
| Scan flip-flops, chains | all, 8 | all 3,680 in 8 chains, which shift | all 3,680 in 8 chains, which shift | own scan shift simulation |
| SLVT share, RVT share (ASAP7), after leakage recovery | at most 25%, at least 35% | 0.3%, 89.0% | one Vt | leakage stage; own layout check |
| Leakage at the slow corner (ASAP7 SS 100 C, IHP 125 C) and typical | reported | 99.9 uW and 8.9 uW (161.9 and 15.7 before recovery) | 45.5 uW and 10.1 uW (one Vt, nothing to recover) | leakage stage report |
| Static IR drop | 2% / 3% | 0.33% | 0.07% | full sign-off |
| Power on the workload | reported | 7.62 mW | 34.6 mW | full sign-off |
| DRC, LVS | clean | clean (stock rule classes only) | clean | same |
| TopMetal2 drawn (IHP) | none | - | none | own check |
| Router markers | 0 | 0 | 0 | route stage and ECO |
| Synthesized cells, placed cells | bound 90,000 / 60,000 | 31,195, 34,809 | 39,543, 47,453 | full sign-off |

## Open items

Nothing is open against a target, and `signoff/pending` is empty. These are known limits and weaknesses:

- **Timing models carry no on-chip variation and no clock-slew axis.** `write_timing_model` sets the SDC's derates aside, so the chip must add their share where it times a model: up to 19.7 ps of input setup and 25.7 ps of clock to output on `hsc_asap7`, and 0.164 ns and 0.159 ns on `hsc_sg13g2`, at the slow corner (read-back of the corrected models). A clock pin driven by the SDC's port driver rather than an ideal edge makes the outputs up to 10.5 ps and 0.084 ns later than the models. At hold, at the fast corner, they lengthen an input's hold requirement by up to 10.7 ps and 0.059 ns and shorten the shortest clock to output by up to 12.8 ps and 0.060 ns (`scripts/probes/derate_hold_share.tcl` on the rebuild of release 1.1; runs, Read-back of the timing models). The integration notes say how to time the block at the chip (doc/integration.rst).
- **IHP closing rounds resize only**, because every IHP round that buffered stopped with signal 11 (`grt::GlobalRouter::getPinGridPositions` called from `rsz::Resizer::makeBufferedNetGroute`, the trace of OpenROAD issue 8188). A resize-only round took a trial layout from -0.109 to +0.124 ns. Releases 1.0 and 1.1 needed no round on either level, and `scripts/probes/round_crash.tcl` still repeats the crash.
- **The ECO's chain removal** costs setup in every run (to -0.473 ns from +0.133 ns on IHP in both releases), and the guard repairs it back each time.
- **OpenROAD's mirroring pass** flips the same two IHP cells either way from build to build. A later legalization evened them out in both releases, but a different netlist may not be so lucky (runs, Repeatable builds).
- **The leakage stage's timer** goes stale after a swap back, inside OpenROAD; where exactly was not traced. The stage works round it with a full update and stops if its incremental and full timing disagree.
- **The ASAP7 abstract** obstructs M1 to M9 over the whole block (`write_abstract_lef -bloat_occupied_layers`), so it offers the chip none of the M8 and M9 tracks that the block's straps leave free (doc/integration.rst).
- **The GDS and picture rules go by file dates**, unlike the stages before them, which go by content. A build folder reused in a fresh clone remakes them; the GDS that results equals the old one in content.
- **Repeated code.** `duplicates` pairs the leaf-buffer code of the tree stage with the fanout split beside it in `flow/clock_fanout.tcl`, two table builders in `scripts/area_growth.py`, and the two figure-only comparisons of `scripts/read_views.py`; none has been merged into one procedure.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 and IHP SG13G2 platforms under `$FLOW_HOME/platforms` and `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through placement, `signoff run --early` on the placed databases, and the floorplan and scan check |
| `make place LEVEL=hsc_asap7` | synthesis, floorplan, scan, grid and placement of one level into `build/LEVEL/` |
| `make gds LEVEL=...` | the clock tree, routing, the ECO and its closing rounds, the leakage recovery (ASAP7; IHP has one Vt), and the GDS |
| `make views LEVEL=...` | the hand-off views in `build/LEVEL/views/`: GDS, abstract LEF, netlists with and without supplies, a standalone SDC for each mode, SPEF and a timing model for each corner, and the Vt mix on ASAP7 (doc/integration.rst lists them) |
| `make signoff` | both levels to GDS and views, then the full `signoff run` and `scripts/signoff_checks.sh` on each (hours); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make early LEVEL=...` | early sign-off on the placed database |
| `make check-floorplan LEVEL=...` | outline, utilization, pin sides, layers, scan flip-flops and chains |
| `scripts/signoff_checks.sh LEVEL` | the project's own checks: scan shift simulation, four-state reset simulation in Icarus, utilization and Vt mix, clock trees, TopMetal2 on IHP, clock-path slew, and the read-back of every view (`scripts/read_views.sh`) |
| `scripts/planted_faults.sh LEVEL` | plants a defect for each own check and expects that check to fail on it |
| `python3 scripts/area_growth.py build/LEVEL` | the cells and area that each stage adds, by reason |
| `python3 scripts/signoff_summary.py build/signoff/LEVEL/report.json` | one line per sign-off check, as in the excerpts under `runs/excerpts/` |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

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
