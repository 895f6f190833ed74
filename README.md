# Kingpost-DTE

Kingpost-DTE is the DPU's dirty-tracking engine for live migration. It records which 4 KB guest pages the DPU's emulated virtio-blk and NVMe functions write, holds ring posts until those pages are marked, logs inflight commands, and streams the dirty bitmap and the quiesce snapshot to host software. It is a flat ASAP7 block, `kingpost`, at 1.0 GHz with 13 SRAM macros. Its planned size is about 70,000 standard-cell instances (the first estimate, 50,000, was low), and it synthesizes to 69,348 at `COALESCE_DEPTH` 2.

<img src="doc/layout_routed.png" alt="Routed layout of kingpost" width="720">

The picture is the routed design of run route-fifth (`runs/route-fifth.rst`, RTL of commit 24748c8, flow of commit abb3263), drawn from its final database by `flow/layout_image.py` with `IMAGE_WIRES` set, as `make doc-image-routed` runs it: the eight bitmap SRAMs in a row above the south taps, the five event-log SRAMs under the north edge, and the signal and clock wires on M2 to M7 over the cells. `doc/layout_placed.png` is the placed design of run route-third, with the reserved M7 bands under the M8 and M9 straps.

## Targets and results

Timing is read at SS (0.63 V, 100 C) with 5% OCV, scan flops, clock gates and the clock uncertainty in. The SRAM macros have typical views only, so figures that rest on their timing or power are estimates. "Flow" figures come from the project's flow reports; "sign-off" figures come from the complete `signoff` run (`runs/signoff-fourth.rst`).

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup WNS, placed (flow, ideal clocks) | WNS no worse than about -50 ps | +34.3 ps in `func` and `mbist` | `runs/route-third.rst`, ec20d68 |
| Setup WNS after global route and the fixes on it (flow) | WNS >= 0 at sign-off | +16.2 ps before the fixes, +16.8 ps after them and the hold passes, in `func`; 0 slew misses on the global routes (444 before) | `runs/route-fifth.rst`, abb3263 |
| Setup WNS routed, before and after the ECO (flow, extracted) | WNS >= 0 at sign-off | -33.6 ps (TNS -758.6 ps) before, -6.8 ps (two endpoints) after 66 threshold swaps; hold +1.9 ps at FF in `func` | `runs/route-fifth.rst`, abb3263 |
| Setup and hold in every mode at SS and FF (sign-off) | >= 0 | setup -6.8 ps in `func` and `mbist` (two endpoints; best of three attempts -1.3 ps, run route-third), +23.8 ps in `shift` and `capture`; hold +3.5 ps at FF | `runs/signoff-fourth.rst`, abb3263 |
| Instances after synthesis | about 50,000 | 69,020 (11,324 flops) at `COALESCE_DEPTH` 2 | `runs/synth-depth.rst`, `runs/place-depth2.rst` |
| Utilization, aspect ratio | 54%, 1.8:1 | 53.40% after the scan stitch, 54.35% placed, 1.8:1 (die 256.608 x 142.560 um, core 252.288 x 138.240 um) | `flow/check_targets.py`, `runs/route-third.rst` |
| Sustained marks (`marks_per_kcycle`) | >= 2,000 | 2,261 | bench run `test=workload`, 24748c8 |
| Harvest rate (`harvest_bits_per_cycle`) | >= 64 | 64 | bench run `test=harvest`, 24748c8 |
| Mark commit while a post waits (`mark_commit_cycles_max`) | <= 8 cycles | 5 | bench run `test=post_bound`, 24748c8 |
| Post with nothing pending (`post_pass_cycles_max`) | <= 4 cycles | 4 | bench run `test=post_bound`, 24748c8 |
| Merge of back-to-back marks (`merge_bubbles`) | 0 | 0 | bench run `test=merge`, 24748c8 |
| MBIST through the TAP (`mbist_cycles`) | < 20,000 cycles | 2,565 on the RTL and on the final netlist | bench run `test=mbist`; `make netlist-checks` |
| Coverage, lines and branches | 90% | 98.9%, 96.2% | `signoff`, abb3263 |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff`, abb3263 |
| Static IR drop per rail at the workload's own power (sign-off, sources under the bumps) | <= 2.4% | VSS 1.86%, VDD 1.53% at 101.4 mW on the peak functional workload; VSS 1.82%, VDD 1.49% at 97.5 mW on the MBIST workload (second run) | `runs/signoff-fourth.rst`, abb3263 |
| SLVT cells | <= 25% | 11.81% of 76,775 cells routed | `make netlist-checks`, abb3263 |
| Hold buffer area | < 10% of cell area | 3.64% (5,547 buffers) | `make netlist-checks`, abb3263 |
| Scan chains | 16, balanced within one flop | 16 chains of 704 or 705 flops, one lockup latch; shift passes on the final netlist | `make netlist-checks`, abb3263 |
| M7 reserved bands | a third of M7 free of block metal | 27 bands, 33.7% of the tracks, no routed M7 wire or via inside | `flow/check_targets.py`, `make netlist-checks` |
| Router DRC, antenna | 0 | 0 violations after detailed route (12 optimization iterations, 2 h on 12 threads, 35.8 GB peak), 0 antenna violations | `runs/route-fifth.rst`, abb3263 |
| Complete `signoff` run, by `make signoff` from a clean clone | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack and electrical are open, each item in `signoff/pending` | `runs/signoff-fourth.rst`, abb3263 |

## Tools

You need these on the PATH, with the ASAP7 platform in `$FLOW_HOME` (`/opt/orfs/flow` by default) and the kit in `$PDK_ROOT`:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD, for floorplan, placement, clock tree, routing and timing
- Yosys with `read_slang`, for synthesis
- Verilator and Icarus Verilog, for the testbench and the gate-level runs
- KLayout, for GDS and the layout picture
- rumur, for the Murphi models of `make model`; it is the apt package of that name, which `make model-deps` installs (as root)

## Running

`make test` is the test command, and CI (`.ci/run`) calls it. It runs five steps, each even when an earlier one fails, and fails at the end if any failed:

1. `signoff run signoff/kingpost.toml --only lock,design,bench,coverage,mutants`, the twelve bench runs, coverage and the mutants (about 4 minutes)
2. `make ci-depths`, the twelve bench runs and random seed 19 at `COALESCE_DEPTH` 4 and 8 (about 1 minute)
3. `make ci-place`, the flow through the scan stitch, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply (about 7 minutes)
4. `signoff run signoff/kingpost.toml --early` on the stitched database
5. `make check-targets check-targets-fault`, which holds the placed design to the floorplan and scan targets and checks that a rotated macro fails them

`make model` runs the Murphi models, outside CI. `signoff` judges power and IR on the peak functional workload; the MBIST workload is judged by a second run, `signoff run signoff/kingpost.toml -D power_workload=test=mbist --only power,ir`. The IR sources under the bumps are written into `signoff/kingpost.toml` by `make power-sources`. `make netlist-checks` runs the project's own netlist and layout checks (scan chains and shift, four-state reset, Vt share and hold buffers, M7 bands, MBIST on the netlist; `doc/verification.rst`), and `make signoff` builds the design to GDS, runs the complete `signoff` and then those checks on the final database. `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` and `make gds` run the flow stage by stage, with a database after each one in `build/flow/`. `make route` first makes the fixes on the global routes (`flow/route_fix.tcl`: a tie cell for each load of a tie net, port buffers, split clock leaves, slew repair with a margin, then hold in every mode), since the ECO on the routed database only swaps thresholds (`runs/eco-reroute.rst` gives the trial of an ECO that adds cells). Every slew repair holds nets to 20 loads and 120 um, and the global-route parasitics use the layer RC fitted to extraction (`flow/layer_rc.tcl`, from `flow/fit_layer_rc.py`). `make synth-units` counts the standard cells of each unit, and `make clock-figures` reports the insertion delay and skew of each clock on the final database. `make handoff` builds the views for chip integration in `build/handoff/` ([doc/handoff.rst](doc/handoff.rst)), `make integration-check` places the abstract in a top level on the fabric's M7 tracks and bump grid, and `make timing-model-check` compares the Liberty models with flat timing; each has a `-fault` target that must fail. `make doc-image-units` draws the layout by unit and `make doc-image-routed` the routed layout. Build products go under `build/`.

The documents start at [doc/index.rst](doc/index.rst), with the specification in [doc/specification.rst](doc/specification.rst), the bench in [doc/verification.rst](doc/verification.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The RTL, the bench and the layout are complete at full size and routed to GDS with no router violation. `make signoff` ran from a clean clone at commit abb3263 with an empty `build/`, through the flow to GDS (run route-fifth, `runs/route-fifth.rst`), the complete `signoff` run and the project's netlist checks, in 3 hours 46 minutes on 12 threads (`runs/signoff-fourth.rst`). Its verdict is SIGNOFF OPEN: 25 checks pass, and `slack` and `electrical` are open, each item in `signoff/pending` with its figure and cause. `signoff` ends with status 0 on an open verdict, so `make signoff` itself succeeds; only SIGNOFF PASS counts as signed off.

The RTL was frozen at commit 24748c8 and has changed once since, in commit 7c5cf56, for a reason from the sign-off timing report. The fourth complete `signoff` run missed setup by 6.8 ps at SS on lane 1's lookup (`look_dist_q[16]`). That path started at `tap_func_q[1]`, which drove 35 loads through one buffer, and one NAND2x1 of the window-select decode then drove 10 loads and 18.3 fF in 239 ps with every cell already SLVT. Each lane of `rtl/kp_ingress.sv` now registers the tap's function nine times at the boundary (`tap_func_q` and the eight copies of `window_func_q`), and each copy steers its own 11 bits of the window. The copies carry a keep attribute, since synthesis would otherwise merge them. Latency and behaviour at every port are unchanged: a Yosys equivalence proof of the unit passes, and the bench, coverage and mutants give the figures of before. The design synthesizes to 69,348 instances (11,452 flops) against 69,020, and at placement the worst lookup slack of the four lanes rose from 38.9 to 47.7 ps to 53.0 to 93.9 ps. A later RTL change needs a reason from a report, a review or a failing test. The outline is fixed at 1.8:1 and 54% utilization, die 256.608 x 142.560 um and core 252.288 x 138.240 um, and the die area is a sign-off target (`die_area_um2`).

Closed:
- The bench passes all twelve runs with the six figures in range, on the RTL and on both netlists; coverage and both mutant bars pass.
- Setup and hold pass in `shift` and `capture` (+23.8 ps setup), and hold passes in every mode (+3.5 ps at FF), at sign-off.
- The clock checks pass: clock slew 57.1 ps at TT (limit 60 ps) after the slow clock leaves behind the window clock gates were split, and port skew 24.3 ps on `clk_core` and 39.2 ps on `clk_cfg` at SS.
- LVS (traced, the kit has no deck), DRC (on 78 of the die's 390 windows, as `signoff` draws them), routing, power, IR on the peak functional workload, and the structure, placement, grid, crossings, equivalence, gate-level, bench, coverage and mutant checks pass in the fourth `signoff` run; `lock` passed in a run of its own in this checkout, since the clean clone has nothing to compare it with.
- The netlist checks pass on the final database, and each of their fault cases fails as it should.
- The fix stage no longer writes the global routes' guides twice: the databases are 92 MB to 249 MB (3 GB before), and the detailed router peaked at 35.8 GB (47.7 GB before).

Open, with their figures:
- Setup misses by 6.8 ps on two endpoints in `func` and `mbist` at SS, lane 1's lookup through the window select, where one NAND2x1 drives 10 loads and 18.3 fF of extracted wire in 239 ps and every cell is SLVT already. Three attempts (runs route-third, route-fourth and route-fifth) left -1.3, -3.1 and -6.8 ps: the fix stage repairs on the flow's wire estimate, which reads long nets with many loads low, and the ECO on the routed database can only swap thresholds, since an ECO that adds cells costs a full detailed route of about two hours. A probe of useful skew by threshold swaps of two clock leaves, which keeps every wire, reached -4.5 ps and moved the miss to lane 2, since those leaves also launch near-critical paths (`runs/route-fifth.rst`). The target stays open with its best figure, -1.3 ps.
- 13 pins are over the 0.32 ns slew limit at SS (12 at TT, 19 at FF), worst 0.365 ns at FF, on the nets of three repair buffers, for the same reason.
- Size: the design is about 1.4 times the planned 50,000 instances at the smallest coalescing depth (`runs/synth-depth.rst`).
- Mutant 29 (`kp_bank.sv`, a harvest request tag) survives. At depth 2 the second place of a bank's harvest request list is never written, so no port-level test can reach it (`doc/verification.rst`).
- The bench's allowances (`doc/verification.rst`): posts near a page whose window outcome is uncertain are not judged for 64 cycles, and marks whose bit was already set can't be timed. Random seed 19 at depth 8, outside the committed runs, fails the P + 4 check for that reason.
- The pipeline model does not reach a reservation grant whose work ahead misses its deadline, so that half of the second review's case 2 rests on the bench (`doc/models.rst`).
- The kit's fast RVT SIMPLE Liberty has other arcs than the slow one on XOR, XNOR and HA cells (`STA-1111` where the flow loads both corners in one session), so the flow's fast-corner hold through those cells may be mistimed. Sign-off times one corner a session and shows no such warning; its FF figures are the ones that count.
- The SRAM macros have no layout in the kit, so they are empty cells in the GDS, and their timing and power rest on typical views only.
