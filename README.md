# Kingpost-DTE

Kingpost-DTE is the DPU's dirty-tracking engine for live migration. It records which 4 KB guest pages the DPU's emulated virtio-blk and NVMe functions write, holds ring posts until those pages are marked, logs inflight commands, and streams the dirty bitmap and the quiesce snapshot to host software. It is a flat ASAP7 block, `kingpost`, at 1.0 GHz with 13 SRAM macros. It was planned at about 50,000 standard-cell instances and synthesizes to 69,020 at `COALESCE_DEPTH` 2.

<img src="doc/layout_routed.png" alt="Routed layout of kingpost" width="720">

The picture is the routed design of run route-fourth (`runs/route-fourth.rst`, RTL of commit 24748c8, flow of commit e1d440d), drawn from its final database by `flow/layout_image.py` with `IMAGE_WIRES` set, as `make doc-image-routed` runs it: the eight bitmap SRAMs in a row above the south taps, the five event-log SRAMs under the north edge, and the signal and clock wires on M2 to M7 over the cells. `doc/layout_placed.png` is the placed design of run route-third, with the reserved M7 bands under the M8 and M9 straps.

## Targets and results

Timing is read at SS (0.63 V, 100 C) with 5% OCV, scan flops, clock gates and the clock uncertainty in. The SRAM macros have typical views only, so figures that rest on their timing or power are estimates. "Flow" figures come from the project's flow reports; "sign-off" figures come from the complete `signoff` run (`runs/signoff-second.rst`).

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup WNS, placed (flow, ideal clocks) | WNS no worse than about -50 ps | +34.3 ps in `func` and `mbist` | `runs/route-third.rst`, ec20d68 |
| Setup WNS after global route and the fixes on it (flow) | WNS >= 0 at sign-off | +16.2 ps before the fixes, +21.0 ps after them and the hold passes, in `func`; 0 slew misses on the global routes (444 before) | `runs/route-fourth.rst`, 29aabd6 |
| Setup WNS routed, before and after the ECO (flow, extracted) | WNS >= 0 at sign-off | -26.4 ps (TNS -258.3 ps) before, -3.1 ps (one endpoint) after 25 threshold swaps; hold -1.2 ps at FF in `func` | `runs/route-fourth.rst`, e1d440d |
| Setup and hold in every mode at SS and FF (sign-off) | >= 0 | setup -1.3 ps in `func` and `mbist` (one endpoint), +45.4 ps in `shift` and `capture`; hold +4.4 ps (`tap_tms` at FF) | `runs/signoff-second.rst`, 165aaed |
| Instances after synthesis | about 50,000 | 69,020 (11,324 flops) at `COALESCE_DEPTH` 2 | `runs/synth-depth.rst`, `runs/place-depth2.rst` |
| Utilization, aspect ratio | 54%, 1.8:1 | 53.40% after the scan stitch, 54.35% placed, 1.8:1 (die 256.608 x 142.560 um, core 252.288 x 138.240 um) | `flow/check_targets.py`, `runs/route-third.rst` |
| Sustained marks (`marks_per_kcycle`) | >= 2,000 | 2,261 | bench run `test=workload`, 24748c8 |
| Harvest rate (`harvest_bits_per_cycle`) | >= 64 | 64 | bench run `test=harvest`, 24748c8 |
| Mark commit while a post waits (`mark_commit_cycles_max`) | <= 8 cycles | 5 | bench run `test=post_bound`, 24748c8 |
| Post with nothing pending (`post_pass_cycles_max`) | <= 4 cycles | 4 | bench run `test=post_bound`, 24748c8 |
| Merge of back-to-back marks (`merge_bubbles`) | 0 | 0 | bench run `test=merge`, 24748c8 |
| MBIST through the TAP (`mbist_cycles`) | < 20,000 cycles | 2,565 on the RTL and on the final netlist | bench run `test=mbist`; `make netlist-checks` |
| Coverage, lines and branches | 90% | 98.9%, 96.2% | `signoff`, 165aaed |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff`, 165aaed |
| Static IR drop per rail at the workload's own power (sign-off, sources under the bumps) | <= 2.4% | VDD or VSS 1.86% at 101.2 mW on the peak functional workload; 1.82% at 97.5 mW on the MBIST workload (second run) | `runs/signoff-second.rst`, 165aaed |
| SLVT cells | <= 25% | 11.91% routed | `make netlist-checks`, 165aaed |
| Hold buffer area | < 10% of cell area | 3.58% (5,361 buffers) | `make netlist-checks`, 165aaed |
| Scan chains | 16, balanced within one flop | 16 chains of 704 or 705 flops, one lockup latch; shift passes on the final netlist | `make netlist-checks`, 165aaed |
| M7 reserved bands | a third of M7 free of block metal | 27 bands, 33.7% of the tracks, no routed M7 wire or via inside | `flow/check_targets.py`, `make netlist-checks` |
| Router DRC, antenna | 0 | 0 violations after detailed route (13 iterations), 0 antenna violations | `runs/route-fourth.rst`, 29aabd6 |
| Complete `signoff` run | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack, clocks and electrical are open, each item in `signoff/pending` | `runs/signoff-second.rst`, 165aaed |

## Tools

You need these on the PATH, with the ASAP7 platform in `$FLOW_HOME` (`/opt/orfs/flow` by default) and the kit in `$PDK_ROOT`:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD, for floorplan, placement, clock tree, routing and timing
- Yosys with `read_slang`, for synthesis
- Verilator and Icarus Verilog, for the testbench and the gate-level runs
- KLayout, for GDS and the layout picture
- rumur, for the Murphi models of `make model`; it is the apt package of that name, which `make model-deps` installs (as root)

## Running

`make test` is the test command, and CI (`.ci/run`) calls it. It runs four steps, each even when an earlier one fails, and fails at the end if any failed:

1. `signoff run signoff/kingpost.toml --only lock,design,bench,coverage,mutants`, the twelve bench runs, coverage and the mutants (about 4 minutes)
2. `make ci-place`, the flow through the scan stitch, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply (about 7 minutes)
3. `signoff run signoff/kingpost.toml --early` on the stitched database
4. `make check-targets check-targets-fault`, which holds the placed design to the floorplan and scan targets and checks that a rotated macro fails them

`make model` runs the Murphi models, outside CI. `signoff` judges power and IR on the peak functional workload; the MBIST workload is judged by a second run, `signoff run signoff/kingpost.toml -D power_workload=test=mbist --only power,ir`. The IR sources under the bumps are written into `signoff/kingpost.toml` by `make power-sources`. `make netlist-checks` runs the project's own netlist and layout checks (scan chains and shift, four-state reset, Vt share and hold buffers, M7 bands, MBIST on the netlist; `doc/verification.rst`), and `make signoff` builds the design to GDS, runs the complete `signoff` and then those checks on the final database. `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` and `make gds` run the flow stage by stage, with a database after each one in `build/flow/`. `make route` first makes the fixes on the global routes (`flow/route_fix.tcl`: a tie cell for each load of a tie net, port buffers, split clock leaves, slew repair with a margin, then hold in every mode), since the ECO on the routed database can only swap thresholds. `make doc-image-routed` draws the routed layout. Build products go under `build/`.

The documents start at [doc/index.rst](doc/index.rst), with the specification in [doc/specification.rst](doc/specification.rst), the bench in [doc/verification.rst](doc/verification.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The RTL, the bench and the layout are complete at full size and routed to GDS with no router violation. `make signoff` ran from a clean clone through the flow to GDS (run route-fourth, `runs/route-fourth.rst`); its `signoff` run had passed 14 checks and was still timing the modes when this status was written, so its verdict and the netlist checks after it are not recorded (`runs/signoff-third.rst`). The misses that its finished reports and the flow's final reports show are in `signoff/pending`.

The RTL is frozen at commit 24748c8, the last commit that changed `rtl/`. The runs since then called for no RTL change. A later RTL change needs a reason from a report, a review or a failing test. The outline is fixed in `flow/floorplan.py` at 1.8:1 and 54% utilization: die 256.608 x 142.560 um, core 252.288 x 138.240 um.

Closed:
- The bench passes all twelve runs with the six figures in range, on the RTL and on both netlists; coverage and both mutant bars pass.
- Setup and hold pass in `shift` and `capture` in the flow's final reports (+23.8 ps setup), and hold passes in every mode there (+3.0 ps at FF).
- The fixes on the global routes took the slew misses from 528 pins (worst 0.856 ns, a 19-load tie net) to 17 at SS, buffered every port that met logic and split the slow clock leaves behind the window clock gates.
- LVS (traced, the kit has no deck), DRC, power and the structure, placement, grid, equivalence, gate-level, bench, coverage and mutant checks pass in the third `signoff` run; its other checks had not finished.

Open, with their figures:
- Setup misses by 3.1 ps on one endpoint in `func` and `mbist`, lane 0's lookup through the window select (flow's final report; `signoff/pending`).
- 17 pins are over the 0.32 ns slew limit at SS (26 at FF), worst 0.392 ns, on the loads of two repair buffers.
- Each session of the fix stage writes the global routes' guides again on top of those it read, so `7_fixed.odb`, `8_drt.odb` and `final.odb` are about 3 GB, and the detailed router peaked at 47.7 GB with 2.5 GB in a swap file that was added by hand. The stage must drop the guides it read before it writes; that change is not made yet.
- Size: the design is about 1.4 times the planned 50,000 instances at the smallest coalescing depth (`runs/synth-depth.rst`).
- Mutant 29 (`kp_bank.sv`, a harvest request tag) survives. At depth 2 the second place of a bank's harvest request list is never written, so no port-level test can reach it (`doc/verification.rst`).
- The bench's allowances (`doc/verification.rst`): posts near a page whose window outcome is uncertain are not judged for 64 cycles, and marks whose bit was already set can't be timed. Random seed 19 at depth 8, outside the committed runs, fails the P + 4 check for that reason.
- The pipeline model does not reach a reservation grant whose work ahead misses its deadline, so that half of the second review's case 2 rests on the bench (`doc/models.rst`).
- The kit's fast RVT SIMPLE Liberty has other arcs than the slow one on XOR, XNOR and HA cells (`STA-1111` where the flow loads both corners in one session), so the flow's fast-corner hold through those cells may be mistimed. Sign-off times one corner a session and shows no such warning; its FF figures are the ones that count.
- `make signoff` has not been seen to finish: its `signoff` run and the netlist checks after it were still running at this status. It ran from a clean clone in two parts: through global route at commit 87bdc00, then from the fixes on the global routes at 29aabd6; the ECO stopped at its outline check, and after commit e1d440d make ran on from the ECO. The later commits change documents, comments in `flow/route_fix.tcl` and the layout picture's script only. The run's `signoff` found no `../shared/lock` in the clone, so the lock was compared by a run of its own in this checkout (`--only lock`, passed).
- The SRAM macros have no layout in the kit, so they are empty cells in the GDS, and their timing and power rest on typical views only.
