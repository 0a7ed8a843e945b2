# Braintree-HSC

Braintree-HSC is a fast-hop amplitude and phase settling corrector. After each synthesizer hop it multiplies every complex baseband sample by one plus a sum of complex damped exponentials, whose parameters calibration writes over a register ring. One SystemVerilog RTL is hardened as two flat, logic-only blocks: `hsc_asap7` (ASAP7, 1.0 GHz) and `hsc_sg13g2` (IHP SG13G2, 166 MHz).

![hsc_asap7 routed](runs/pictures/hsc_asap7_routed.png)

The picture is the routed `hsc_asap7` block (101.7 x 84.8 um core), M5 in red and M4 in green. The pass-through bus runs north to south on M5 through the middle half. The routed `hsc_sg13g2` of the previous outline is in `runs/pictures/hsc_sg13g2_routed.png`.

## Status

- **hsc_asap7 is signed off.** The full `signoff run signoff/hsc_asap7.toml --record` ends `SIGNOFF PASS`, with 27 checks passed and 7 not applicable. The project's own checks pass 19 of 19. The flow is at commit d44dc5a, and `runs/signoff.csv` holds the recorded figures.
- **hsc_sg13g2 is not signed off.** Its outline was grown to fit the routed area and its pass-through stages were fenced into their bands. The third routed run was then repaired by the ECO to +0.036 ns of setup on the old wires, but the ECO's reroute detoured nets, and the extracted result missed setup by 2.707 ns and hold by 0.091 ns (runs, Closure of hsc_sg13g2 at its fixed outline). The fix that global-routes the design before the incremental reroute did not change the reroute. No sign-off run was made on this layout. The previous layout of the smaller outline passed every sign-off check but `record` (runs, First full sign-off of hsc_sg13g2).
- The RTL is frozen at commit 035ebc9 (specification, RTL freeze).

Figures come from the runs named in each row. The README's own commit is the one that follows those runs.

| Target | Limit | hsc_asap7 | hsc_sg13g2 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | open | ASAP7: full sign-off at d44dc5a; IHP: none on the current layout |
| Bench runs passing | all | 9 of 9 | 9 of 9 | full sign-off (ASAP7); bench sign-off in CI (both) |
| Samples per clock | at least 1.0 | 1.000 | 1.000 | same, run `workload` |
| Latency | at most 8 clocks | 6 | 6 | same |
| Line and branch coverage | 90% | passed | passed | full sign-off (ASAP7); CI (both) |
| Mutants caught | 85% of 30, 70% of 20 | passed | passed | same |
| Setup slack, func, slow corner | at least 0 | +50.5 ps | -2.707 ns (flow's extracted timing after the ECO) | ASAP7 sign-off; IHP third routed run |
| Hold slack, worst corner | at least 0 | +7.2 ps (FF) | -0.091 ns (same) | same |
| Setup and hold, mode shift | at least 0 | +4.27 ns, +7.2 ps | not run | ASAP7 sign-off |
| Clock-pin slew at typical | 60 ps / 150 ps | 19.5 ps | not run | same |
| Utilization after routing | 53% to 58% | 55.9% | not measured on the new outline | own layout check |
| Scan flip-flops, chains | all, 8 | all, 8 chains shift | previous layout: all, 8 | own scan shift simulation |
| SLVT share, RVT share (ASAP7) | at most 25%, at least 35% | 0.3%, 65.7% | one Vt | own layout check |
| Static IR drop | 2% / 3% | 0.33% | previous layout: 0.14% | ASAP7 sign-off; First full sign-off of hsc_sg13g2 |
| Power on the workload | reported | 7.71 mW | previous layout: 36.8 mW | same |
| DRC, LVS | clean | clean (stock rule classes only) | previous layout: clean | same |
| Router markers | 0 | 0 | 0 after the ECO | route and ECO stages |
| Placed cells | planned 33,000 / 48,000 | 35,312 (31,193 logic) | previous layout: 49,484 | ASAP7 sign-off; First full sign-off of hsc_sg13g2 |

## Open items

- hsc_sg13g2 timing after the ECO. The ECO repairs 338 setup endpoints on the routed wires, then reroutes 1,731 nets on the cells that it resized or moved. The detailed router's first pass over them found 18,074 markers. After the ECO the block had 0.17 m more wire, and a reset enable net had 0.31 pF where it had 0.07 pF. Sixty nets grew 2.5 to 6.2 times in capacitance. Removing only their wires and routing them again on their kept guides gave back their lengths within 8% and -2.669 ns, so the detours lie in the guides that the ECO's incremental global route gave them. Global-routing the whole design before the incremental route gave an identical reroute. Two next steps are open: legalize the resized cells with the unchanged ones locked, which in a probe cut the rerouted nets from 1,731 to 518, and the global router dropped no clock net's rule for congestion, against 37 with the cells free (some resized cells then moved up to 94 um), or reach the route stage with setup margin, so that the ECO has little to resize. The two closing rounds that the flow adds were still running when this README was written, and their result is not part of it.
- hsc_sg13g2 has no sign-off run or record on its new outline (`signoff/pending`).
- Leakage recovery on ASAP7 is not in the flow. The Vt mix meets its bounds as synthesized (no SLVT to recover). A trial that swapped LVT cells to RVT by slack cut slow-corner leakage from 163 to 92 uW at +20 ps of setup, but its own timing read false misses late in the pass, so it was not added.
- `make signoff` has not been run end to end from a clean checkout. Both levels were built stage by stage from the committed scripts, which rerun on content.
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
