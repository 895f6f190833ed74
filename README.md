# Kingpost-DTE

Kingpost-DTE is the DPU's dirty-tracking engine for live migration. It records which 4 KB guest pages the DPU's emulated virtio-blk and NVMe functions write, holds ring posts until those pages are marked, logs inflight commands, and streams the dirty bitmap and the quiesce snapshot to host software. It is a flat ASAP7 block, `kingpost`, at 1.0 GHz with 13 SRAM macros. Its planned size is about 70,000 standard-cell instances (the first estimate, 50,000, was low), and it synthesizes to 69,946 at `COALESCE_DEPTH` 2.

Release 1.2 is a metal-only change on release 1.1's base layers: STATUS[10] reads OVERFLOW_ANY, 1 exactly when some OVERFLOW flag is 1, ID reads 0x4B500101 and the TAP IDCODE 0x24B50001 ([doc/eco.rst](doc/eco.rst), [doc/interface.rst](doc/interface.rst) in the patched copy). Its RTL, bench, model and specification changes are the patch `eco/release-1.2.patch`, which `make` applies to a copy of the tree, while `rtl/` and the flow scripts stay as released so that `make` rebuilds release 1.1's database. The change is 26 spare gates and one spare flop, wired on 60 rerouted nets. Release 1.2 is commit 5b284cc, signed off by `signoff` on `signoff/kingpost_eco.toml` (SIGNOFF PASS with `--record` and with `--release`) from a fresh clone, and released (`runs/release-1.2.rst`).

Release 1.1 (commit 1f502c8) rebuilt the base layers of release 1.0 with a clock input buffer at each clock pin, window clock gates beside their trees' roots, MBIST collar registers for each macro, spare cells, hand-off views that the netlist checks read back, and timing models that match flat timing. It changed no port and no function. One of its targets is missed and stands in `signoff/pending`: the clock spreads without derates (see Status). Release 1.0 is at commit 76c633c.

<img src="doc/layout.png" alt="Layout of kingpost by unit" width="900">

The picture is the final database of run route-eleventh (`runs/route-eleventh.rst`, commit ad82696), release 1.1's build, which release 1.2 keeps in every cell and in every wire but the 60 patched nets, drawn by `make doc-image-units`: the SRAM macros, the standard cells coloured by unit where their names carry one (registers; the other cells are grey), the 37 spare cell clusters in cyan, the pins and the reserved M7 bands. `doc/layout_routed.png` (`make doc-image-routed`) shows the same database with its routed wires.

## Targets and results

