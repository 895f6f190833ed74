# Kingpost-DTE

Kingpost-DTE is the DPU's dirty-tracking engine for live migration. It records which 4 KB guest pages the DPU's emulated virtio-blk and NVMe functions write, holds ring posts until those pages are marked, logs inflight commands, and streams the dirty bitmap and the quiesce snapshot to host software. It is a flat ASAP7 block, `kingpost`, at 1.0 GHz with 13 SRAM macros. Its planned size is about 70,000 standard-cell instances (the first estimate, 50,000, was low), and it synthesizes to 69,348 at `COALESCE_DEPTH` 2.

<img src="doc/layout.png" alt="Layout of kingpost by unit" width="900">

The picture is the final database of run route-sixth (`runs/route-sixth.rst`, commit 7c5cf56), drawn by `make doc-image-units`: the SRAM macros, the standard cells coloured by unit where their names carry one (registers; the other cells are grey), the pins and the reserved M7 bands. `doc/layout_routed.png` (`make doc-image-routed`) shows the same database with its routed wires.

## Targets and results

Timing is read at SS (0.63 V, 100 C) with 5% OCV, scan flops, clock gates and the clock uncertainty in. The SRAM macros have typical views only, so figures that rest on their timing or power are estimates. "Flow" figures come from the project's flow reports; "sign-off" figures come from the complete `signoff` run (`runs/signoff-fifth.rst`).

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup WNS, placed (flow, ideal clocks) | WNS no worse than about -50 ps | +28.8 ps in `func` and `mbist` | `runs/route-sixth.rst`, 7c5cf56 |
| Setup WNS after global route and the fixes on it (flow, fitted layer RC) | WNS >= 0 at sign-off | +22.9 ps on the global routes, +18.6 ps after the fixes, in `func` | `runs/route-sixth.rst`, 7c5cf56 |
| Setup WNS routed, before and after the ECO (flow, extracted) | WNS >= 0 at sign-off | -4.7 ps (one endpoint) before, +10.9 ps after one threshold swap, in `func`; 0 slew misses | `runs/route-sixth.rst`, 7c5cf56 |
| Setup and hold in every mode at SS and FF (sign-off) | >= 0 | setup passes in `func` and `mbist`; -79.0 ps on 73 endpoints in `shift` and `capture` (the test-mode reset path); hold +1.6 ps | `runs/signoff-fifth.rst`, 19ce10b |
| Slew, capacitance, clock slew, port skew (sign-off) | Liberty and kit limits | all pass (`electrical` 25 of 25, `clocks` 44 of 44) | `runs/signoff-fifth.rst`, 19ce10b |
| Instances after synthesis | about 70,000 | 69,348 (11,452 flops) at `COALESCE_DEPTH` 2 | `runs/route-sixth.rst`, `doc/specification.rst` |
| Die area (`die_area_um2`, locked goal) | 36,550 to 36,600 um2 (256.608 x 142.560 um) | 36,860 um2 (257.580 x 143.100 um): missed, see Status | `runs/signoff-fifth.rst`, 19ce10b |
| Utilization, aspect ratio | 54%, 1.8:1 | 56% after the clock trees, 58% routed, 1.8:1 | `runs/route-sixth.rst` |
| Sustained marks (`marks_per_kcycle`) | >= 2,000 | 2,261 | `signoff`, 19ce10b |
| Harvest rate (`harvest_bits_per_cycle`) | >= 64 | 64 | `signoff`, 19ce10b |
| Mark commit while a post waits (`mark_commit_cycles_max`) | <= 8 cycles | 5 | `signoff`, 19ce10b |
| Post with nothing pending (`post_pass_cycles_max`) | <= 4 cycles | 4 | `signoff`, 19ce10b |
| Merge of back-to-back marks (`merge_bubbles`) | 0 | 0 | `signoff`, 19ce10b |
| MBIST through the TAP (`mbist_cycles`) | < 20,000 cycles | 2,565 | `signoff`, 19ce10b |
| Bench at `COALESCE_DEPTH` 4 and 8 | every run passes | 13 of 13 at each depth (`make ci-depths`) | CI, 19ce10b |
| Coverage, lines and branches | 90% | 98.9%, 96.2% | `signoff`, 19ce10b |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff`, 19ce10b |
| Static IR drop per rail at the workload's own power (sign-off, sources under the bumps) | <= 2.4% | VSS 1.74%, VDD 1.53% at 101.2 mW on the peak functional workload | `runs/signoff-fifth.rst`, 19ce10b |
| SLVT cells | <= 25% | 8.69% of 81,189 cells routed | `make netlist-checks`, 19ce10b |
| Hold buffer area | < 10% of cell area | 5.14% (8,009 buffers) | `make netlist-checks`, 19ce10b |
| Scan chains | 16, balanced within one flop | 16 chains of 712 or 713 flops, one lockup latch; shift passes on the final netlist | `make netlist-checks`, 19ce10b |
| M7 reserved bands | a third of M7 free of block metal | 27 bands, no routed M7 wire or via inside | `make netlist-checks`, 19ce10b |
| Router DRC, antenna | 0 | router 0 after 10 iterations (1 h 7 min on 12 threads, 35.6 GB peak), 0 antenna violations; sign-off's check of the routed wires finds 1 M3 corner-spacing marker | `runs/route-sixth.rst`, `runs/signoff-fifth.rst` |
| Complete `signoff` run | SIGNOFF PASS | SIGNOFF FAIL at the run (routing, goals failed; slack open), OPEN with the rows now in `signoff/pending`; not signed off | `runs/signoff-fifth.rst`, 19ce10b |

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

Not signed off. The flow ran from a clean clone at commit 7c5cf56 with an empty `build/` (run route-sixth, `runs/route-sixth.rst`), and `make signoff` then ran on its databases in the same clone at commit 19ce10b, which changes no input of a flow stage (`runs/signoff-fifth.rst`). Later commits change only `runs/`, the README and the documents. The verdict at the run was SIGNOFF FAIL, with `routing` and `goals` failed and `slack` open; with the rows that `signoff/pending` now holds it reads SIGNOFF OPEN. CI (`.ci/run`, empty HOME, fresh clone at 19ce10b) passed its five steps in 18 minutes.

The RTL was frozen at commit 24748c8 and has changed twice since, in commit 7c5cf56 for a reason from the sign-off timing report, and in commit a8db78c for a failing check. The fourth complete `signoff` run missed setup by 6.8 ps at SS on lane 1's lookup (`look_dist_q[16]`). That path started at `tap_func_q[1]`, which drove 35 loads through one buffer, and one NAND2x1 of the window-select decode then drove 10 loads and 18.3 fF in 239 ps with every cell already SLVT. Each lane of `rtl/kp_ingress.sv` now registers the tap's function nine times at the boundary (`tap_func_q` and the eight copies of `window_func_q`), and each copy steers its own 11 bits of the window. The copies carry a keep attribute, since synthesis would otherwise merge them. Latency and behaviour at every port are unchanged: a Yosys equivalence proof of the unit passes, and the bench, coverage and mutants give the figures of before. The design synthesizes to 69,348 instances (11,452 flops) against 69,020, and at placement the worst lookup slack of the four lanes rose from 38.9 to 47.7 ps to 53.0 to 93.9 ps. After that change the four-state check failed to compile, because Icarus Verilog rejects a variable index into a packed two-dimensional array. Commit a8db78c writes the one-hot selects and the window fields as flat vectors, and a Yosys equivalence proof of the unit against the version before proves all 2,805 points (it fails with 176 unproven points when one index is changed). A later RTL change needs a reason from a report, a review or a failing test. The outline is fixed at 1.8:1 and 54% utilization, die 256.608 x 142.560 um and core 252.288 x 138.240 um, and the die area is a sign-off target (`die_area_um2`).

Closed in this run:
- Setup in `func` and `mbist` passes at SS and FF. The window select of each lane is split over registered copies of the function, and the lane lookups read +11.0 ps and more in the flow's final report.
- Slew and capacitance pass in every mode. The layer RC fitted to extraction brought the global-route estimate within 23 ps of the extracted slack at the worst endpoint (50.4 ps before), and every slew repair holds 20 loads and 120 um.
- Hold (+1.6 ps), clocks, LVS (traced, the kit has no deck), DRC (78 of 390 windows), power, IR, placement, grid, macros, structure, crossings, equivalence, gate-level, bench, coverage and mutants pass. `lock` passes in the working checkout.
- The bench works at every accepted depth: random seed 19 at depth 8 failed on a bench error, which is fixed, and `make ci-depths` runs depths 4 and 8 in CI.
- The planned size is about 70,000 instances (`doc/specification.rst`).
- `make handoff` builds the hand-off views, and the integration check passes with its fault case failing ([doc/handoff.rst](doc/handoff.rst)).

Open, with their figures:
- Setup in `shift` and `capture` misses by 79.0 ps on 73 endpoints at SS (TNS -1.128 ns), from `rst_core_n` through the synchronizers' bypass and the reset tree to `core_status[4]_reg/D`, against the 1000 ps bound that the locked `max_delay_ns` holds in every mode. The flow repairs setup in `capture` only at placement, so the deeper reset tree of the new repair limits lost the slack after it. The fix is a setup pass in `capture` in the fix stage. A bound of the mode's 10 ns period was tried and failed `sdc` against the lock, and was taken back.
- The die is 257.580 x 143.100 um (36,860 um2), over the locked outline goal of 256.608 x 142.560 um, because `flow/floorplan.py` still sizes the die from the synthesized cell area and the window-select change added 328 instances. The fix is to fix the die at the frozen outline in that script, which needs a new run.
- `signoff`'s check of the routed wires finds one M3 corner-spacing marker (`_003636_` and `net13842` at 41.427, 79.209 um) that the router's last iteration did not report.
- The four-state check fails to compile: Icarus Verilog rejects the new window select of `rtl/kp_ingress.sv` (line 191), which Verilator, Yosys and `signoff` accept.
- The timing-model check fails: output hold reads 10.6 to 28.5 ps optimistic at SS, since a Liberty model holds only the late clock-to-output arc, and the clock ports leave up to about 6 ps on `clk_core` and 11 ps on `tck` (`doc/handoff.rst`).
- An ECO that adds cells on the routed database was tried (`runs/eco-reroute.rst`). Its repair closed every func miss on its own reading, but its router works through the whole die at full-route memory, and it is not part of the flow.
- Mutant 29 (`kp_bank.sv`, a harvest request tag) survives, since at depth 2 the second place of a bank's harvest request list is never written.
- The bench leaves marks whose bit was already set, and pages of uncertain window, out of the commit figures, since the SRAM writes give only a lower limit of their commit edge (`doc/verification.rst`).
- The pipeline model does not reach a reservation grant whose work ahead misses its deadline, so that half of the second review's case 2 rests on the bench (`doc/models.rst`).
- The kit's fast RVT SIMPLE Liberty has other arcs than the slow one on XOR, XNOR and HA cells (`STA-1111` where the flow loads both corners in one session), so the flow's fast-corner hold through those cells may be mistimed. Sign-off times one corner a session and shows no such warning.
- The SRAM macros have no layout in the kit, so they are empty cells in the GDS, and their timing and power rest on typical views only.
- Release 1.0 was not made, since the verdict is not SIGNOFF PASS.
