# Braintree-HSC

Braintree-HSC is a fast-hop amplitude and phase settling corrector. After each synthesizer hop it multiplies every complex baseband sample by one plus a sum of complex damped exponentials, whose parameters calibration writes over a register ring. One SystemVerilog RTL is hardened as two flat, logic-only blocks: `hsc_asap7` (ASAP7, 1.0 GHz) and `hsc_sg13g2` (IHP SG13G2, 166 MHz).

![hsc_asap7 routed](runs/pictures/hsc_asap7_routed.png)

The picture is the routed `hsc_asap7` block of the release run (101.7 x 84.8 um core), M5 in red and M4 in green. The pass-through bus runs north to south on M5 through the middle half. The routed `hsc_sg13g2` of the same run is in `runs/pictures/hsc_sg13g2_routed.png` (Metal4 red, Metal3 green).

## Status

- **Both levels pass sign-off from one make run.** The release run was `make signoff SIGNOFF_ARGS=--record`, run once in a clean clone at commit 3fcb080 from an empty build folder. It built both levels from synthesis to GDS and views, then ran `signoff run` on each.
  - `hsc_asap7` ended `SIGNOFF PASS`, 27 checks passed and 7 not applicable.
  - `hsc_sg13g2` ended `SIGNOFF PASS`, 28 passed and 6 not applicable.
  - Summaries are in `runs/excerpts/*_release_signoff_summary.txt`, and worst paths in `runs/excerpts/*_final_worst_*.txt`.
- **The project's own checks**, run by the same make, pass 19 of 19 on `hsc_asap7` and 19 of 20 on `hsc_sg13g2`.
  - The miss is IHP utilization: the cells fill 59.1% of the fixed core, over the specification's 58% ceiling.
  - It stands in `signoff/pending`, and `make signoff` therefore ends with an error.
- **IHP setup is met**, after four attempts that missed.
  - The sixth run spreads the cells at a global placement density of 0.56, down from 0.64. Detailed routing then loses about 0.14 ns against global route instead of 0.85 ns.
  - The ECO removes the chains of single-load buffers that its own setup repair strings.
  - The margin is thin. An earlier run of the same scripts, assembled from stages run at successive commits, met setup by 0.018 ns; the release run met it by 0.011 ns. IHP placement does not repeat exactly (runs, Closure of hsc_sg13g2, sections Sixth run and Release run from an empty build folder).
- **ASAP7's ECO** now routes the whole block again after its hold repair. The incremental route had left 324 markers on the fifth layout; the full reroute finished with no marker in all three runs of this session (runs, Routing hsc_asap7, section Sixth run).
- The RTL is frozen at commit 035ebc9 (specification, RTL freeze).
- **CI** (`.ci/run`, which runs `make ci`) passed 6 of 6 in a clean clone with an empty HOME at commit cfc6459 (and at 3a013fe before the last records).

Figures come from the release run at 3fcb080 unless a row says otherwise. The README's own commit is the one that follows that run.

| Target | Limit | hsc_asap7 | hsc_sg13g2 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | full sign-off in the release run |
| Bench runs passing | all | 9 of 9 | 9 of 9 | same |
| Samples per clock | at least 1.0 | 1.000 | 1.000 | same, run `workload` |
| Latency | at most 8 clocks | 6 | 6 | same |
| Line and branch coverage | 90% | 100%, 98.6% | 100%, 98.6% | same; also in CI |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | 100%, 100% | same; also in CI |
| Setup slack, func, slow corner | at least 0 | +59.6 ps | +0.011 ns | same |
| Hold slack, worst corner | at least 0 | +7.8 ps (FF) | +0.050 ns (fast) | same |
| Setup and hold, mode shift | at least 0 | +4.27 ns, +7.8 ps | +16.34 ns, +0.050 ns | same |
| Clock-pin slew at typical | 60 ps / 150 ps | 19.5 ps | 103.0 ps | same |
| Port registers from the clock's mean, func | 50 ps / 0.3 ns | 21.7 ps | 0.156 ns | same |
| Fanout at most the cells' limit | 8 on IHP | passed | passed | same |
| Utilization after routing | 53% to 58% | 55.9% | **59.1% (miss)** | own layout check in the release run |
| Scan flip-flops, chains | all, 8 | all, 8 chains shift | all, 8 chains shift | own scan shift simulation |
| SLVT share, RVT share (ASAP7) | at most 25%, at least 35% | 0.3%, 65.8% | one Vt | own layout check |
| Static IR drop | 2% / 3% | 0.32% | 0.11% | full sign-off |
| Power on the workload | reported | 7.71 mW | 34.3 mW | same |
| DRC, LVS | clean | clean (stock rule classes only) | clean | same |
| TopMetal2 drawn (IHP) | none | - | none | own check |
| Router markers | 0 | 0 | 0 | ECO stages |
| Cells other than fill | planned 33,000 / 48,000 | 35,327 placed cells | 53,360 placed cells | full sign-off |

## Open items

- **IHP utilization, 59.1% against the 58% ceiling** (`signoff/pending`). The spread placement that meets setup costs 1,435 more repair buffers in timing-driven placement (16,600 um2), and the tree and the ECO add the rest. At density 0.64 the same flow filled 57.7% but missed setup by 0.098 ns (fifth run). Not tried, each needing a new route:
  - dropping the timing-driven placement's kept repair buffers;
  - a smaller setup margin at global route (0.3 ns), now that detailed routing loses only 0.14 ns against it;
  - area recovery at global route.
- **Closing rounds on IHP stop with signal 11.** The crash is in `grt::GlobalRouter::getPinGridPositions`, called from `rsz::Resizer::makeBufferedNetGroute`, at the round's first move. `scripts/probes/round_crash.tcl` repeats it on the first ECO's database in a bare session: with guides removed, with the parasitics source set again, and with buffer removal skipped. The same session on the route stage's database runs to the end. The cause was not found. make keeps the outputs of the round before, and the sixth run needed no round.
- **IHP repeatability.** Placement legalization orients some cells differently from run to run, and the difference grows through global routing. The sixth run's route stage read -0.383 ns and the release run's -0.753 ns (slow corner scaled); both ECOs then met setup, by 0.018 and 0.011 ns.
- **The ASAP7 tree stage does not repeat exactly:** 271 clock inverters in the fifth run, and 269, 269 and 266 in this session's three runs.
- **Leakage recovery on ASAP7** is not in the flow. The Vt mix meets its bounds as synthesized (no SLVT to recover). A trial that swapped LVT cells to RVT by slack cut slow-corner leakage from 163 to 92 uW at +20 ps of setup, but its own timing read false misses late in the pass, so it was not added.
- **Repeated report snippets.** The flow stages repeat a few report snippets (`duplicates`), which have not been moved into a shared procedure.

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