Timing is read at SS (0.63 V, 100 C) with 5% OCV, scan flops, clock gates and the clock uncertainty in. The SRAM macros have typical views only, so figures that rest on their timing or power are estimates. "Flow" figures come from the project's flow reports; "sign-off" figures from a complete `signoff` run. The release 1.0 column is run route-ninth and its sign-off, `runs/signoff-seventh.rst`, from one `make signoff` in a fresh clone of 76c633c. The release 1.1 column is run route-eleventh and its sign-off, `runs/signoff-ninth.rst`, from one `make signoff FLOW_THREADS=12` in a fresh clone of ad82696, with the hand-off views and checks of `make handoff` (`runs/release-1.1.rst`). The release 1.2 column is run metal-eco-third on run route-thirteenth's rebuild of release 1.1 and its sign-off on `signoff/kingpost_eco.toml`, signoff-twelfth, from `make signoff FLOW_THREADS=12` in a fresh clone of 614f616 pulled to 5b284cc, with the hand-off checks and the `--release` run at 5b284cc (`runs/release-1.2.rst`); its figures equal those of the earlier runs metal-eco-second and signoff-eleventh in the working checkout.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 (ECO) |
| --- | --- | --- | --- | --- |
| Setup WNS, placed (flow, ideal clocks) | about -50 ps or better | +29.5 ps | +30.6 ps | release 1.1's base |
| Setup WNS on the global routes, and after the fixes on them (flow) | >= 0 at sign-off | +24.6 ps, +22.6 ps | +25.1 ps, +22.0 ps; `mbist` +23.0 ps (-9.1 ps in run route-eighth) | release 1.1's base |
| Setup WNS routed, before and after the ECO (flow, extracted) | >= 0 at sign-off | -10.6 ps, +5.5 ps (5 swaps) | -32.2 ps, +5.7 ps (11 swaps) | release 1.1's base; the metal ECO's own reading +9.77 ps before and after (`make metal-eco-timing`) |
| Setup at SS, worst over every group (sign-off) | >= 0 | +9.2 ps in `func` and `mbist`, +25.4 ps in `shift` and `capture` | +9.8 ps in `func` and `mbist`, +25.0 ps in `shift` and `capture` | +9.8 ps in `func` and `mbist`, +25.0 ps in `shift` and `capture` (unchanged) |
| Hold at FF and SS (sign-off) | >= 0 | +0.2 ps at FF, +14.6 ps at SS | +0.07 ps at FF (a scan path into `u_regfile.g_window[11].pages_q[12]_reg/SI`; the worst input, `wtap_func[0]`, +2.1 ps), +11.6 ps at SS | +0.05 ps at FF (the same scan path, +0.07 ps before the patch), +11.4 ps at SS |
| Slew, capacitance, clock slew, port skew (sign-off) | Liberty and kit limits | pass (25 of 25, 44 of 44) | pass (25 of 25, 44 of 44); clock slew 45.4 ps, port skew 18.9 ps | pass (25 of 25, 44 of 44); clock slew 45.4 ps, port skew 18.9 ps |
| Clock spread without derates, `func` at SS (`make clock-figures`) | `clk_core` <= 35 ps, `clk_cfg` <= 45 ps (release 1.1) | 54.9 ps, 133.9 ps (derated 81.9, 164.3) | **46.5 ps, 63.5 ps** (derated 73.4, 89.5), pending | release 1.1's trees, unchanged (`clock_tree` kept in `frozen`), pending |
| Timing models against flat timing (`make timing-model-check`) | every group within 5 ps | SS 13 of 32 off by up to 11.0 ps, FF pass | SS and FF 32 of 32, worst 3.9 ps and 2.5 ps | SS and FF every group within 5 ps, worst 3.9 ps and 2.5 ps; fault cases fail |
| Instances after synthesis | about 70,000 | 69,348 (11,452 flops) | 69,946 (11,640 flops) | 71,213 in the copy's synthesis, the layout's 79,496 cells unchanged |
| Die area (`die_area_um2`, locked goal) | 36,550 to 36,600 um2 | 36,582 um2 (256.608 x 142.560 um) | 36,582 um2 | 36,582 um2 (outline kept in `frozen`) |
| Utilization of the stitched database, aspect ratio | 54 +/- 1%, 1.8:1 | 53.56%, 1.8:1 | 54.22% with the spares, 1.8:1; 58.0% routed | release 1.1's |
| Spare cells | about 1% of the standard-cell area | none | 37 clusters, 777 gates, 74 flops and 74 tie cells, 115.4 um2, 1.02% routed (`make spare-cells`) | 26 gates and 1 flop used; 751 gates, 73 flops and 74 tie cells left (`make eco-netlist-checks`) |
| Sustained marks, harvest rate (`marks_per_kcycle`, `harvest_bits_per_cycle`) | >= 2,000, >= 64 | 2,261, 64 | 2,261, 64 | 2,261, 64 |
| Mark commit while a post waits, post with nothing pending | <= 8, <= 4 cycles | 5, 4 | 5, 4 | 5, 4 |
| Merge of back-to-back marks (`merge_bubbles`) | 0 | 0 | 0 | 0 |
| MBIST through the TAP (`mbist_cycles`) | < 20,000 cycles | 2,565 | 2,565, on the netlist too | 2,565, on the netlist too, IDCODE 0x24B50001 |
| Bench at `COALESCE_DEPTH` 4 and 8 | every run passes | 13 of 13 each | 13 of 13 each (CI, 069988e) | 13 of 13 each on the copy |
| Coverage, lines and branches | 90% | 98.9%, 96.2% | 98.86%, 96.20% | 98.86%, 96.20% on the copy |
| Mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 100%, 100% | 30 of 30, 20 of 20 on the copy |
| Static IR drop per rail at the workload's own power | <= 2.4% | VSS 1.86%, VDD 1.52% at 101.1 mW | 1.88% at the worst rail, 101.7 mW | 1.88% at the worst rail, 101.7 mW |
| SLVT cells, hold buffer area | <= 25%, < 10% | 8.05%, 3.17% | 8.04% of 79,496 cells, 3.38% (5,225 buffers) | 8.04%, 3.38% |
| Scan chains | 16, balanced within one flop | 712 or 713 flops, one lockup latch | 724 flops each, one lockup latch, 74 spare flops off the chains; shift passes with the scan view | release 1.1's chains and scan view; one functional register off the chains (`spare_c21_dff_1`) |
| M7 reserved bands | a third of M7 free of block metal | 27 bands clean | 27 bands clean (79,073 routed nets) | 27 bands clean |
| Router DRC, antenna | 0 | 0 after 9 iterations, 0 antenna | 0 after 8 iterations (63 min on 12 threads, 36.9 GB peak), 0 antenna; sign-off's routing check passes | 60 patched nets routed with 0 violations, and 0 on them in the router's check; sign-off's routing and drc pass |
| Complete `signoff` run | SIGNOFF PASS | SIGNOFF PASS with `--record` (29) and `--release` (30) | `--record`: SIGNOFF FAIL, 27 passed, failed `slack` and `rebuilt` only as Status explains; `--release` at 1f502c8: SIGNOFF PASS (30) | `--record` (signoff-twelfth): SIGNOFF PASS (31); `--release` at 5b284cc: SIGNOFF PASS (32) |

