# lse_slice

`lse_slice` is the AES-256-GCM link-security slice of a memory-over-Ethernet tunnel. It packs 64-byte memory flits into fixed 288-byte frames, encrypts and tags them, holds each frame until the peer acknowledges it, and on receive decrypts, authenticates, checks the anti-replay window and delivers the flits in order. Thirty-two slices share one 400GbE port. The block is built on the ASAP7 kit at 1.0 GHz from a restricted cell list, with three AES round units in a keystream ring and seven SRAMs.

![routed lse_slice, M2 to M7 (run K, no router marker)](runs/lse_slice_routed.png)

The routed layout of run K (no router marker left, fill in place, before any ECO repair): M2 blue, M3 green, M4 orange, M5 violet, M6 pink, M7 grey (with the M7 power straps). The SRAMs are abstracts and show only as their names. The placement by unit is in `runs/lse_slice_placed.png`.

## Targets and results

Bench, coverage and mutant figures come from commit `8d1fd4c` (the RTL has not changed since `dd2adf0`). Layout figures come from run K (commit `0bfb80f`: SRAM clock buffers and cell padding, `runs/route_marker_map.rst`) unless the row names run J (commit `c30c7c8`), and are listed in `runs/runs.csv`. They rest on global-route parasitics and on the kit's typical-only SRAM views derated by 10%, so they are estimates until the sign-off run extracts a clean routed layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| sustained keystream, full duplex | at least 27,000 Mb/s | 27,453 Mb/s | bench `test=workload` |
| uncontended verdict latency | at most 12 cycles | 9 cycles | bench `test=verdict` |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.0 GHz, slack at least 0 | -17.8 ps WNS, -142.5 ps TNS extracted from the clean routed layout before any ECO repair (`make eco ECO_REPAIR=0`); -14.4 ps at global route | run K |
| hold | slack at least 0 | -0.6 ps extracted before ECO repair, +4.7 ps at global route (SS and FF in one session) | run K |
| AHB clock | 400 MHz | met with more than 800 ps to spare at global route | run J |
| routing | no overflow, no router marker | global route: no overflow; detailed route: 0 markers after nine iterations (31,039 after the first; run J: 7,846 after two), no antenna violation | run K |
| outline | rectangle, 1.6:1, long side north-south | 170 x 272 um | *Outline derivation* |
| utilization | 52% on the placed design of the frozen RTL | 51.8% at placement (RTL not frozen); 52% would be 169.6 x 271.4 um | runs J and K |
| SLVT share | at most 35% of instances | 9.1% after repair at global route | run K |
| instances not on the cell list | 0 | 0 | CI, globally placed database |
| scan | eight chains, within one flop | 2,164 and 2,165 flops; every chain shifts a pattern (`make check-scan` on the tree database) | run J |
| keep-out, pin sides, macro orientation, layers | as specified | pass | `make check-floorplan` on the placed database |
| bench coverage | 90% of lines and branches | 99.8% and 99.7% | signoff `coverage`, CI |
| mutants | 26 of 30, 14 of 20 in control | pass (survivors listed in the run) | CI |
| gate-level runs, equivalence, RTL match, crossings, structure | pass | all pass on the tree database | signoff `--only` on `4_cts.odb` of run J |
| DRC | clean | clean on the placed layout with its power grid (96 sampled windows); the routed layout is not yet judged | signoff `--only drc` on the global-route database |
| synthesized size | about 50,000 cells | 86,133 cells at three round units | synthesis of run J |
| static IR drop | at most 2.5% per rail | not yet run | |
| LVS | clean | not yet run | |

## Status

