# Braintree-HSC

Braintree-HSC is a fast-hop amplitude and phase settling corrector. After each synthesizer hop it multiplies every complex baseband sample by one plus a sum of complex damped exponentials, whose parameters calibration writes over a register ring. One SystemVerilog RTL is hardened as two flat, logic-only blocks: `hsc_asap7` (ASAP7, 1.0 GHz) and `hsc_sg13g2` (IHP SG13G2, 166 MHz).

![hsc_asap7 routed](runs/pictures/hsc_asap7_routed.png)

The picture is the routed `hsc_asap7` block of release 1.0 (101.7 x 84.8 um core), M5 in red and M4 in green. The pass-through bus runs north to south on M5 through the middle half. The routed `hsc_sg13g2` of the same run is in `runs/pictures/hsc_sg13g2_routed.png` (Metal4 red, Metal3 green).

## Status

- **Release 1.0 is commit 70e2e67.** It was built by one `make signoff SIGNOFF_ARGS=--record` in a clean clone from an empty build folder: both levels from synthesis through the ECO, the leakage recovery, the GDS and the hand-off views, then `signoff run` and the project's own checks on each. make ended with `Error 1`, on one own-check item of `hsc_sg13g2` (below).
  - `hsc_asap7` ended `SIGNOFF PASS`, 27 checks passed and 7 not applicable.
  - `hsc_sg13g2` ended `SIGNOFF PASS`, 28 passed and 6 not applicable.
  - The own checks pass 39 of 39 on `hsc_asap7` and 40 of 42 on `hsc_sg13g2`, the read-back of every view included.
  - **`hsc_sg13g2` is therefore not signed off as a release.** The miss is the only row of `signoff/pending` (`own_checks:hsc_sg13g2_read_views`): the slow-corner timing model reads the input setup of `s_axis_tvalid` as -0.067 ns where the block's own timing reads +0.097 ns, 0.164 ns optimistic against the read-back's tolerance of 0.15 ns (2.5% of the period). The other 205 inputs and every output agree within it. Its cause in the model has not been found.
  - `signoff run --release` on the same build ended `SIGNOFF PASS` on both levels (28 and 29 checks passed, `runs/excerpts/*_release_bars_summary.txt`). It does not run the project's own checks, so it does not see the miss above.
  - Summaries are in `runs/excerpts/*_release_signoff_summary.txt`, worst paths in `runs/excerpts/*_final_worst_*.txt`, and the own checks in `runs/excerpts/*_own_checks.txt`.
- **IHP area is met on the fixed outline**: the cells fill 54.8% of the core, against 59.1% in the release run at 3fcb080. Synthesis takes ABC's buffers out (39,543 cells instead of 81,146), and timing-driven placement no longer keeps its repairs, which had added 10,184 buffers. `scripts/area_growth.py` accounts for every cell that each stage adds (runs, Closure of hsc_sg13g2, section Seventh run).
- **IHP setup has margin**: +0.078 ns after the ECO, from a route stage at +0.122 ns (run A, without the next two fixes, reached -0.500 ns there). The repairs before routing scale the slow corner's placement estimates by 1.25 to match extraction, every IHP `repair_design` holds slews to half the cells' limit, and each gated clock group hangs its registers at one depth (the generator loop gates spread 0.14 ns instead of 0.30 ns).
- **Builds repeat.** The band registers were sorted by their handles' memory addresses, which made placement differ between builds. Sorted by name, two builds of release 1.0 give the same layout on both levels: equal DEF and SPEF after the ECO and equal GDS content, the GDS differing only in its date fields. OpenROAD's mirroring pass still flips two IHP cells either way at placement, which a later legalization evens out (runs, Repeatable builds).
- **ASAP7 leakage recovery** is a stage after the ECO. It swapped 4,386 LVT cells to RVT, and slow-corner leakage fell from 161.9 to 128.4 uW. Its own incremental timing turned falsely negative late in the pass and refused the later swaps, whose cause is open.
- **Hand-off views and integration notes.** `make views` writes a standalone SDC for each mode beside the GDS, abstract LEF, netlists, SPEF, timing models and the Vt mix, and `scripts/read_views.sh` reads each back. The chip integration notes are doc/integration.rst.
- The RTL is frozen at commit 035ebc9 (specification, RTL freeze).
- **CI** (`.ci/run`, which runs `make ci`) passed 6 of 6 in a clean clone with an empty HOME at commit 6356c48 (1,184 s), and at 7230a2c before the records. The commit that follows changes only this README.

Figures come from release 1.0 (70e2e67) unless a row says otherwise. The README's own commit follows that run and changes only records, documents, the pending list and report scripts.