## Changes since release 1.1

| Change | Reason | Figure | Run |
| --- | --- | --- | --- | --- |
| STATUS[10] OVERFLOW_ANY, ID 0x4B500101 and IDCODE 0x24B50001 in `eco/release-1.2.patch` (RTL, bench, model, cases, specification pages), applied to a copy in `build/eco/tree/` | Software needs one read for any overflow and a revision that tells the change apart, and `rtl/` must stay as released | the copy's bench passes its twelve runs and fails six on release 1.1's RTL (sign-off fault `eco_rtl_as_released`) | metal-eco-first |
| `make eco-start` checks the start against a clean build of 1f502c8 | A rebuilt start with other wires could pass as release 1.1's | synthesis, netlist, DEF and SPEF digests equal, abstract and models byte-equal; the database file's digest differs and is noted | route-twelfth |
| `make eco-start` builds all four release 1.1 models before it compares them (commit 5b284cc) | In the release's fresh clone the check found the FF and early models unbuilt and stopped the build after the base's GDS | the start check passes in that clone, every model byte-equal to `handoff/` | route-thirteenth |
| `eco/patch.py` finds the terms as functions of the layout's own nets and maps them onto 26 spare gates and one spare flop | A difference of two syntheses is no defined patch | `equiv` proves the patched netlist against the copy's synthesis | metal-eco-first |
| `eco/route.py` routes the 60 patched nets with every other net held as obstructions, copies their wires in and checks them with the router's rules | Rerouting on the routed database moves neighbours; special wiring let 14 corner-spacing pairs through | `frozen` holds M1 to M9 outside the 60 nets; no marker on a patched net | metal-eco-second, signoff-tenth, signoff-eleventh |
| The ECO's timing extracts with the platform's via resistance, one mode and corner a session | The flow read -1.6 ps of FF hold where sign-off reads +0.07 ps, because its extraction takes vias as shorts | start +0.07 ps, patched +0.05 ps at FF on the same path, setup unchanged | metal-eco-second |
| The scan-chain and spare-cell checks take `eco/spares_used.tsv`, with `spare-list-fault` | A used spare flop and used gates are not spares any more | one functional register off the chains; 751 gates, 73 flops and 74 ties left as spares | metal-eco-first |

## Changes since release 1.0

Each change answers a finding of the second reading of release 1.0, of the review of the release 1.1 plan, or of run route-tenth's sign-off and hand-off checks (`doc/design_review.rst`, rows 17 to 30). None changes a port, the function, the outline, the pins, the macro places or a locked limit.

