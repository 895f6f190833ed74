# Kingpost-DTE

Kingpost-DTE is the DPU's dirty-tracking engine for live migration. It records which 4 KB guest pages the DPU's emulated virtio-blk and NVMe functions write, holds ring posts until those pages are marked, logs inflight commands, and streams the dirty bitmap and the quiesce snapshot to host software. It is a flat ASAP7 block, `kingpost`, at 1.0 GHz with 13 SRAM macros. Its planned size is about 70,000 standard-cell instances (the first estimate, 50,000, was low), and the head of the tree synthesizes to 70,862 instances (70,849 standard cells and 13 macros, run route-fifteenth) at `COALESCE_DEPTH` 2.

The head of the tree is release 1.2's function in ordinary RTL, with four port defects of release 1.2 mended ([doc/design_review.rst](doc/design_review.rst), rows 40 to 46): a post's own-page mark now reaches its SRAM within 8 cycles while another post waits, every tap has a stated wait bound in admission mode, no port completes a transfer at an edge at which the logic behind it is in reset, and a capture of MBIST_STATUS never shows DONE 1 with cleared fields. STATUS[10] OVERFLOW_ANY, which release 1.2 added by a metal ECO, is an ordinary register on a scan chain. ID still reads 0x4B500101 and IDCODE 0x24B50001. The head's layout is run route-eighteenth (`runs/route-eighteenth.rst`): commit bc5e816's flow on the RTL of commit de1898c, which places the window clock gates towards the `clk_cfg` pin and trims `clk_cfg`'s leaf buffers on the extracted wires, from the placement of run route-fifteenth, and the flow's sign-off ECO stage of 20 threshold swaps on its routed database (commit 48ac6b2). `signoff run signoff/kingpost.toml --record` on that layout at commit 48ac6b2 gave SIGNOFF PASS in every mode and corner, with the netlist checks and their fault cases passing on the same database (run signoff-fifteenth, `runs/signoff-fifteenth.rst`); the later commits add scans through every arc of the TAP controller to the bench's `tap_reset` run, with a sign-off fault case for them (commits eaf89e8 and 101d89e), and change documents and records. No sign-off has run since those bench commits (see Status). It is not a release. The latest release is 1.2, commit 5b284cc.

<img src="doc/layout.png" alt="Layout of kingpost by unit" width="900">

The picture is the final database of run route-eighteenth after the sign-off swaps (`runs/route-eighteenth.rst`), drawn by `make doc-image-units`: the SRAM macros, the standard cells coloured by unit where their names carry one (registers; the other cells are grey), the 37 spare cell clusters in cyan, the pins and the reserved M7 bands. `doc/layout_routed.png` (`make doc-image-routed`) shows the same database with its wires.

## Targets and results