| Target | Limit | hsc_asap7 | hsc_sg13g2 | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | full sign-off in release 1.0 |
| Release bars (`--release`) | SIGNOFF PASS | PASS | PASS | `signoff run --release` on the same build |
| Bench runs passing | all | 9 of 9 | 9 of 9 | full sign-off |
| Samples per clock | at least 1.0 | 1.000 | 1.000 | same, run `workload` |
| Latency | at most 8 clocks | 6 | 6 | same |
| Line and branch coverage | 90% | 100%, 98.6% | 100%, 98.6% | same; also in CI |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | 100%, 100% | same; also in CI |
| Setup slack, func, slow corner | at least 0 | +20.3 ps | +0.078 ns | same |
| Hold slack, worst corner | at least 0 | +4.4 ps (FF) | +0.046 ns (fast) | same |
| Setup and hold, mode shift | at least 0 | +4.26 ns, +4.4 ps | +16.37 ns, +0.046 ns | same |
| Clock-pin slew at typical | 60 ps / 150 ps | 19.2 ps | 72.7 ps | same |
| Port registers from the clock's mean, func | 50 ps / 0.3 ns | 9.4 ps | 0.120 ns | same |
| Fanout at most the cells' limit | 8 on IHP | passed | passed | same |
| Utilization after routing | 53% to 58% | 55.4% | 54.8% | own layout check |
| Die area (goal) | 9,450 / 1,317,000 um2 | 9,449.6 um2 | 1,316,996.8 um2 | full sign-off |
| Scan flip-flops, chains | all, 8 | all 3,680 in 8 chains, which shift | all 3,680 in 8 chains, which shift | own scan shift simulation |
| SLVT share, RVT share (ASAP7), after leakage recovery | at most 25%, at least 35% | 0.3%, 78.0% | one Vt | leakage stage; own layout check |
| Leakage at the slow corner (ASAP7 SS 100 C, IHP 125 C) and typical | reported | 128.4 uW and 12.0 uW (161.9 and 15.7 before recovery) | 45.5 uW and 10.1 uW (one Vt, nothing to recover) | leakage stage report |
| Static IR drop | 2% / 3% | 0.33% | 0.07% | full sign-off |
| Power on the workload | reported | 7.65 mW | 34.6 mW | same |
| DRC, LVS | clean | clean (stock rule classes only) | clean | same |
| TopMetal2 drawn (IHP) | none | - | none | own check |
| Router markers | 0 | 0 | 0 | route stage and ECO |
| Synthesized cells, placed cells | bound 90,000 / 60,000 | 31,195, 34,809 | 39,543, 47,453 | full sign-off |

## Open items

- **The IHP slow-corner timing model** is 0.164 ns optimistic at `s_axis_tvalid` (input setup -0.067 ns in the model, +0.097 ns in the block), over the read-back's 0.15 ns tolerance, so `make signoff` of release 1.0 ended with an error (`signoff/pending`). The models were 0.136 ns optimistic at most on the earlier layout, always on the same side. Until the cause is found, the chip must time that input with the netlist and SPEF (doc/integration.rst).
- **The leakage stage's incremental timing** read -249.7 ps of setup at the end of its pass where a new extraction read +20.3 ps, so it refused its later batches and recovered 21% of the slow-corner leakage, against 41% in a trial on an earlier layout. Its final judgment rests on the new extraction and on both modes' timing, so timing is not at risk. The cause is not found (runs, Routing hsc_asap7, section Release 1.0).
- **IHP closing rounds now resize only**, because every IHP round that buffered stopped with signal 11 (`grt::GlobalRouter::getPinGridPositions` called from `rsz::Resizer::makeBufferedNetGroute`, the trace of OpenROAD issue 8188). A resize-only round took a trial layout from -0.109 to +0.124 ns. Release 1.0 needed no round on either level, and `scripts/probes/round_crash.tcl` still repeats the crash.
- **The ECO's chain removal** cost setup in every run of this session (to -0.473 ns from +0.133 ns in release 1.0), and the guard repaired it back each time. Its log line prints the two slacks a billion times too large.
- **OpenROAD's mirroring pass** flips the same two IHP cells either way from build to build. A later legalization evens them out on release 1.0, but a different netlist may not be so lucky (runs, Repeatable builds).
- **The ASAP7 abstract** obstructs M1 to M9 over the whole block (`write_abstract_lef -bloat_occupied_layers`), so it offers the chip none of the M8 and M9 tracks that the block's straps leave free (doc/integration.rst).
- **Repeated code.** `duplicates` pairs the leaf-buffer code of the tree stage with the fanout split beside it in `flow/clock_fanout.tcl`, and two table builders in `scripts/area_growth.py`; neither has been merged into one procedure.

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