| Change | Reason | Figure it moved | Run |
| --- | --- | --- | --- | --- |
| A `BUFx16f` clock input buffer 4 um inside each clock pin roots its tree (`flow/cts.tcl`); the clock pins are `USE CLOCK` in the abstract, and the models carry the DPU's `BUFx4` transition at the clock ports | The port nets ran 61 to 69 ps across half the die, which a Liberty pin holds only as a capacitance | timing models: SS figures off 13 of 32 to 1 of 32 | clock-trials, route-tenth |
| Window gates placed at their registers' centre before the tree, sized `ICGx3`, roots moved beside them; repairs may size gates among `ICGx1` to `ICGx4` RVT, which the netlist checks model, and the ECO holds every gate | Six `ICGx1` gates drove roots 35 to 39 um away in 67 to 78 ps | `clk_cfg` spread 133.9 to 63.5 ps | clock-trials, route-eleventh |
| Leaf threshold trim after the tree (8 ps window) | The tree builder's own balance left about 50 ps between `clk_core` leaves | `clk_core` spread 54.9 to 46.5 ps (40.8 ps at the tree) | clock-trials, route-eleventh |
| The flow's Liberty copy drops the condition on the clock gates' falling arc (`flow/icg_arcs.py`), and CI's constraint check fails on an endpoint behind a gate held open | The flow's `shift` repairs saw no clock at the 1,409 gated registers, which sign-off times | gated clock pins clocked in the flow's `shift`: 0 of 1,460 to 1,481 of 1,481 | route-tenth |
| Each MBIST collar keeps its own registers (`rtl/kp_bist_collar.sv`) | One merged register drove SRAM write data across the die | `mbist` setup on the global routes -9.1 to +23.0 ps | route-tenth |
| 37 spare clusters after the scan stitch, 30 um apart (`flow/spares.py`, `doc/floorplan.rst`), checked by `make spare-cells` | A fix after tapeout changes metal only | spare cells 0 to 1.03% of the standard-cell area | route-tenth |
| `scan-shift` takes its chains from `kingpost_scan.json` and `mbist-netlist` its codes and sequences from `kingpost_tap.json`, each with fault cases | The views were written and never read | five damaged views (three scan, two TAP) fail as they must | signoff-eighth |
| `make clock-figures` reads the spread without derates, with the derated figure beside it, and fails over the release 1.1 targets | About 29 ps of each 1.0 spread was derate on the shared trunk | 1.0 restated: 54.9 and 133.9 ps against 81.9 and 164.3 | route-ninth, route-tenth |
| The fix stage ends with a hold pass on the inputs in each mode that reads every input 15 ps early (`INPUT_HOLD_MARGIN`) and keeps the global routes' 25 ps setup margin (`flow/route.tcl`, `constraints/ports.sdc`); sign-off reads the inputs as before | Route-tenth's input path from `ring_in_valid` had 10 ps on the global routes and missed hold at FF by 3.6 ps at sign-off, since its register's clock moved 17.6 ps against the port registers' mean | hold at FF on that path -3.6 to +9.3 ps; worst input path +2.1 ps (`wtap_func[0]`) | route-eleventh |
| The timing models' output tables carry the port wire's delay into the top's load, measured at the hand-off load of 10 fF (`flow/handoff_model.tcl`) | `write_timing_model` evaluates the driving cell's table into a lumped load, so outputs behind resistive port wires arrived 5.9 to 11.2 ps early in the models | timing-model check on route-tenth's database: SS 31 to 32 of 32, FF 30 to 32 of 32 | route-tenth, route-eleventh |
| Fixes from route-tenth's sign-off (commit 23af993): the clock input buffers get their supplies before `dont_touch`, and the spares' tie nets take names of their own | `grid` found 6 supply pins on no net; a tie cell and its net of one name broke the Verilog netlist | rtl, structure, crossings, equiv, grid, gatesim, parasitics, power and ir pass (on a patched copy of route-tenth, then on route-eleventh) | signoff-eighth, signoff-ninth |