Timing is read at SS (0.63 V, 100 C) with 5% OCV, scan flops, clock gates and the clock uncertainty in. The SRAM macros have typical views only, so figures that rest on their timing or power are estimates. "Flow" figures come from the project's flow reports; "sign-off" figures from `signoff` runs. The release 1.1 column is run route-eleventh and its sign-off (`runs/signoff-ninth.rst`, `runs/release-1.1.rst`), and the release 1.2 column run metal-eco-third on run route-thirteenth's rebuild of release 1.1 and its sign-off, signoff-twelfth (`runs/release-1.2.rst`); release 1.0's figures are in `runs/release-1.0.rst`. The head's column is run route-eighteenth (commit bc5e816 from route-fifteenth's placement, `runs/route-eighteenth.rst`) for the layout, with the sign-off swaps of commit 48ac6b2, and its sign-off, run signoff-fifteenth (`runs/signoff-fifteenth.rst`), which also gives the bench figures.

| Target | Limit | Release 1.1 | Release 1.2 (ECO) | Head (route-eighteenth) |
| --- | --- | --- | --- | --- |
| Setup WNS, placed (flow, ideal clocks) | about -50 ps or better | +30.6 ps | release 1.1's base | +4.1 ps (the tracker's own-page lookup; route-fifteenth's placement) |
| Setup WNS on the global routes, and after the fixes on them (flow) | >= 0 at sign-off | +25.1 ps, +22.0 ps; `mbist` +23.0 ps (-9.1 ps in run route-eighth) | release 1.1's base | -13.9 ps, -6.7 ps (the same lookup) |
| Setup WNS routed, before and after the ECO (flow, extracted) | >= 0 at sign-off | -32.2 ps, +5.7 ps (11 swaps) | release 1.1's base; the metal ECO's own reading +9.77 ps before and after (`make metal-eco-timing`) | -14.5 ps, +6.1 ps (2 setup swaps, after the trim of 107 `clk_cfg` leaf buffers), the own-page lookup; the final report +4.2 ps after the sign-off swaps |
| Setup at SS, worst over every group (sign-off) | >= 0 | +9.8 ps in `func` and `mbist`, +25.0 ps in `shift` and `capture` | +9.8 ps in `func` and `mbist`, +25.0 ps in `shift` and `capture` (unchanged) | +8.7 ps in `func` and `mbist` (the own-page lookup; -8.7 ps before the sign-off swaps on sign-off's parasitics), +20.1 ps in `shift` and `capture` |
| Hold at FF and SS (sign-off) | >= 0 | +0.07 ps at FF (a scan path into `u_regfile.g_window[11].pages_q[12]_reg/SI`; the worst input, `wtap_func[0]`, +2.1 ps), +11.6 ps at SS | +0.05 ps at FF (the same scan path, +0.07 ps before the patch), +11.4 ps at SS | +2.7 ps at FF in every mode, +23.4 ps at SS |
| Slew, capacitance, clock slew, port skew (sign-off) | Liberty and kit limits | pass (25 of 25, 44 of 44); clock slew 45.4 ps, port skew 18.9 ps | pass (25 of 25, 44 of 44); clock slew 45.4 ps, port skew 18.9 ps | pass (25 of 25, 44 of 44) with the 20th sign-off swap (6 pins at 344.1 ps without it); clock slew 53.5 ps, port skew 15.7 ps |
| Clock spread without derates, `func` at SS (`make clock-figures`) | `clk_core` <= 35 ps, `clk_cfg` <= 45 ps (release 1.1) | **46.5 ps, 63.5 ps** (derated 73.4, 89.5), pending | release 1.1's trees, unchanged (`clock_tree` kept in `frozen`), pending | **43.3 ps, 60.8 ps** (derated 69.4, 87.5), pending; route-fifteenth 41.4 and 77.6 ps |
| Timing models against flat timing (`make timing-model-check`) | every group within 5 ps | SS and FF 32 of 32, worst 3.9 ps and 2.5 ps | SS and FF every group within 5 ps, worst 3.9 ps and 2.5 ps; fault cases fail | SS and FF every group within 5 ps, worst 2.7 ps and 1.6 ps; the fault cases and `integration-check`'s fault case fail as they must |
| Instances after synthesis | about 70,000 | 69,946 (11,640 flops) | 71,213 in the copy's synthesis, the layout's 79,496 cells unchanged | 70,862 (11,688 flops) |
| Die area (`die_area_um2`, locked goal) | 36,550 to 36,600 um2 | 36,582 um2 | 36,582 um2 (outline kept in `frozen`) | 36,582 um2 |
| Utilization of the stitched database, aspect ratio | 54 +/- 1%, 1.8:1 | 54.22% with the spares, 1.8:1; 58.0% routed | release 1.1's | 54.47%, 1.8:1; 58.2% routed |
| Spare cells | about 1% of the standard-cell area | 37 clusters, 777 gates, 74 flops and 74 tie cells, 115.4 um2, 1.02% routed (`make spare-cells`) | 26 gates and 1 flop used; 751 gates, 73 flops and 74 tie cells left (`make eco-netlist-checks`) | 37 clusters, 777 gates, 74 flops and 74 tie cells, 115.4 um2, 1.02% routed (`make spare-cells`) |
| Sustained marks, harvest rate (`marks_per_kcycle`, `harvest_bits_per_cycle`) | >= 2,000, >= 64 | 2,261, 64 | 2,261, 64 | 2,261, 64 |
| Mark commit while a post waits, post with nothing pending | <= 8, <= 4 cycles | 5, 4 | 5 with own-page marks left out (10 with them), 4 | 6 with own-page marks counted, 4 |
| Merge of back-to-back marks (`merge_bubbles`) | 0 | 0 | 0 | 0 |
| MBIST through the TAP (`mbist_cycles`) | < 20,000 cycles | 2,565, on the netlist too | 2,565, on the netlist too, IDCODE 0x24B50001 | 2,565, on the netlist too |
| Bench at `COALESCE_DEPTH` 4 and 8 | every run passes | 13 of 13 each (CI, 069988e) | 13 of 13 each on the copy | 13 of 13 each |
| Coverage, lines and branches | 90% | 98.86%, 96.20% | 98.86%, 96.20% on the copy | 99.1%, 98.5% (CI on a fresh clone of 101d89e, with the one-bank stress bench and the TAP scans through every controller arc) |
| Mutants, all and control | 26 of 30, 14 of 20 | 100%, 100% | 30 of 30, 20 of 20 on the copy | 28 of 30, 20 of 20 (default draw, CI on a fresh clone of 101d89e; survivors 6 and 29 are proved to change no output, `make mutant-proof`; signoff-fifteenth set mutant 6 aside by the sign-off command's rule and read 29 of 30; `--seed 2` 28 of 30 and 16 of 20, `--seed 3` 25 of 30 and 19 of 20 on 101d89e, with every survivor's reason in the verification page) |
| Static IR drop per rail at the workload's own power | <= 2.4% | 1.88% at the worst rail, 101.7 mW | 1.88% at the worst rail, 101.7 mW | 1.88% at the worst rail, 102.1 mW |
| SLVT cells, hold buffer area | <= 25%, < 10% | 8.04% of 79,496 cells, 3.38% (5,225 buffers) | 8.04%, 3.38% | 9.83% of 80,429 cells, 3.16% (4,923 buffers) |
| Scan chains | 16, balanced within one flop | 724 flops each, one lockup latch, 74 spare flops off the chains; shift passes with the scan view | release 1.1's chains and scan view; one functional register off the chains (`spare_c21_dff_1`) | 16 of 727 flops, one lockup latch, 74 spare flops off the chains; 11,632 in all, OVERFLOW_ANY on a chain; shift passes with the scan view |
| M7 reserved bands | a third of M7 free of block metal | 27 bands clean (79,073 routed nets) | 27 bands clean | 27 bands clean (80,016 routed nets) |
| Router DRC, antenna | 0 | 0 after 8 iterations (63 min on 12 threads, 36.9 GB peak), 0 antenna; sign-off's routing check passes | 60 patched nets routed with 0 violations, and 0 on them in the router's check; sign-off's routing and drc pass | 0 after 8 iterations (1 h 07 min on 12 threads, 37.3 GB peak), 0 antenna; sign-off's `routing` and `drc` pass |
| Complete `signoff` run | SIGNOFF PASS | `--record`: SIGNOFF FAIL, 27 passed, failed `slack` and `rebuilt` only as Status explains; `--release` at 1f502c8: SIGNOFF PASS (30) | `--record` (signoff-twelfth): SIGNOFF PASS (31); `--release` at 5b284cc: SIGNOFF PASS (32) | `signoff run --record` with the netlist checks and their fault cases beside it (signoff-fifteenth, commit 48ac6b2): SIGNOFF PASS (30); the netlist checks and their fault cases pass |

## Changes since release 1.2

Each change answers a defect that simulation of release 1.2 found at its ports, or a case of the reading of the mend that followed (`doc/design_review.rst`, rows 40 to 46), except the last two: one closes the layout's setup timing, the other restores the `clk_cfg` tree. No port, register, outline, pin or macro place changes.

| Change | Reason | Figure | Run or test |
| --- | --- | --- | --- |
| Release 1.2's patch folded into `rtl/`, the bench, the model, the case files and the pages; `make` builds the head with the ordinary flow, and the ECO stages and their configuration (`eco/`) leave the build and CI | The next layout is a full build, not a metal change | OVERFLOW_ANY is an ordinary scan flop: 16 chains of 727 flops | route-fifteenth |
| The own-page mark of a post takes its bank's reservation unasked one edge after the post leaves and reaches lane 0's head directly; taps reserve up to a work count of 3; posts leave at least three edges apart and are accepted at least four apart (`rtl/kp_commit_tracker.sv`, `kp_admit.sv`, `kp_ingress.sv`, `kp_bank.sv`) | Own-page marks were written at L + 10 while another post waited (8 allowed) | own-page cases at L + 10 to L + 14 on release 1.2's RTL, L + 6 now; L + 8 at worst in the one-bank stress; `mark_commit_cycles_max` 6 | `post_bound`, `tests/admission_stress_tb.sv`, admission-probe |
| A lane that asks for six cycles becomes urgent, and the first urgent lane in round-robin order keeps its banks until it is granted; the interface states the wait (192 cycles in admission mode, 96 while a post waits) | Each own-page mark dropped tap 0's held lookup, so tap 0 starved while posts kept coming | tap 0's longest wait in admission mode 1,304 cycles on release 1.2's RTL; now 29 in the bench's runs and 37 in the one-bank stress | `post_bound`, `tests/admission_stress_tb.sv`, admission-probe |
| The ring input is held while a ready post waits to be sent; a post becomes active once the earlier post of its function is in the output register | Fresh posts starved a ready post (1,492 cycles), and a post accepted at its predecessor's departure took 5 cycles with nothing pending | a post accepted at its predecessor's departure leaves by P + 4 (P + 5 before), and a ready post is no longer held by fresh posts (389 edges late before) | `post_bound` |
| Each gated ready and valid also takes the last stage of its domain's reset synchronizer (`rtl/kingpost.sv`, `kp_reset_sync.sv`) | A reset pulse that ended between two edges let the next edge complete a transfer | 0 of 33 trials complete a transfer (release 1.2: 29 of 33) | `resets` |
| A core reset clears only DONE and BUSY of the MBIST status; the fields clear when a run starts (`rtl/kp_mbist_ctrl.sv`) | A capture just after a core reset read DONE 1 with the fields cleared | 8 of 8 captures read the run's status or all zero | `mbist` |
| The flow's sign-off ECO stage (`9_swaps.odb`) makes the threshold swaps of `flow/signoff_swaps.txt` on the routed database: the tracker's 16 window select registers and the own-page lookup's two capturing registers to SLVT, and the select registers' RVT leaf clock buffer to SLVT, and the MBIST active flag's register (`mbist_active_reg`) to SLVT; `make signoff-swaps-timing` times them on a sign-off run's parasitics | Sign-off read setup -17.3 ps on two endpoints of the own-page lookup, whose data path was all SLVT already, where the flow's own swap round read -1.2 ps; on route-eighteenth it read 6 pins over the 320 ps slew limit on the flag's net, which the fix stage's slew repair skips because case analysis holds it | sign-off setup in `func` and `mbist` at SS -17.3 to +11.7 ps on route-fifteenth and -8.7 to +8.7 ps on route-eighteenth, hold unchanged; the flag's net 344.1 to 299.5 ps | route-fifteenth, route-eighteenth, signoff-thirteenth, signoff-fifteenth |
| Each window clock gate goes to the free point nearest its registers' box centre on a shortest path from the `clk_cfg` pin, where a macro covers the centre (`flow/cts.tcl`); the ECO's first round trims `clk_cfg`'s leaf buffers by threshold on the extracted wires (`flow/eco.tcl`, `ECO_CLOCK_TRIM_CLOCKS`) | Run route-fifteenth's gates went to the legalizer's nearest site, west of bank macro 5, 40 um further from the pin than release 1.1's, and `clk_cfg` spread 77.6 ps against release 1.1's 63.5 ps; the fix stage's split leaves arrive late | `clk_cfg` 77.6 to 60.8 ps in `func` at SS without derates (derated 107.5 to 87.5 ps); the edge at the gates 30 ps earlier | route-eighteenth |

## Running

`make test` is the test command, and CI (`.ci/run`) calls it. It runs five steps, each even when an earlier one fails, and fails at the end if any failed:

1. `signoff run signoff/kingpost.toml --only lock,design,bench,coverage,mutants`, the twelve bench runs, and coverage and the mutants over them and the four runs of the one-bank stress bench `tests/admission_stress_tb.sv` (about 6 minutes)
2. `make ci-depths`, the twelve bench runs and random seed 19 at `COALESCE_DEPTH` 4 and 8 (about 2 minutes)
3. `make ci-place`, the flow through the scan stitch and the spare cells, which fails on an unconstrained endpoint (an endpoint behind a clock gate held open included), a constraint that matches nothing, an illegal macro or an unconnected supply (about 10 minutes at 3 flow threads)
4. `signoff run signoff/kingpost.toml --early` on the stitched database
5. `make check-targets check-targets-fault`, which holds the placed design to the floorplan and scan targets and checks that a rotated macro fails them

`make model` runs the Murphi models and `make model-naive` their naive variants, and `make mutant-proof` the SymbiYosys proofs of the harvest request list and of the commit tracker's free slots, which show that the default draw's two survivors change no output, with their fault cases (about 7 minutes), all outside CI. `make fault-patches` writes `tests/faults/rtl_as_released.patch`, release 1.2's RTL for every file that has changed since, which sign-off's `faults` check plants and on which the bench must fail. The same check plants `tests/faults/tap_pause_ir.patch`, a Pause-IR state code cut to three bits, on which the `tap_reset` run must fail, and `python3 runs/probes/tap_arcs.py OUT` counts the TAP controller arcs that the twelve runs take (32 of 32). `signoff` judges power and IR on the peak functional workload; the MBIST workload is judged by a second run, `signoff run signoff/kingpost.toml -D power_workload=test=mbist --only power,ir`. The IR sources under the bumps are written into `signoff/kingpost.toml` by `make power-sources`. `make netlist-checks` runs the project's own netlist and layout checks (scan chains, shift with the scan view, four-state reset, Vt share and hold buffers, M7 bands, MBIST on the netlist with the TAP view, the spare clusters, and shift and MBIST with every allowed clock-gate size; `doc/verification.rst`), and `make netlist-faults` their fault cases. `make signoff` builds the design to GDS, runs `signoff run signoff/kingpost.toml --record`, and then those checks and their fault cases on the final database. `make place`, `make spares`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` and `make gds` run the flow stage by stage, with a database after each one in `build/flow/`; `make finish` first makes the sign-off ECO stage's threshold swaps (`flow/signoff_swaps.txt`, `9_swaps.odb`), which `make signoff-swaps-timing SWAPS_DB=... SWAPS_PARASITICS=<run>/parasitics` times on a database before them with a sign-off run's parasitics, one corner a session. Every global route is resistance-aware. `make route` first makes the fixes on the global routes (`flow/route_fix.tcl`: a tie cell for each load of a tie net, port buffers, split clock leaves, slew repair with a margin, then hold in every mode and setup in `capture`, `shift` and `func`), since the ECO on the routed database only swaps thresholds, in `func` (first trimming `clk_cfg`'s leaf buffers on the extracted wires), `capture` and `mbist` (`runs/eco-reroute.rst` gives the trial of an ECO that adds cells). Every slew repair holds nets to 20 loads and 120 um, and the global-route parasitics use the layer RC fitted to extraction (`flow/layer_rc.tcl`, from `flow/fit_layer_rc.py`). `make synth-units` counts the standard cells of each unit, and `make clock-figures` reports the insertion delay and spread of each clock on the final database, without and with the derates, and fails when a `func` spread at SS is over its release 1.1 target. `make handoff` builds the views for chip integration in `build/handoff/` ([doc/handoff.rst](doc/handoff.rst)), `make integration-check` places the abstract in a top level on the fabric's M7 tracks and bump grid, and `make timing-model-check` compares the Liberty models with flat timing; each has a `-fault` target that must fail. `make doc-image-units` draws the layout by unit and `make doc-image-routed` the routed layout. Build products go under `build/`.

The documents start at [doc/index.rst](doc/index.rst), with the specification in [doc/specification.rst](doc/specification.rst), the interface in [doc/interface.rst](doc/interface.rst), the bench in [doc/verification.rst](doc/verification.rst) and the review findings in [doc/design_review.rst](doc/design_review.rst).

## Hand-off views

`make handoff` builds these from the final database into `build/handoff/` ([doc/handoff.rst](doc/handoff.rst) says how each is made and what it leaves out). The abstract and the four Liberty models committed in `handoff/` are the head's, from run route-eighteenth's final database after the sign-off swaps (the abstract is the same file as release 1.1's, since the outline and pins did not change); release 1.1's are at its commit and release 1.2's in `eco/handoff/`. The sizes are those of run route-eighteenth.

| View | File | Size | Checked by |
| --- | --- | --- | --- |
| GDS, SRAMs as empty cells (the kit has no SRAM layout) | `kingpost.gds` | 167 MB | `signoff` `drc`, `lvs` |
| Abstract, clock pins `USE CLOCK` | `kingpost.lef` | 303 KB | `make integration-check` (its fault case fails), `rebuilt` |
| Late timing models, func, SS and FF | `kingpost_func_SS.lib`, `kingpost_func_FF.lib` | 632 KB, 631 KB | `make timing-model-check` (its fault case fails), `rebuilt` |
| Early timing models for minimum analysis | `kingpost_func_SS_early.lib`, `kingpost_func_FF_early.lib` | 632 KB, 631 KB | as above |
| Netlist, and with the physical cells | `kingpost.v`, `kingpost_physical.v` | 10 MB, 39 MB | `signoff` `equiv`, `gatesim` |
| Constraints of each mode as signed off | `kingpost_{func,mbist,shift,capture}.sdc` | about 400 KB each | `signoff` `sdc` |
| Parasitics (one rule set serves every corner) | `kingpost.spef` | 176 MB | `signoff` `parasitics` |
| Scan chains | `kingpost_scan.json` | 1.6 MB | `scan-shift` shifts every chain as the file lists it; `scan-json-fault` |
| TAP instructions and MBIST sequences | `kingpost_tap.json` | 3 KB | `mbist-netlist` drives the TAP with the file's codes and sequences; `tap-json-fault` |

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

The scripts, patch, spare list and sign-off configuration of release 1.2's ECO stay in `eco/` at the head, outside the build and CI, and run at that commit. At release 1.2's commit, 5b284cc (`git checkout 5b284cc` in the same way), the same `make signoff FLOW_THREADS=12` rebuilds release 1.1's database, makes the ECO on it and signs off the ECO's configuration (`signoff/kingpost_eco.toml`), and `make signoff-base` signs off release 1.1 on that database with its own configuration:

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

## Status

The head's layout and RTL were signed off at commit 48ac6b2 and are not released. The bench has since gained the TAP scans of commits eaf89e8 and 101d89e, with which no complete sign-off has run. At commit 48ac6b2, `signoff run signoff/kingpost.toml --record` on run route-eighteenth's final database gave SIGNOFF PASS (30 checks, `frozen`, `antenna`, `levels` and `record` not applicable), and `make netlist-checks` and `make netlist-faults`, run beside it on the same database, passed; the MBIST workload's power and IR passed in a second run (98.3 mW, 1.84%). The hand-off views were built from that database, their abstract and models are committed in `handoff/`, and `make integration-check` and `make timing-model-check` pass with their fault cases failing as they must (`runs/signoff-fifteenth.rst`).

Its RTL mends the four port defects, and the bench shows each mend: the twelve runs pass with every new check, each new check fails on release 1.2's RTL (sign-off's `faults` check plants that RTL as `tests/faults/rtl_as_released.patch`), and the one-bank stress bench holds own-page marks to L + 8 and tap waits to 37 cycles at worst. Run route-fifteenth built commit de1898c from a fresh clone at 12 threads, and run route-seventeenth rebuilt the head of that time (commit 3364199) from a fresh clone with the same final DEF, netlist and parasitics. Run route-eighteenth then restarted that build at the clock tree with the window gates placed towards the `clk_cfg` pin and the ECO's trim of `clk_cfg`'s leaves (commit bc5e816), and the sign-off ECO stage took a 20th swap for a slew miss that its sign-off found (commit 48ac6b2). `clk_cfg` now spreads 60.8 ps in `func` at SS without derates, against 77.6 ps on route-fifteenth and 63.5 ps on release 1.1's trees (`runs/route-eighteenth.rst` gives the cause and the figures before and after).

These stand open (`signoff/pending` holds the rows that sign-off reads):
- The clock spreads, `clk_core` 43.3 ps and `clk_cfg` 60.8 ps in `func` at SS without derates (derated 69.4 and 87.5 ps), against the release 1.1 targets of 35 and 45 ps (`signoff/pending`). The latest `clk_cfg` registers hang on the fix stage's split leaves, whose copies lengthen their leaf's input net, and 30 of the gated trees' 128 leaf nets span more than 80 um, against one on release 1.1's trees; a split that keeps the input net's length is not built. `clk_core`'s tree is route-fifteenth's up to the tree stage, and its spread grew from 41.4 to 43.3 ps with the later repairs and routes, a change that was not traced; it stays under release 1.1's 46.5 ps. Sign-off's clock slew and port skew checks pass.
- The head has not been built from a fresh clone to the end since the flow changes of commits bc5e816 and 48ac6b2. Run route-nineteenth, a fresh clone of commit 101d89e at 12 threads, gave route-eighteenth's figures at placement, clock trees, global routes and their fixes, and the same violations in the first three iterations of detailed routing, and was stopped in the fourth to land within the session, on a machine that ran the flow at about half route-eighteenth's speed (`runs/route-nineteenth.rst`). So the bench's TAP scans of commits eaf89e8 and 101d89e have run on the RTL in CI (bench, coverage, mutants) and in sign-off's `faults` check, but not on a netlist in `gatesim`, and the head has no SIGNOFF PASS with this bench.
- The setup margin of the own-page lookup is the sign-off swaps': sign-off's parasitics read -8.7 ps before them and +8.7 ps after on this layout (-17.3 and +11.7 ps on route-fifteenth). The path was +4.1 ps at placement, so a new full build may miss it again; the second window select register and a restructured send decision would give margin to such a build.
- The fix stage's slew repair skips nets that case analysis holds constant in `func`, and the SRAM owner select's flag `mbist_active_reg` drives such a net: on this layout it kept 6 pins over the 320 ps limit, which the sign-off ECO stage closes with an SLVT driver (299.5 ps) rather than the flow's repair.
- The head keeps release 1.2's ID and IDCODE. Its chains differ from release 1.2's (OVERFLOW_ANY is on a chain), so a release of this layout needs its own revision in both, or a tester that picks its scan definition by IDCODE would shift release 1.2's chain order into it. A new ID changes the RTL, and so the layout.
- The interface's bound on a tap's wait (192 cycles in admission mode, 96 while a post waits) rests on the derivation in the mark path page and on the benches (worst 29 and 37 cycles), not on a proof. The pipeline model does not catch three of its naive variants at its size: reserved entries served first, a taps' work limit of 6 and posts leaving two edges apart. Those rules rest on their derivation and the benches, and `make model-naive` fails on them (`doc/models.rst`).
- The mutant draw with `--seed 3` catches 25 of 30 on this RTL, one under the bar that binds the default draw. Its survivors and those of `--seed 2` (28 of 30, 16 of 20 in control) are listed in the verification page with reasons; two in the commit tracker (`fresh_q` of slot 0 cleared by slot 2's activation, and slot 3 left out of the send decision's search for an older ready post) are argued to change no output, without a proof.
- `out_valid_seen_q` and `out_ready_seen_q` in the commit tracker have no reset, so after a reset of one cycle the tracker could take a stale post for one leaving and free its slot (found by the tracker proof). The core reset synchronizer holds the reset for at least two cycles outside scan mode, so the design does not meet the case, and the RTL is unchanged.
- Posts are now accepted at least four edges apart, and not while a ready post waits to be sent, so the ring input takes fewer posts under load; the requirements set no rate for ring posts.
- The flow's own timing differs from sign-off's: on this layout its ECO round read +6.1 ps after its swaps where sign-off's parasitics read -8.7 ps before the sign-off swaps, and the difference was not traced. The sign-off swap stage is chosen from sign-off's own reports.
- Carried from releases 1.0 and 1.1: hold at FF is thin (+2.7 ps here, +0.07 ps on release 1.1), the timing models' port-wire delay is exact only at 10 fF, DRC is judged in 78 of the die's 390 windows, the SRAMs are empty cells with typical views only, the netlist shift run does not check polarity inside a chain, and an ECO that adds cells on the routed database is not part of the flow (`runs/eco-reroute.rst`).

CI's five steps passed in a fresh clone of commit 101d89e with an empty HOME in 35 min 24 s, with run route-nineteenth's 12-thread flow running beside it (bench, coverage and mutants 468 s, depths 166 s, flow to the stitch 1,253 s at 15 flow threads, early sign-off 215 s, target checks 21 s). On a fresh clone of 48ac6b2 with nothing beside it, the same steps took 13 min 8 s.

## Release 1.2: changes since release 1.1

| Change | Reason | Figure | Run |
| --- | --- | --- | --- |
| STATUS[10] OVERFLOW_ANY, ID 0x4B500101 and IDCODE 0x24B50001 in `eco/release-1.2.patch` (RTL, bench, model, cases, specification pages), applied to a copy in `build/eco/tree/` | Software needs one read for any overflow and a revision that tells the change apart, and `rtl/` must stay as released | the copy's bench passes its twelve runs and fails six on release 1.1's RTL (sign-off fault `eco_rtl_as_released`) | metal-eco-first |
| `make eco-start` checks the start against a clean build of 1f502c8 | A rebuilt start with other wires could pass as release 1.1's | synthesis, netlist, DEF and SPEF digests equal, abstract and models byte-equal; the database file's digest differs and is noted | route-twelfth |
| `make eco-start` builds all four release 1.1 models before it compares them (commit 5b284cc) | In the release's fresh clone the check found the FF and early models unbuilt and stopped the build after the base's GDS | the start check passes in that clone, every model byte-equal to `handoff/` | route-thirteenth |
| `eco/patch.py` finds the terms as functions of the layout's own nets and maps them onto 26 spare gates and one spare flop | A difference of two syntheses is no defined patch | `equiv` proves the patched netlist against the copy's synthesis | metal-eco-first |
| `eco/route.py` routes the 60 patched nets with every other net held as obstructions, copies their wires in and checks them with the router's rules | Rerouting on the routed database moves neighbours; special wiring let 14 corner-spacing pairs through | `frozen` holds M1 to M9 outside the 60 nets; no marker on a patched net | metal-eco-second, signoff-tenth, signoff-eleventh |
| The ECO's timing extracts with the platform's via resistance, one mode and corner a session | The flow read -1.6 ps of FF hold where sign-off reads +0.07 ps, because its extraction takes vias as shorts | start +0.07 ps, patched +0.05 ps at FF on the same path, setup unchanged | metal-eco-second |
| The scan-chain and spare-cell checks take `eco/spares_used.tsv`, with `spare-list-fault` | A used spare flop and used gates are not spares any more | one functional register off the chains; 751 gates, 73 flops and 74 ties left as spares | metal-eco-first |

## Release 1.1: changes since release 1.0

Each change answers a finding of the second reading of release 1.0, of the review of the release 1.1 plan, or of run route-tenth's sign-off and hand-off checks (`doc/design_review.rst`, rows 17 to 30). None changes a port, the function, the outline, the pins, the macro places or a locked limit.

| Change | Reason | Figure it moved | Run |
| --- | --- | --- | --- |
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
