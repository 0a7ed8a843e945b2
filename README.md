# Braintree-HSC

Braintree-HSC is a fast-hop amplitude and phase settling corrector. After each synthesizer hop it multiplies every complex baseband sample by one plus a sum of complex damped exponentials, whose parameters calibration writes over a register ring. One SystemVerilog RTL is hardened as two flat, logic-only blocks: `hsc_asap7` (ASAP7, 1.0 GHz) and `hsc_sg13g2` (IHP SG13G2, 166 MHz).

![hsc_asap7 placed](runs/pictures/hsc_asap7_place.png)

The picture is the placed `hsc_asap7` block (101.7 x 84.8 um core), with the M8 and M9 straps.

## Status

The design is **not signed off**. The RTL, the testbench, the reference model, the constraints and the flow through placement are complete on both levels. Clock tree, routing, GDS and the full sign-off run are the open work (see Open items).

Figures below come from commit 63aae9c unless the row names another run.

| Target | Limit | hsc_asap7 | hsc_sg13g2 | Run |
|---|---|---|---|---|
| Bench runs passing | all | 8 of 8 | 8 of 8 | `signoff run --only lock,design,bench` at dcf1506 |
| Samples per clock | at least 1.0 | 1.000 | 1.000 | same, run `workload` |
| Latency | at most 8 clocks | 6 | 6 | same, run `workload` |
| Line and branch coverage | 90% | pass | not run | `--only coverage,mutants` at dcf1506 |
| Mutants caught | 26 of 30 and 14 of 20 | pass, 3 survivors | not run | same |
| Placed setup WNS, slow corner | -50 ps / -0.30 ns at placement | +119.1 ps | +0.062 ns | First placement |
| Placed hold, before the tree | | +0.26 ps | +0.089 ns | First placement |
| Placed utilization (final target 58%) | | 53% | 54% | First placement |
| Scan flip-flops, chains | all, 8 | 3,680 of 3,680, 8 | 3,680 of 3,680, 8 | floorplan check |
| SLVT share, RVT share (ASAP7) | at most 25%, at least 35% | 0%, 68% at placement | one Vt | First placement |
| Setup and hold in every mode, slow and fast corners | met | open | open | |
| Static IR drop | 2% / 3% | about 1.0% scaled to the budget (estimate) | 2.3% at default activity (estimate) | First placement |
| DRC, LVS, antennas | clean | open | open | |

## Open items

- Clock tree, routing, fill and GDS on both levels, then the full `signoff run` in modes `func` and `shift`.
- The pass-through banks are not yet held to the north and south edges by placement regions.
- The project's own scripts (scan shift simulation, four-state reset simulation, layout measurements, Vt mix, TopMetal2 check).
- Hold repair after the tree, and leakage recovery on ASAP7 with timing held.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 and IHP SG13G2 platforms under `$FLOW_HOME/platforms` and `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through placement, `signoff run --early` on the placed databases, and the floorplan and scan check |
| `make place LEVEL=hsc_asap7` | synthesis, floorplan, scan, grid and placement of one level into `build/LEVEL/` |
| `make place-all` | both levels side by side |
| `make early LEVEL=...` | early sign-off on the placed database |
| `make check-floorplan LEVEL=...` | outline, utilization, pin sides, layers, scan flip-flops and chains |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

Stages rerun when the content of their inputs changes. The thread count is `THREADS` (default 4).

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
| `runs/` | run table, run records and pictures |