Closed: the specification and interface (`doc/`), the two Murphi protocol models (`make model`), the Python reference model, the whole RTL at full size with its own unit benches, the top-level bench (twelve runs, all passing), coverage and mutants, the restricted cell list and its report, the SDC of both modes, the sign-off configuration (crossings, allowed structures, bump model of the power sources), and the flow through global routing with a designed floorplan, power grid to M9, scan chains and clock tree. CI (`.ci/run`, 20 minutes on a clean clone of `dab351f` with an empty HOME) runs the bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early` and the floorplan and cell-list checks.

Open:

* The design is **not signed off**. The whole `signoff run` was started on run K's routed layout as it stands, before any ECO repair, and had not ended when these figures were written (*Sign-off run* below); each miss it had printed is in `signoff/pending` with its figure. The ECO with repair (`make eco`) has not yet run on a clean routed layout.
* Run J's marker map showed the cause of its slow, dirty routing: 9,510 hold buffers, most of them ahead of SRAM inputs, because each SRAM clock pin hung at the far end of a leaf wire (87 ps late, 197 ps slew). Run K drives each SRAM clock pin from a buffer of its own and keeps a site free beside every cell: 6,047 hold buffers, densest 10 um square 0.77 (from 0.95).
* The AHB outputs missed the slew limit at global route in run J (up to 355 ps against 320 ps at SS): they run from the register file to the north edge, since `u_regs` is not held in the north band. `make eco` repairs slew, setup and hold on the routed database; it has run on run J's routed layout only as a report.
* The synthesized size is 86,133 cells against about 50,000 planned. The specification gives the reasons (the 256-tag scoreboard and the replay entries in flip-flops, the receive buffer with its either-order merge, the counters and the per-peer acknowledgement state). The locked size limit of the sign-off configuration (100,000 cells) is met.
* The RTL is not frozen.
* The locked IR configuration charges 3.0 mW to every 256x128 macro, while the requirements give 3.0 mW only to the round-key stores and 1.5 mW to the other macros. The locked figure is the more severe one and is kept.
* Review findings V10 and V13 (*Design review*) are recorded without a fix.

## Sign-off run

`signoff run signoff/lse_slice.toml -j 8 --record` was started on run K's routed layout (commit `ef96bee` flow, `make eco ECO_REPAIR=0`, no repair) and was still running its routing, gate-level, RTL-match and IR checks when these figures were written, so it has no verdict yet and `runs/signoff.csv` is not written. The checks it had printed:

| Check | Result | Figure |
|---|---|---|
| lock, design, size, placement, structure, grid, crossings, equiv, bench, coverage, mutants, macros, parasitics, corners, power, exceptions, constrained, sdc | pass | equiv 6/6, bench 16/16, coverage 3/3, crossings 8/8, mutants 2/2 |
| slack | fail | setup -17.8 ps func SS (18 endpoints); hold -0.6 ps func FF (1); hold -203.1 ps shift SS (43 endpoints, u_regs held address to request) |
| electrical | fail | slew 477 ps at AHB output buffers (limit 320), 377 ps at clock-gate scan-enable pins; one pin 23.9 fF (23.04) |
| clocks | fail | port-register skew 78.4 ps at SS (limit 50); scan_lockup_7/CLK slew 237 ps (limit 60) |
| drc | fail | 15 M2 items of the database missing from the GDS; V1.M2.EN.2 24,609, M3.S.6 1,706, M2.S.6 271, V1.S.3 7 markers on 96 of 476 windows |
| lvs | fail | the same 15 M2 items missing from the GDS |
| antenna | N/A | the kit has no antenna rules (the router's own check: 0) |
| rebuilt, frozen | N/A | nothing listed |

The project's own checks (`make signoff-own`, same layout): the four-state reset run passes (and fails on its bad case), every scan chain shifts (8 chains, 2,164 and 2,165 flops), the cell report passes (0 unlisted, SLVT 9.1%), and the floorplan check fails on utilization only: 54.4% of the core on the final database against 52% within 2 points (51.8% on the placed database, where the specification measures it). The SDC sets no clock transition limit, so there is no clock-pin slew check of the project's own; signoff's `clocks` and `electrical` checks judge the Liberty and locked limits.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lse_slice` |
| `tb/` | self-checking top-level testbench and the SRAM overwrite models |
| `model/` | Python reference model (frames, AES-256-GCM, link rules) and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol check |
| `runs/` | run table, run records and the layout picture |
| `tests/` | unit benches, the four-state reset check, and test inputs in `tests/cases/` |

## Tools

The project needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, `rumur` for the protocol models, the ASAP7 kit in the OpenROAD flow's platform folder, and the `signoff` command, which is the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early`, the floorplan and scan target check and the cell-list self-test |
| `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make views` | the flow stage by stage, each redone when its inputs change; `ROUTE_END_ITER=N` limits the detailed router, `ECO_REPAIR=0` makes the ECO stage report only |
| `make picture`, `make picture-routed` | the placement picture, and the routed picture from the GDS |
| `make signoff` | the whole sign-off from a clean checkout, with the project's own checks |
| `make model` | the Murphi models (outside CI) |
| `make -f mk/model.mk model-test` | the reference model's tests |
