# lse_slice

`lse_slice` is the AES-256-GCM link-security slice of a memory-over-Ethernet tunnel. It packs 64-byte memory flits into fixed 288-byte frames, encrypts and tags them, holds each frame until the peer acknowledges it, and on receive decrypts, authenticates, checks the anti-replay window and delivers the flits in order. Thirty-two slices share one 400GbE port. The block is built on the ASAP7 kit at 1.0 GHz from a restricted cell list, with three AES round units in a keystream ring and seven SRAMs.

![routed lse_slice, M2 to M7 (run K, no router marker)](runs/lse_slice_routed.png)

The routed layout of run K (no router marker left, fill in place, no ECO repair), streamed from the database: M2 blue, M3 green, M4 orange, M5 violet, M6 pink, M7 grey (with the M7 power straps). The SRAMs are abstracts and show only as their names. The placement by unit is in `runs/lse_slice_placed.png`.

## Targets and results

The RTL is frozen at commit `dd2adf0` (*RTL freeze* in the specification). Bench, coverage and mutant figures come from the sign-off run below. Layout figures come from run K: placement to detailed route by the flow of commit `0bfb80f` (SRAM clock buffers and cell padding, `runs/route_marker_map.rst`), the ECO stage with no repair (`make eco ECO_REPAIR=0`), fill and stream by the flow of commit `c6e9724` (`runs/eco_patches.rst`), judged by the whole sign-off run of 2026-12-26 (commit `c6e9724` with the open list of the commit that records it). Run K's rows are in `runs/runs.csv`. Paths through the SRAMs rest on the kit's typical-only SRAM views derated by 10%, and power and IR drop on the SRAM power that Liberty and the locked configuration give, so those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| sustained keystream, full duplex | at least 27,000 Mb/s | 27,453 Mb/s | bench `test=workload`, sign-off run |
| uncontended verdict latency | at most 12 cycles | 9 cycles | bench `test=verdict`, sign-off run |
| core clock, func mode, SS | 1.0 GHz, setup slack at least 0 | **-17.8 ps** WNS, -142.5 ps TNS, 18 of 35,989 endpoints (receive capture gate's enable); TT +172 ps, FF +237 ps | sign-off `slack` |
| hold, func mode | slack at least 0 | **-0.6 ps** at FF (one scan path); SS +14.8 ps, TT +9.0 ps | sign-off `slack` |
| hold, shift mode | slack at least 0 | **-203.1 ps** at SS, -152.6 TT, -127.0 FF (43 to 44 endpoints, AHB bridge to request register) | sign-off `slack` |
| AHB clock | 400 MHz | met: all 18 failing setup endpoints are on `clk_core` (11 of them clock-gate enables) | sign-off `slack` |
| slew and capacitance | Liberty's limits (320 ps) | **477 ps** at AHB output buffers, 377 ps at clock-gate scan-enable pins; one pin 23.9 fF against 23.04 fF | sign-off `electrical` |
| clock-pin slew | at most 60 ps | **237 ps** at the lockup latch `scan_lockup_7/CLK` at TT; 2 of 17,315 clock pins over | sign-off `clocks` |
| port-register skew | within 50 ps of the mean | **78.4 ps** at SS on `clk_core` (133 of 391 registers over), 64.8 TT, 56.6 FF; `clk_ahb` 14.3 ps | sign-off `clocks` |
| routing | no overflow, no router marker, no open or short | global route: no overflow; detailed route: 0 markers after nine iterations; 0 opens, 0 shorts, 0 LEF-rule violations | run K, sign-off `routing` |
| DRC | clean | no marker in a judged rule on 96 sampled windows of 476 (59,118 markers in 15 rules that stock blocks break too are not judged) | sign-off `drc` |
| LVS | clean | pass: every wire and via of the database in the GDS, 0 opens, 0 shorts, 427 port labels (no device extraction: the kit has no LVS deck) | sign-off `lvs` |
| static IR drop | at most 2.5% per rail | VDD 2.19% (15.4 mV), VSS 1.77% (12.4 mV), estimate | sign-off `ir` |
| power | | 65.06 mW at TT on the workload (SRAMs 39.7 mW), estimate | sign-off `power` |
| outline | rectangle, 1.6:1, long side north-south | 170 x 272 um | *Outline derivation* |
| utilization | 52% on the placed design of the frozen RTL | 51.8% (run K placement, RTL of `dd2adf0`); 52% would be 169.6 x 271.4 um | `make signoff-own` floorplan check on `3_place.odb` |
| SLVT share | at most 35% of instances | 9.1% | `make signoff-own` cell report on `6_final.odb` |
| instances not on the cell list | 0 | 0 | `make signoff-own`, CI |
| scan | eight chains, within one flop | 2,164 and 2,165 flops; every chain shifts a pattern | `make signoff-own` (`check-scan`) |
| keep-out, pin sides, macro orientation, layers | as specified | pass | `make signoff-own` floorplan check on `6_final.odb` |
| bench coverage | 90% of lines and branches | pass | sign-off `coverage`, CI |
| mutants | 26 of 30, 14 of 20 in control | pass (survivors listed in the run) | sign-off `mutants`, CI |
| gate-level runs, equivalence, RTL match, crossings, structure | pass | all pass on the final netlist | sign-off `gatesim`, `equiv`, `rtl`, `crossings`, `structure` |
| synthesized size | about 50,000 cells | 86,133 cells at three round units (97,740 instances in the routed layout) | synthesis; sign-off `size` |

## Status

Closed: the specification and interface (`doc/`), the two Murphi protocol models (`make model`), the Python reference model, the whole RTL at full size with its own unit benches (frozen at `dd2adf0`), the top-level bench, coverage and mutants, the restricted cell list and its report, the SDC of both modes, the sign-off configuration, and the flow from synthesis to GDS and hand-off views with scan chains, clock tree, routing with no router marker, fill and the stream. The whole sign-off run is recorded in `runs/signoff.csv`; DRC on the sampled windows, LVS, routing, IR drop, power, gate-level runs, equivalence and the RTL match pass on run K's final layout. CI (`.ci/run`, 18 minutes on a clean clone of `196565f` with an empty HOME) runs the bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early` and the floorplan and cell-list checks.

Open:

* The design is **not signed off**: the verdict is SIGNOFF OPEN, with slack, clocks and electrical open. Each miss is in `signoff/pending` with its figure.
* The ECO with repair has not yet produced a routed database. On run K it repaired slew, capacitance, setup (to -12.6 ps on its own figures) and hold in both modes (153 and 555 hold buffers, the latter for the shift-mode misses), but its detailed route worked over the whole die for 46 minutes and stopped with DRT-1231 on a scan-enable pin (`runs/eco_patches.rst`). The judged layout is therefore run K with no repair.
* Earlier stages still read the kit's sequential Liberty, under which OpenSTA finds no path into flops behind clock gates in shift mode; only the ECO stage reads the copies without that condition, so the clock and route stages' shift-mode hold figures are not to be trusted.
* The tree is not balanced for port registers (78.4 ps against 50), and the scan stitch puts the lockup latch far from its clock leaf (237 ps of clock slew); both belong in the clock stage, which then needs a new detailed route of about four hours (the ECO's move of the latch waits on its route).
* The remaining setup miss ends on the receive capture gate's enable (`u_sequence.u_rx_capture_gate`), whose clock pin sits above its gated subtree.
* The AHB outputs miss the slew limit: they run from the register file to the north edge, since `u_regs` is not held in the north band.
* The synthesized size is 86,133 cells against about 50,000 planned. The specification gives the reasons (the 256-tag scoreboard and the replay entries in flip-flops, the receive buffer with its either-order merge, the counters and the per-peer acknowledgement state). The locked size limit of the sign-off configuration (100,000 cells) is met.
* The locked IR configuration charges 3.0 mW to every 256x128 macro, while the requirements give 3.0 mW only to the round-key stores and 1.5 mW to the other macros. The locked figure is the more severe one and is kept.
* Review findings V10 and V13 (*Design review*) are recorded without a fix.

## Sign-off run

`signoff run signoff/lse_slice.toml -j 8 --record` on run K's final layout (commit `c6e9724`, 45 minutes), recorded in `runs/signoff.csv`. Its last line:

    SIGNOFF OPEN lse_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

| Check | Result | Figure |
|---|---|---|
| lock, size, placement, structure, design, grid, crossings, bench, coverage, equiv, parasitics, corners, macros, power, ir, exceptions, constrained, sdc, gatesim, routing, rtl, drc, lvs, mutants, goals | pass | design 14/14, crossings 8/8, bench 16/16, coverage 3/3, equiv 6/6, gatesim 24/24, routing 6/6, rtl 6/6, mutants 2/2, goals 2/2 |
| slack | open | setup -17.8 ps func SS (18 endpoints, 142.5 ps); hold -0.6 ps func FF (1); hold -203.1 / -152.6 / -127.0 ps shift SS / TT / FF (43 to 44 endpoints) |
| electrical | open | slew 477 ps at AHB output buffers (limit 320), 377 ps at clock-gate scan-enable pins; one pin 23.9 fF (23.04) |
| clocks | open | port-register skew 78.4 ps at SS (limit 50); scan_lockup_7/CLK slew 237 ps (limit 60) |
| antenna | N/A | the kit has no antenna rules (the router's own check: 0) |
| rebuilt, frozen, levels, faults, record | N/A | nothing listed; record written to `runs/signoff.csv` |

The earlier run on the same routed database (same day, before the stream and ECO fixes) failed drc with 24,609 V1.M2.EN.2, 1,706 M3.S.6, 271 M2.S.6 and 7 V1.S.3 markers and lvs with 15 M2 items missing from the GDS; `runs/eco_patches.rst` gives the causes (the extractor dropped the router's 170,932 patches; the DEF reader joined zero-extension paths) and the fixes.

The project's own checks (`make signoff-own`, same layout) pass: the four-state reset run (600 cycles; its bad case fails, 592 cycles with an unknown control output), the scan shift of every chain (8 chains of 2,164 and 2,165 flops, 4,362 shift cycles, no mismatch), the cell report (0 unlisted, SLVT 9.1% of 97,740 instances), and the floorplan check on the placed database (utilization 51.8%) and on the final one (keep-out, pins, macros, layers, chains; utilization there 54.4%, reported and not judged). The SDC sets no clock transition limit, so there is no clock-pin slew check of the project's own; signoff's `clocks` check judges the locked 60 ps.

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
