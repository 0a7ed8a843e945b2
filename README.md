# Braintree-HSC

Braintree-HSC is a fast-hop amplitude and phase settling corrector. After each synthesizer hop it multiplies every complex baseband sample by one plus a sum of complex damped exponentials, whose parameters calibration writes over a register ring. One SystemVerilog RTL is hardened as two flat, logic-only blocks: `hsc_asap7` (ASAP7, 1.0 GHz) and `hsc_sg13g2` (IHP SG13G2, 166 MHz).

![hsc_sg13g2 routed](runs/pictures/hsc_sg13g2_routed.png)

The picture is the routed `hsc_sg13g2` block after its ECO (1,212 x 1,009 um core). The placed `hsc_asap7` block is in `runs/pictures/hsc_asap7_place.png`.

## Status

The design is **not signed off**. The RTL, testbench, reference model, constraints and the flow through placement are complete on both levels, and CI runs them. The IHP level has been routed, repaired by an ECO on the routed database and streamed. Its second full `signoff run` passed 28 checks, including slack in both modes at all corners, DRC, LVS, antennas and drop. Only `record` failed, because `runs/signoff.csv` has no recorded row yet, which is listed in `signoff/pending`. The ASAP7 level has its clock tree and global route. Detailed routing did not converge: it was stopped after 3 h 17 min at 16 to 22 router markers. So it has no GDS and no sign-off run.

Figures below come from the runs at commit 49d3b7c (flow) unless the row names another run. The README's own commit is the one that follows it. Run records are in `runs/`.

| Target | Limit | hsc_asap7 | hsc_sg13g2 | Run |
|---|---|---|---|---|
| Bench runs passing | all | 9 of 9 | 9 of 9 | `signoff run --only design,bench` at 20fd512 |
| Samples per clock | at least 1.0 | 1.000 | 1.000 | same, run `workload` |
| Latency | at most 8 clocks | 6 | 6 | same |
| Line and branch coverage | 90% | 100%, 98.6% | 100%, 98.6% | full sign-off of hsc_sg13g2; CI on both |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | same |
| Setup slack, func, slow corner | at least 0 | +7.0 ps at global route | +0.021 ns (second sign-off run, after the ECO) | First full sign-off of hsc_sg13g2 |
| Hold slack, worst corner | at least 0 | +6.6 ps at global route | +0.046 ns | same |
| Setup and hold, mode shift | at least 0 | open | +16.5 ns, +0.046 ns | same |
| Clock-pin slew at typical | 60 ps / 150 ps | open | 101 ps | same |
| Utilization after the tree | 58% | 56% | 58.7% (over) | same; First placement |
| Scan flip-flops, chains | all, 8 | 3,680 of 3,680, 8 | 3,680 of 3,680, 8 | floorplan check; scan shift simulation |
| SLVT share, RVT share (ASAP7) | at most 25%, at least 35% | 0.3%, 66.7% after the tree | one Vt | own layout check on the tree database |
| Static IR drop | 2% / 3% | open (about 1.0% at placement, estimate) | 0.14% | First full sign-off of hsc_sg13g2 |
| DRC, LVS | clean | open | clean (main and extra rules) | same |
| Antennas | clean | no rules in the kit | clean after the ECO (16 nets before) | same |
| Placed cells | planned 33,000 / 48,000 | 32,467 at placement | 49,484 after the ECO | First placement; First full sign-off |

## Open items

- hsc_asap7: detailed routing did not converge. Markers went 9,869, 2,496, 219, 63, 54, then stayed at 16 to 22 from iteration 7 to 12, at 38 GB. The run was stopped, so there is no GDS and no full sign-off run. The next run bounds the router's iterations, so that it writes its database and marker report, reads the markers to find the cause, and lets the ECO stage reroute them. The cause has not been diagnosed. The first suspects are the M2-to-M9 supply via stacks and the tree's non-default rules, which crowd M3 to M7.
- hsc_sg13g2: `runs/signoff.csv` has no recorded row yet (`signoff/pending`). A full run with `--record` adds it, and that run should then end SIGNOFF OPEN. `make signoff` has not yet been run end to end from a clean checkout.
- hsc_sg13g2 utilization after the tree is 58.7%, over the 58% target. The outline must grow by about 1.2% at RTL freeze.
- The pass-through banks are not held to the north and south edges by placement regions, as the floorplan intends.
- RTL freeze is not declared, and leakage recovery on ASAP7 has not been run (its Vt mix already meets the bounds without SLVT).
- `signoff/pending` lists each sign-off miss, and the project's own checks are `scripts/signoff_checks.sh LEVEL`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 and IHP SG13G2 platforms under `$FLOW_HOME/platforms` and `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command): model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through placement, `signoff run --early` on the placed databases, and the floorplan and scan check |
| `make place LEVEL=hsc_asap7` | synthesis, floorplan, scan, grid and placement of one level into `build/LEVEL/` |
| `make place-all` | both levels side by side |
| `make early LEVEL=...` | early sign-off on the placed database |
| `make check-floorplan LEVEL=...` | outline, utilization, pin sides, layers, scan flip-flops and chains |
| `make signoff` | both levels to GDS, then the full `signoff run` and `scripts/signoff_checks.sh` on each (hours) |
| `scripts/signoff_checks.sh LEVEL` | the project's own checks: scan shift simulation, four-state reset simulation in Icarus, utilization and Vt mix, TopMetal2 on IHP, clock-path slew |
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