The RTL was frozen at commit 24748c8. It changed in commits 7c5cf56 and a8db78c for release 1.0, and once more in commit b7be211 for a reason from run route-eighth's timing report: synthesis merged the 13 MBIST collars' equal registers, so one register in a log SRAM's collar drove write data across the die and missed by 9.1 ps in `mbist` on the global routes. `rtl/kp_bist_collar.sv` now gives its registers a keep attribute, and each macro has its own 16 (15 at the queue-state SRAM). A Yosys equivalence proof of the collar before and after proves all 93 points at 256 words and all 91 at 128, and fails with one unproven point when one address bit is inverted. The bench passes its twelve runs, coverage is 98.86% of lines and 96.20% of branches, the mutant and control draws are caught in full, and the depth-4 and depth-8 runs and the four-state check pass, as before. The outline is fixed at 1.8:1 and 54% utilization, die 256.608 x 142.560 um and core 252.288 x 138.240 um.

## Releases

| Release | Commit | State |
| --- | --- | --- |
| 1.0 | 76c633c | signed off and released (`runs/signoff-seventh.rst`, `runs/release-1.0.rst`) |
| 1.1 | 1f502c8 | signed off and released (SIGNOFF PASS with `--release`), with the clock spread target missed (`runs/signoff-ninth.rst`, `runs/release-1.1.rst`) |
| 1.2 | 5b284cc | signed off and released (SIGNOFF PASS with `--record` and `--release` on `signoff/kingpost_eco.toml`), a metal-only ECO on release 1.1's base layers, with release 1.1's clock spread target still missed (`runs/release-1.2.rst`) |

Tags do not survive in a fresh clone, so each release is built by its commit. Clone the repository beside the lock, check out the commit and build from an empty `build/` at 12 threads, the thread count of the records, since the flow repeats a run exactly only at a fixed count:

```
git clone <repository> kingpost-1.1 && cd kingpost-1.1
git checkout 1f502c8              # release 1.1; release 1.0 is 76c633c; release 1.2 is 5b284cc, below
make signoff FLOW_THREADS=12      # flow to GDS, signoff --record, netlist checks
make handoff integration-check timing-model-check
signoff run signoff/kingpost.toml --release
```

At release 1.2's commit, 5b284cc (`git checkout 5b284cc` in the same way), the same `make signoff FLOW_THREADS=12` rebuilds release 1.1's database, makes the ECO on it and signs off the ECO's configuration (`signoff/kingpost_eco.toml`), and `make signoff-base` signs off release 1.1 on that database with its own configuration:

```
make signoff FLOW_THREADS=12      # release 1.1 rebuilt, the ECO, signoff --record on the ECO, netlist checks
make eco-handoff eco-integration-check eco-timing-model-check
signoff run signoff/kingpost_eco.toml --release
```

Release 1.0's `make signoff` took 3 h 40 min on 12 threads with a 36 GB peak, and release 1.1's 3 h 48 min with a 37 GB peak. Release 1.2's build took 2 h 40 min to release 1.1's GDS (run route-thirteenth, 37.7 GB peak), 39 minutes for the start check, the ECO with its slack before the patch, the copy's synthesis and the ECO's views, and 37 for its sign-off, and gave the same synthesis, netlist, DEF and parasitics as a clean build of 1f502c8, byte for byte, the same abstract and models as `handoff/`, and the same patched DEF, netlist and views as run metal-eco-second. The database file's own digest differs from build to build, on this machine too (`runs/release-1.2.rst`).

## Tools

You need these on the PATH, with the ASAP7 platform in `$FLOW_HOME` (`/opt/orfs/flow` by default) and the kit in `$PDK_ROOT`:

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD, for floorplan, placement, clock tree, routing and timing
- Yosys with `read_slang`, for synthesis
- Verilator and Icarus Verilog, for the testbench and the gate-level runs
- KLayout, for GDS and the layout picture
- rumur, for the Murphi models of `make model`; it is the apt package of that name, which `make model-deps` installs (as root)

## Running

`make test` is the test command, and CI (`.ci/run`) calls it. It runs seven steps, each even when an earlier one fails, and fails at the end if any failed:

