# Braintree-HSC

Braintree-HSC is a fast-hop amplitude and phase settling corrector. After each synthesizer hop it multiplies every complex baseband sample by one plus a sum of complex damped exponentials, whose parameters calibration writes over a register ring. One SystemVerilog RTL is hardened as two flat, logic-only blocks: `hsc_asap7` (ASAP7, 1.0 GHz) and `hsc_sg13g2` (IHP SG13G2, 166 MHz).

![hsc_asap7 routed](runs/pictures/hsc_asap7_routed.png)

The picture is the routed `hsc_asap7` block (101.7 x 84.8 um core), M5 in red and M4 in green. The pass-through bus runs north to south on M5 through the middle half. The routed `hsc_sg13g2` of the fifth run is in `runs/pictures/hsc_sg13g2_routed.png` (Metal4 red, Metal3 green).

## Status

- **hsc_asap7 is signed off**, on the layout of the rerun from placement (stages to the route at commit 4a3aa4f, ECO at d1e7e10): `signoff run signoff/hsc_asap7.toml --record` ended `SIGNOFF PASS`, 27 checks passed and 7 not applicable, and the project's own checks passed 19 of 19 (runs, Routing hsc_asap7, section Rerun from placement). The flow has changed since in the tree stage, the route stage's marker repair and the ECO, so a rebuild of `hsc_asap7` from the current scripts reruns from the tree stage. The fifth run of the current flow did not give a new ASAP7 layout: its ECO left 324 router markers (open items).
- **hsc_sg13g2 is not signed off.** The fifth run, built from a clean worktree of the current flow, ends `SIGNOFF OPEN`: 27 checks pass and only `slack` is open (runs, Closure of hsc_sg13g2, section Fifth run). Setup misses by 0.098 ns at the slow corner on one of 7,377 endpoints (`stage_band[1]` to `g_term[0].u_generator.staged[12]`, through an `sg13g2_a22oi_1` driving 0.127 pF), listed in `signoff/pending`. The fanout of the pass-through clock trees, which failed `electrical` on the fourth run, now passes: the tree stage splits each first-level buffer that drove 16 loads into two of eight. Hold passes at +0.044 ns, mode shift passes, and the cells fill 57.7% of the fixed outline. This is the fourth attempt at IHP setup on the fixed outline, and setup stays on the pending list with its best figure.
- The RTL is frozen at commit 035ebc9 (specification, RTL freeze).
- CI (`.ci/run`, which runs `make ci`) passed 6 of 6 in a clean clone with an empty HOME at commit 1cc9536. Later commits change only this README and the specification.

Figures come from the runs named in each row. The README's own commit is the one that follows those runs.

