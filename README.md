# Kingpost-DTE

Kingpost-DTE is the DPU's dirty-tracking engine for live migration. It records which 4 KB guest pages the DPU's emulated virtio-blk and NVMe functions write, holds ring posts until those pages are marked, logs inflight commands, and streams the dirty bitmap and the quiesce snapshot to host software. It is a flat ASAP7 block, `kingpost`, at 1.0 GHz with 13 SRAM macros. Its planned size is about 70,000 standard-cell instances (the first estimate, 50,000, was low), and it synthesizes to 69,348 at `COALESCE_DEPTH` 2.

<img src="doc/layout.png" alt="Layout of kingpost by unit" width="900">

The picture is the final database of run route-eighth (`runs/route-eighth.rst`, commit d7a79c5), drawn by `make doc-image-units`: the SRAM macros, the standard cells coloured by unit where their names carry one (registers; the other cells are grey), the pins and the reserved M7 bands. `doc/layout_routed.png` (`make doc-image-routed`) shows the same database with its routed wires.

## Targets and results

Timing is read at SS (0.63 V, 100 C) with 5% OCV, scan flops, clock gates and the clock uncertainty in. The SRAM macros have typical views only, so figures that rest on their timing or power are estimates. "Flow" figures come from the project's flow reports; "sign-off" figures come from the complete `signoff` run of `make signoff` (`runs/signoff-seventh.rst`). Run route-ninth, one `make signoff` from a fresh clone of commit 76c633c, built the same design as run route-eighth, stage report for stage report and netlist for netlist (`runs/route-ninth.rst`), so the flow figures of run route-eighth stand for both.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup WNS, placed (flow, ideal clocks) | WNS no worse than about -50 ps | +29.5 ps in `func` and `mbist` | `runs/route-seventh.rst`, a8db78c |
| Setup WNS after global route and the fixes on it (flow, fitted layer RC) | WNS >= 0 at sign-off | +24.6 ps on the global routes, +22.6 ps after the fixes, in `func`, `shift` and `capture` | `runs/route-eighth.rst`, dacd461; `runs/route-ninth.rst`, 76c633c |
| Setup WNS routed, before and after the ECO (flow, extracted) | WNS >= 0 at sign-off | -10.6 ps before, +5.5 ps after five threshold swaps, in `func` | `runs/route-eighth.rst`, d7a79c5; `runs/route-ninth.rst`, 76c633c |
| Setup and hold in every mode at SS and FF (sign-off) | >= 0 | setup +9.2 ps (`func`, `mbist`), +150.2 ps (`shift`, `capture`); hold +0.2 ps at FF | `runs/signoff-seventh.rst`, 76c633c |
| Slew, capacitance, clock slew, port skew (sign-off) | Liberty and kit limits | all pass (`electrical` 25 of 25, `clocks` 44 of 44) | `runs/signoff-seventh.rst`, 76c633c |
| Instances after synthesis | about 70,000 | 69,348 (11,452 flops) at `COALESCE_DEPTH` 2 | `runs/route-seventh.rst`, `doc/specification.rst` |
| Die area (`die_area_um2`, locked goal) | 36,550 to 36,600 um2 (256.608 x 142.560 um) | 36,582 um2 (256.608 x 142.560 um) | `runs/signoff-seventh.rst`, 76c633c |
| Utilization, aspect ratio | 54%, 1.8:1 | 54.4% planned, 57% routed, 1.8:1 | `runs/route-eighth.rst`, `runs/route-ninth.rst` |
| Sustained marks (`marks_per_kcycle`) | >= 2,000 | 2,261 | `signoff`, 76c633c |
| Harvest rate (`harvest_bits_per_cycle`) | >= 64 | 64 | `signoff`, 76c633c |
| Mark commit while a post waits (`mark_commit_cycles_max`) | <= 8 cycles | 5 | `signoff`, 76c633c |
| Post with nothing pending (`post_pass_cycles_max`) | <= 4 cycles | 4 | `signoff`, 76c633c |
| Merge of back-to-back marks (`merge_bubbles`) | 0 | 0 | `signoff`, 76c633c |
| MBIST through the TAP (`mbist_cycles`) | < 20,000 cycles | 2,565 | `signoff`, 76c633c |
| Bench at `COALESCE_DEPTH` 4 and 8 | every run passes | 13 of 13 at each depth (`make ci-depths`) | CI, e362604 |
| Coverage, lines and branches | 90% | 98.9%, 96.2% | `signoff`, 76c633c |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 in this run's draw; the survivor of earlier draws (mutant 29, `hs_tag`) is proved unable to act at depth 2 (`make mutant-proof`) | `signoff`, 76c633c |
| Static IR drop per rail at the workload's own power (sign-off, sources under the bumps) | <= 2.4% | VSS 1.86%, VDD 1.52% at 101.1 mW on the peak functional workload | `runs/signoff-seventh.rst`, 76c633c |
| SLVT cells | <= 25% | 8.05% of 77,621 cells routed | `make netlist-checks`, 76c633c |
| Hold buffer area | < 10% of cell area | 3.17% (4,810 buffers) | `make netlist-checks`, 76c633c |
| Scan chains | 16, balanced within one flop | 16 chains of 712 or 713 flops, one lockup latch; shift passes on the final netlist | `make netlist-checks`, 76c633c |
| M7 reserved bands | a third of M7 free of block metal | 27 bands, no routed M7 wire or via inside | `make netlist-checks`, 76c633c |
| Router DRC, antenna | 0 | router 0 after 9 iterations (1 h 7 min on 12 threads, 36.4 GB peak), 0 antenna violations; sign-off's check of the routed wires finds none | `runs/route-ninth.rst`, `runs/signoff-seventh.rst`, 76c633c |
| Complete `signoff` run | SIGNOFF PASS | SIGNOFF PASS from one `make signoff` in a fresh clone with `--record` (29 passed), then with `--release` (30 passed); release 1.0 | `runs/signoff-seventh.rst`, `runs/release-1.0.rst`, 76c633c |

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