1. `signoff run signoff/kingpost.toml --only lock,design,bench,coverage,mutants`, the twelve bench runs, coverage and the mutants (about 4 minutes)
2. `make ci-depths`, the twelve bench runs and random seed 19 at `COALESCE_DEPTH` 4 and 8 (about 1 minute)
3. `make ci-eco-bench`, the same sign-off checks on release 1.2's patched copy with `signoff/kingpost_eco.toml` (about 5 minutes)
4. `make ci-eco-depths`, the copy's bench at depths 4 and 8 (about 1 minute)
5. `make ci-place`, the flow through the scan stitch and the spare cells, which fails on an unconstrained endpoint (an endpoint behind a clock gate held open included), a constraint that matches nothing, an illegal macro or an unconnected supply (about 7 minutes)
6. `signoff run signoff/kingpost.toml --early` on the stitched database
7. `make check-targets check-targets-fault`, which holds the placed design to the floorplan and scan targets and checks that a rotated macro fails them

`make model` runs the Murphi models, and `make mutant-proof` the SymbiYosys proofs of the harvest request list (about 7 minutes), both outside CI. `signoff` judges power and IR on the peak functional workload; the MBIST workload is judged by a second run, `signoff run signoff/kingpost.toml -D power_workload=test=mbist --only power,ir`. The IR sources under the bumps are written into `signoff/kingpost.toml` by `make power-sources`. `make netlist-checks` runs the project's own netlist and layout checks (scan chains, shift with the scan view, four-state reset, Vt share and hold buffers, M7 bands, MBIST on the netlist with the TAP view, the spare clusters, and shift and MBIST with every allowed clock-gate size; `doc/verification.rst`), and `make netlist-faults` their fault cases, and `make signoff` builds the design to GDS, makes release 1.2's ECO, runs the complete `signoff` on the ECO's configuration and then those checks on the ECO's database (`make eco-netlist-checks`, `make eco-netlist-faults`, with the list of used spares). The ECO's stages are `make eco-start` (the start is release 1.1's), `make metal-eco-patch`, `make metal-eco-route`, `make metal-eco-finish`, `make metal-eco-gds` and `make metal-eco-timing` (slack before and after, read as sign-off reads it), in `build/eco/` ([doc/eco.rst](doc/eco.rst)). `make place`, `make spares`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` and `make gds` run the flow stage by stage, with a database after each one in `build/flow/`. Every global route is resistance-aware. `make route` first makes the fixes on the global routes (`flow/route_fix.tcl`: a tie cell for each load of a tie net, port buffers, split clock leaves, slew repair with a margin, then hold in every mode and setup in `capture`, `shift` and `func`), since the ECO on the routed database only swaps thresholds, in `func`, `capture` and `mbist` (`runs/eco-reroute.rst` gives the trial of an ECO that adds cells). Every slew repair holds nets to 20 loads and 120 um, and the global-route parasitics use the layer RC fitted to extraction (`flow/layer_rc.tcl`, from `flow/fit_layer_rc.py`). `make synth-units` counts the standard cells of each unit, and `make clock-figures` reports the insertion delay and spread of each clock on the final database, without and with the derates, and fails when a `func` spread at SS is over its release 1.1 target. `make handoff` builds the views for chip integration in `build/handoff/` ([doc/handoff.rst](doc/handoff.rst)), `make integration-check` places the abstract in a top level on the fabric's M7 tracks and bump grid, and `make timing-model-check` compares the Liberty models with flat timing; each has a `-fault` target that must fail. `make doc-image-units` draws the layout by unit and `make doc-image-routed` the routed layout. Build products go under `build/`.

The documents start at [doc/index.rst](doc/index.rst), with the specification in [doc/specification.rst](doc/specification.rst), the bench in [doc/verification.rst](doc/verification.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Hand-off views

`make handoff` builds these from release 1.1's final database into `build/handoff/`, and `make eco-handoff` from release 1.2's into `build/eco/handoff/`, with release 1.2's abstract and models committed in `eco/handoff/` and its TAP view giving IDCODE 0x24B50001 ([doc/handoff.rst](doc/handoff.rst) says how each is made and what it leaves out). The sizes are those of run route-eleventh. The abstract and the four Liberty models are committed in `handoff/`, built from that run's final database, and `signoff`'s `rebuilt` check shows whether they equal the views built from the final database.

| View | File | Size | Checked by |
| --- | --- | --- | --- | --- |
| GDS, SRAMs as empty cells (the kit has no SRAM layout) | `kingpost.gds` | 172 MB | `signoff` `drc`, `lvs` |
| Abstract, clock pins `USE CLOCK` | `kingpost.lef` | 311 KB | `make integration-check` (passes; its fault case fails), `rebuilt` |
| Late timing models, func, SS and FF | `kingpost_func_SS.lib`, `kingpost_func_FF.lib` | 647 KB, 646 KB | `make timing-model-check` (passes at SS and FF; its fault case fails), `rebuilt` |
| Early timing models for minimum analysis | `kingpost_func_SS_early.lib`, `kingpost_func_FF_early.lib` | 647 KB, 646 KB | as above |
| Netlist, and with the physical cells | `kingpost.v`, `kingpost_physical.v` | 10.1 MB, 41 MB | `signoff` `equiv`, `gatesim` |
| Constraints of each mode as signed off | `kingpost_{func,mbist,shift,capture}.sdc` | about 410 KB each | `signoff` `sdc` |
| Parasitics (one rule set serves every corner) | `kingpost.spef` | 182 MB | `signoff` `parasitics` |
| Scan chains | `kingpost_scan.json` | 1.6 MB | `scan-shift` shifts every chain as the file lists it; `scan-json-fault` | release 1.1's chains and scan view; one functional register off the chains (`spare_c21_dff_1`) |
| TAP instructions and MBIST sequences | `kingpost_tap.json` | 3 KB | `mbist-netlist` drives the TAP with the file's codes and sequences; `tap-json-fault` |

## Status

Release 1.2 is signed off by `signoff` on `signoff/kingpost_eco.toml` (SIGNOFF PASS with `--record`, 31 passed, and with `--release`) and released at commit 5b284cc. It was built in a fresh clone of 614f616 beside the lock with an empty `build/` at 12 threads (`runs/release-1.2.rst`). The first `make signoff` rebuilt release 1.1 to GDS (run route-thirteenth) and stopped at the start check, whose rule did not make the FF and early models before comparing them; commit 5b284cc adds them as prerequisites and changes nothing else, and a second `make signoff` in the same clone, pulled to it, found the flow up to date, made the ECO (run metal-eco-third), signed it off (signoff-twelfth) and ran the netlist checks. The hand-off checks and the `--release` run followed at 5b284cc. A single uninterrupted `make signoff` of 5b284cc has not run. The start's synthesis, netlist, DEF and parasitics equal the clean build of 1f502c8, its abstract and models equal `handoff/`, and the patched DEF, netlist, views and timing tables equal those of runs metal-eco-second and signoff-eleventh.

These stand open for release 1.2:
- The clock spreads of release 1.1, which a metal-only change keeps (`signoff/pending`).
- Hold at FF keeps a thin margin on the scan path into `u_regfile.g_window[11].pages_q[12]_reg/SI` (+0.072 ps on release 1.1, +0.052 ps after the patch, at sign-off).
- The digest of `final.odb` differs from build to build (65a7ed55... on the clean build of 1f502c8, a753d1eb... in run route-twelfth, a3d79a91... in run route-thirteenth) while the DEF, netlist and SPEF written from it are equal; an object-by-object comparison of the last two found their cells, nets, guides, access points, properties and markers equal, and the difference (308 bytes) lies in a part of the file that it does not reach. `make eco-start` notes that digest and judges the others.
- The OVERFLOW_ANY flop is the one functional register off the chains. Its D cone is unobserved in capture and its output is an unknown at `axil_rdata[10]_reg` unless a pattern holds the STATUS select low ([doc/eco.rst](doc/eco.rst)).
- Two mutants of the new logic, a clear that wins over a same-cycle set and a clear one cycle late, show for one core cycle only and no register read reaches them. Mutant draws with other seeds (2 and 3) catch 24 and 25 of 30, on survivors in release 1.1's logic ([doc/verification.rst](doc/verification.rst)).
- Sign-off's `drc` judges 78 of the die's 390 windows, as before. The MBIST workload's power and IR (98.063 mW, 1.837%) were read on run metal-eco-second's database, whose DEF equals the release's, not on the release clone's.

CI (`.ci/run`, empty HOME, fresh clone at 6e4b268, 15 cores) passed its seven steps in 17 minutes, the copy's bench, coverage, mutants and depth runs included.

Release 1.1:


Release 1.1 is signed off by `signoff` (SIGNOFF PASS with `--release`) and released, with one of its own targets missed, the clock spreads, which the command does not judge.

Run route-eleventh built release 1.1 by one `make signoff FLOW_THREADS=12` in a fresh clone of commit ad82696 beside the lock, in 3 h 48 min (flow to GDS 2 h 45 min). Its `signoff --record` run read SIGNOFF FAIL with 27 checks passed, for two reasons that the release commit removes (`runs/signoff-ninth.rst`). `slack` passed all 90 timing items and failed only on the pending row of route-tenth's hold miss, under which nothing failed any more. `rebuilt` found route-tenth's models in `handoff/`, since the views of a new design can be committed only once it is built. The netlist checks and their fault cases passed. The release commit then holds the views that `make handoff` built from this run's database, the record that the run wrote, and `signoff/pending` without the hold and timing-model rows. `make handoff` and the hand-off checks ran on that database, and `signoff run signoff/kingpost.toml --release` ran last and read SIGNOFF PASS with 30 checks passed, at commit 1f502c8 (`runs/release-1.1.rst`). Its first attempt, at 868a253, failed `rebuilt` on an intermediate model file that the views' glob matched, which 1f502c8 renames. Between ad82696 and the release commit, only the hand-off model scripts, the committed views, `signoff/pending`, the documents and `runs/` changed, and none of them is read by the flow. CI (`.ci/run`, empty HOME, fresh clone at 069988e, three cores) passed its five steps in 22 minutes.

These stand open in `signoff/pending` or are known:
- The clock spreads miss their release 1.1 targets: 46.5 ps for `clk_core` (35) and 63.5 ps for `clk_cfg` (45), without derates (derated 73.4 and 89.5). Three changes at their causes were made and recorded (input buffers, gates beside their roots, leaf trim; `runs/clock-trials.rst`), and the release keeps the best figures. After the tree the spreads were 40.8 and 48.1 ps. The fix stage's split leaves, which copy an LVT leaf buffer to a new place, then arrive latest, since the leaf trim runs before them, and `clk_core` past its leaves is limited by the upper tree (about 28 ps at the leaves' inputs) and by about 14 ps between one sink's early and late arrivals. A probe that trimmed the leaves again on route-tenth's extracted wires reached 46.8 and 53.4 ps there and left the flow's setup and hold as they were, so a trim round in the ECO is the next step for `clk_cfg`.
- Hold at FF has 0.07 ps of margin, on a scan path into `u_regfile.g_window[11].pages_q[12]_reg/SI`, where the flow's own extracted reading was -1.6 ps. The flow repairs hold on the global routes to 10 ps, and such register paths lose up to about 12 ps by the extracted wires. The ECO swaps thresholds for setup only, and RVT hold buffers have no slower flavour to swap to.
- The timing models' output tables carry the port wire's delay as proportional to the external load, exact at the hand-off load of 10 fF and an estimate at others, and their transition tables still give the driver's slew rather than the slew at the pin (`doc/handoff.rst`).
- The pipeline model does not catch three of its naive variants at its size: reserved entries served first, a taps' work limit of 6 and posts leaving two edges apart. Those rules rest on their derivation and the bench, and `make model-naive` fails on them (`doc/models.rst`).

Still open from release 1.0, unchanged:
- An ECO that adds cells on the routed database was tried (`runs/eco-reroute.rst`). Its router works through the whole die at full-route memory, and it is not part of the flow.
- The bench leaves marks whose bit was already set, and pages of uncertain window, out of the commit figures, since the SRAM writes give only a lower limit of their commit edge (`doc/verification.rst`).
- The kit's fast RVT SIMPLE Liberty has other arcs than the slow one on XOR, XNOR and HA cells (`STA-1111` where the flow loads both corners in one session), so the flow's fast-corner hold through those cells may be mistimed. Sign-off times one corner a session.
- DRC is judged in 78 of the die's 390 windows, and 135,486 markers in 16 rules that stock blocks also break are not judged.
- The SRAM macros have no layout in the kit, so they are empty cells in the GDS, and their timing and power rest on typical views only.
- The netlist shift run holds each listed cell to its place but not to its polarity inside a chain, and the MBIST run fixes BYPASS and the TDO edge instead of reading them from the TAP view.