| Target | Limit | hsc_asap7 | hsc_sg13g2 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | OPEN: slack | full sign-off of each level's current layout (ASAP7 rerun at d1e7e10; IHP fifth run) |
| Bench runs passing | all | 9 of 9 | 9 of 9 | same |
| Samples per clock | at least 1.0 | 1.000 | 1.000 | same, run `workload` |
| Latency | at most 8 clocks | 6 | 6 | same |
| Line and branch coverage | 90% | passed | passed | same; also in CI |
| Mutants caught | 85% of 30, 70% of 20 | passed | passed | same; also in CI |
| Setup slack, func, slow corner | at least 0 | +57.2 ps | -0.098 ns (1 endpoint) | same |
| Hold slack, worst corner | at least 0 | +6.8 ps (FF) | +0.044 ns (fast) | same |
| Setup and hold, mode shift | at least 0 | +4.27 ns, +6.8 ps | +16.39 ns, +0.044 ns | same |
| Clock-pin slew at typical | 60 ps / 150 ps | 19.7 ps | 132.5 ps | same |
| Fanout at most the cells' limit | 8 on IHP | passed | passed | same |
| Utilization after routing | 53% to 58% | 55.9% | 57.7% | own layout check on the same layouts |
| Scan flip-flops, chains | all, 8 | all, 8 chains shift | all, 8 chains shift | own scan shift simulation |
| SLVT share, RVT share (ASAP7) | at most 25%, at least 35% | 0.3%, 65.8% | one Vt | own layout check |
| Static IR drop | 2% / 3% | 0.33% | 0.12% | full sign-off |
| Power on the workload | reported | 7.71 mW | 33.5 mW | same |
| DRC, LVS | clean | clean (stock rule classes only) | clean | same |
| TopMetal2 drawn (IHP) | none | - | none | own check |
| Router markers | 0 | 0 | 0 after the ECO | ECO stages |
| Cells other than fill | planned 33,000 / 48,000 | 35,338 logic cells (Vt count) | 51,855 placed cells (sign-off's count) | own layout check; full sign-off |

## Open items

- **hsc_sg13g2 setup, -0.098 ns on one endpoint.** The fifth run reached the route stage at -0.904 ns (-1.394 ns with the slow corner's capacitance scale): detailed routing gives some nets far more capacitance than global routing counted (an `sg13g2_nor2_1` drives 0.133 pF to a load 142 um away), in two crowded regions of the layout (`runs/pictures/hsc_sg13g2_routed.png`). The reworked ECO took it to -0.151 ns and its first closing round to -0.098 ns; the second closing round stopped with signal 11 in the resizer (`grt::GlobalRouter::addDirtyNet` from a pin swap), as did a closing round in the other ECO run of this session. The layout is the first round's, read back from its DEF. Not tried: a route stage reached with those regions spread (placement density or padding), and a closing round on a database that was not read back from DEF (a driver-buffering round on the read-back database kept 258 router markers).
- **The ECO reworks of this session** (runs, Closure of hsc_sg13g2, section Fifth attempt): the resizer had no parasitics source in the ECO (`EST-0027`) and counted every net it changed with no wire; it now estimates them from placement, scaled on IHP to the slow corner's extraction, repairs with no global route in the session, and reroutes the touched nets by an incremental global route from the database's guides. Short new nets that this route leaves without guides get guides over their pins, and the stage fails on a net left without wires (97 such nets had been left unrouted without a message). A closing round that crashes now keeps the outputs of the round before. The IHP ECO of the fifth run ran with `flow/eco_steps.tcl` at 652e3e5; the later change adds only the ASAP7 branch (global route before the repair, `eco_route_first`), but the file's content changed, so make would rerun the IHP ECO stage.
- **hsc_asap7 on the current flow.** The fifth run rebuilt `hsc_asap7` from synthesis; its tree stage gave 271 clock inverters (267 and 269 before, so the stage still does not repeat exactly), and its route had +67.5 ps. Its ECO (52 hold buffers, 175 nets rerouted) left 324 router markers through the repair rounds, Metal1 and Metal2 spacing between the supply rails and rerouted clock roots of the table entries, and the router stopped twice on pins without access (`DRT-1231`), with the reroute started either after or before the repair. It was stopped, and the signed-off ASAP7 layout stays the one built at 4a3aa4f and d1e7e10.
- **`make signoff` has not run end to end.** The fifth run began as `make signoff SIGNOFF_ARGS=--record` in a clean worktree; each level's ECO stage was rerun there as its scripts changed, and `hsc_sg13g2` was signed off from `build/` after the stage's crash and the DEF read-back above.
- Leakage recovery on ASAP7 is not in the flow. The Vt mix meets its bounds as synthesized (no SLVT to recover). A trial that swapped LVT cells to RVT by slack cut slow-corner leakage from 163 to 92 uW at +20 ps of setup, but its own timing read false misses late in the pass, so it was not added.
- The hand-off views (`make views`) of `hsc_sg13g2` were written for the fifth layout; those of `hsc_asap7` are the rerun's, written with make told to take its database as up to date (`make -o`).
- The flow stages repeat a few report snippets (`duplicates`), which have not been moved into a shared procedure.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 and IHP SG13G2 platforms under `$FLOW_HOME/platforms` and `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through placement, `signoff run --early` on the placed databases, and the floorplan and scan check |
| `make place LEVEL=hsc_asap7` | synthesis, floorplan, scan, grid and placement of one level into `build/LEVEL/` |
| `make gds LEVEL=...` | the clock tree, routing, the ECO and its closing rounds, and the GDS |
| `make views LEVEL=...` | the hand-off views in `build/LEVEL/views/`: LEF, netlists, SDC, GDS, and SPEF and a timing model for each corner, plus the Vt mix on ASAP7 |
| `make signoff` | both levels to GDS and views, then the full `signoff run` and `scripts/signoff_checks.sh` on each (hours); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make early LEVEL=...` | early sign-off on the placed database |
| `make check-floorplan LEVEL=...` | outline, utilization, pin sides, layers, scan flip-flops and chains |
| `scripts/signoff_checks.sh LEVEL` | the project's own checks: scan shift simulation, four-state reset simulation in Icarus, utilization and Vt mix, clock trees, TopMetal2 on IHP, clock-path slew |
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