`make model` runs the Murphi models, and `make mutant-proof` the SymbiYosys proofs of the harvest request list (about 7 minutes), both outside CI. `signoff` judges power and IR on the peak functional workload; the MBIST workload is judged by a second run, `signoff run signoff/kingpost.toml -D power_workload=test=mbist --only power,ir`. The IR sources under the bumps are written into `signoff/kingpost.toml` by `make power-sources`. `make netlist-checks` runs the project's own netlist and layout checks (scan chains and shift, four-state reset, Vt share and hold buffers, M7 bands, MBIST on the netlist; `doc/verification.rst`), and `make signoff` builds the design to GDS, runs the complete `signoff` and then those checks on the final database. `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` and `make gds` run the flow stage by stage, with a database after each one in `build/flow/`. Every global route is resistance-aware. `make route` first makes the fixes on the global routes (`flow/route_fix.tcl`: a tie cell for each load of a tie net, port buffers, split clock leaves, slew repair with a margin, then hold in every mode and setup in `capture`, `shift` and `func`), since the ECO on the routed database only swaps thresholds, in `func`, `capture` and `mbist` (`runs/eco-reroute.rst` gives the trial of an ECO that adds cells). Every slew repair holds nets to 20 loads and 120 um, and the global-route parasitics use the layer RC fitted to extraction (`flow/layer_rc.tcl`, from `flow/fit_layer_rc.py`). `make synth-units` counts the standard cells of each unit, and `make clock-figures` reports the insertion delay and skew of each clock on the final database. `make handoff` builds the views for chip integration in `build/handoff/` ([doc/handoff.rst](doc/handoff.rst)), `make integration-check` places the abstract in a top level on the fabric's M7 tracks and bump grid, and `make timing-model-check` compares the Liberty models with flat timing; each has a `-fault` target that must fail. `make doc-image-units` draws the layout by unit and `make doc-image-routed` the routed layout. Build products go under `build/`.

The documents start at [doc/index.rst](doc/index.rst), with the specification in [doc/specification.rst](doc/specification.rst), the bench in [doc/verification.rst](doc/verification.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Hand-off views

`make handoff` builds these from the final database into `build/handoff/` ([doc/handoff.rst](doc/handoff.rst) says how each is made and what it leaves out). The sizes are those of run route-ninth, the same as run route-eighth's. The abstract and the four Liberty models are committed in `handoff/`, and `signoff`'s `rebuilt` check shows that they equal the views built from the final database.

| View | File | Size | Checked by |
| --- | --- | --- | --- |
| GDS, SRAMs as empty cells (the kit has no SRAM layout) | `kingpost.gds` | 171 MB | `signoff` `drc`, `lvs` |
| Abstract | `kingpost.lef` | 311 KB | `make integration-check` (passes; its fault case fails), `rebuilt` |
| Late timing models, func, SS and FF | `kingpost_func_SS.lib`, `kingpost_func_FF.lib` | 647 KB, 646 KB | `make timing-model-check` (passes at FF, fails at SS), `rebuilt` |
| Early timing models for minimum analysis | `kingpost_func_SS_early.lib`, `kingpost_func_FF_early.lib` | 647 KB, 646 KB | as above |
| Netlist, and with the physical cells | `kingpost.v`, `kingpost_physical.v` | 9.7 MB, 41 MB | `signoff` `equiv`, `gatesim` |
| Constraints of each mode as signed off | `kingpost_{func,mbist,shift,capture}.sdc` | about 410 KB each | `signoff` `sdc` |
| Parasitics (one rule set serves every corner) | `kingpost.spef` | 180 MB | `signoff` `parasitics` |
| Scan chains | `kingpost_scan.json` | 1.6 MB | written from the chains that `make netlist-checks` traces and shifts; the file itself is not read back |
| TAP instructions and MBIST sequences | `kingpost_tap.json` | 3 KB | written from `rtl/kp_tap.sv` and `rtl/kp_mbist_ctrl.sv`; the file itself is not checked |

## Status

Signed off, and released as release 1.0 at commit 76c633c (tag `release-1.0`). In a fresh clone of that commit beside the lock, with an empty `build/`, `make signoff FLOW_THREADS=12` ran once without a stop: the flow to GDS in 2 h 54 min (run route-ninth), the complete `signoff` run with `--record` (SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels, faults, record), and the netlist checks and their fault cases, exit status 0 after 3 h 40 min (`runs/signoff-seventh.rst`). `make handoff` and the hand-off checks then ran in the same clone, and `signoff run signoff/kingpost.toml --release` read SIGNOFF PASS (30 passed; `runs/release-1.0.rst`). The tag first marked commit 1155f19, whose release run read the databases of run route-eighth, built across three commits; it was moved to 76c633c once the fresh-clone run had passed. The later commits change only documents, `runs/` and a diagnostic script outside the flow (`flow/clock_gates.tcl`).

Run route-ninth built the same design as run route-eighth: identical placed and clock-tree databases, identical timing reports at every stage, the same detailed-route iterations and ECO swaps, and an identical final netlist. CI (`.ci/run`, empty HOME, fresh clone at e362604, signoff 1.6d) passed its five steps in 13 minutes.

The RTL was frozen at commit 24748c8 and has changed twice since, in commit 7c5cf56 for a reason from the sign-off timing report, and in commit a8db78c for a failing check. The fourth complete `signoff` run missed setup by 6.8 ps at SS on lane 1's lookup (`look_dist_q[16]`). That path started at `tap_func_q[1]`, which drove 35 loads through one buffer, and one NAND2x1 of the window-select decode then drove 10 loads and 18.3 fF in 239 ps with every cell already SLVT. Each lane of `rtl/kp_ingress.sv` now registers the tap's function nine times at the boundary (`tap_func_q` and the eight copies of `window_func_q`), and each copy steers its own 11 bits of the window. The copies carry a keep attribute, since synthesis would otherwise merge them. Latency and behaviour at every port are unchanged: a Yosys equivalence proof of the unit passes, and the bench, coverage and mutants give the figures of before. The design synthesizes to 69,348 instances (11,452 flops) against 69,020, and at placement the worst lookup slack of the four lanes rose from 38.9 to 47.7 ps to 53.0 to 93.9 ps. After that change the four-state check failed to compile, because Icarus Verilog rejects a variable index into a packed two-dimensional array. Commit a8db78c writes the one-hot selects and the window fields as flat vectors, and a Yosys equivalence proof of the unit against the version before proves all 2,805 points (it fails with 176 unproven points when one index is changed). A later RTL change needs a reason from a report, a review or a failing test. The outline is fixed at 1.8:1 and 54% utilization, die 256.608 x 142.560 um and core 252.288 x 138.240 um, and the die area is a sign-off target (`die_area_um2`).

Closed in runs route-eighth and signoff-sixth, and confirmed from a fresh clone in runs route-ninth and signoff-seventh:
- Setup and hold pass in `func`, `mbist`, `shift` and `capture` at SS and FF. Resistance-aware global routing removed detours of two to three times the net length on M2 and M3, which had taken the first global route from -9.4 ps after the clock trees to -461 ps. The fix stage's setup passes in `capture` and `shift` closed the reset input's path through the synchronizers' bypass (-79.0 ps in run route-sixth, +150.2 ps now).
- The die is at the frozen outline, 256.608 x 142.560 um (36,582 um2), because `flow/floorplan.py` no longer sizes it from the cell area.
- `signoff`'s check of the routed wires finds no violation. The M3 corner-spacing marker of run route-sixth went with that run's routing, and its cause was not found.
- The four-state check passes again (33 control outputs known in all 5,819 samples), after the window select was written in flat vectors.
- Mutant 29 of the earlier draws is proved unable to change what a bank returns at depth 2, under the mark path's insert rules, which are assumed (`doc/verification.rst`).
- Output hold in the timing models: an early model for minimum analysis brings output hold within 8.2 ps of flat timing in every group, against 10.6 to 28.5 ps optimistic before.
- Slew, capacitance, clocks, LVS (traced, the kit has no deck), DRC (78 of 390 windows), power, IR, placement, grid, macros, structure, crossings, equivalence, gate-level, bench, coverage, mutants, `rebuilt` and `goals` pass. `lock` passes in a checkout beside the lock.

Open, with their figures:
- The timing-model check passes at FF (every group within 3.5 ps) and fails at SS, where 13 of 32 figures differ from flat timing by 5.8 to 11.0 ps, on the `axil_`, `tap_`, `ring_in_`, `wtap_` and `cev_` groups. A Liberty pin carries a port net only as a capacitance, and the clock port nets run 61 to 69 ps on the global routes to the root buffers at the die's centre (`doc/handoff.rst`). A clock buffer at each clock pin is the likely fix and was not tried.
- Hold at FF has 0.2 ps of margin, on the input `ring_in_valid` to `u_mark.post_seen_reg/D` at the minimum input delay of 0 behind a BUFx4, and setup at SS 9.2 ps. The integration page asks the top level to time the block flat to see hold across the edge.
- The MBIST collars' data registers are merged by synthesis, so one register in a log SRAM's collar drives write data across the die. The path passed after the routes (+5.5 ps in `mbist`) but missed by 9.1 ps on the global routes.
- `clk_cfg` spreads over 164.3 ps at SS in `func`, twice run route-sixth's figure. The cause is six of the sixteen window clock gates: each is an `ICGx1`, which the repairs may not resize, driving its tree's root 35 to 39 um away in 67 to 78 ps, and their registers arrive 40 to 90 ps after the rest (`doc/clocking.rst`, read on run route-eighth's database). Moving each gate to its tree's root, or sizing it up, is not tried. Clock slew and port skew pass. In `shift` OpenSTA passes no clock edge through a gate whose test enable is held at 1, so the flow's repairs there do not see the 1,409 gated registers; sign-off times them.
- An ECO that adds cells on the routed database was tried (`runs/eco-reroute.rst`). Its router works through the whole die at full-route memory, and it is not part of the flow.
- The bench leaves marks whose bit was already set, and pages of uncertain window, out of the commit figures, since the SRAM writes give only a lower limit of their commit edge (`doc/verification.rst`).
- The pipeline model does not reach a reservation grant whose work ahead misses its deadline, so that half of the second review's case 2 rests on the bench (`doc/models.rst`).
- The kit's fast RVT SIMPLE Liberty has other arcs than the slow one on XOR, XNOR and HA cells (`STA-1111` where the flow loads both corners in one session), so the flow's fast-corner hold through those cells may be mistimed. Sign-off times one corner a session and shows no such warning.
- DRC is judged in 78 of the die's 390 windows, and 134,932 markers in 14 rules that stock blocks also break are not judged.
- The SRAM macros have no layout in the kit, so they are empty cells in the GDS, and their timing and power rest on typical views only.
