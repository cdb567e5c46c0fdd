# lse_slice

`lse_slice` is the AES-256-GCM link-security slice of a memory-over-Ethernet tunnel. It packs 64-byte memory flits into fixed 288-byte frames, encrypts and tags them, holds each frame until the peer acknowledges it, and on receive decrypts, authenticates, checks the anti-replay window and delivers the flits in order. Thirty-two slices share one 400GbE port. The block is built on the ASAP7 kit at 1.0 GHz from a restricted cell list, with three AES round units in a keystream ring and seven SRAMs.

![routed lse_slice (run N)](runs/lse_slice_routed.png)

Run N's routed layout (commit `13d13da`, no ECO repair), streamed from its final database: signal routing on M3 to M7, the seven SRAMs numbered and named, and the north-east keep-out. The placement by unit is in `runs/lse_slice_placed.png`.

## Targets and results

The RTL is frozen at commit `70c103a` (*RTL freeze* in the specification): it differs from the first freeze (`dd2adf0`) only by the fix of review finding V10. Layout figures come from run M (RTL of `70c103a`): synthesis to global route by the flow of `08eb5dd`, detailed route by the same route stage (4 h 33 min on twelve threads), no ECO pass (the routed database went to fill unchanged), fill and stream by the flow of `ce4f5d3`, judged by the whole sign-off run of 2026-12-27 (commit `ce4f5d3`, `runs/signoff.csv`). The clock stage of `576eac7` and the route stage's leaf split of `714f207` were judged at the clock stage and on a global route of run M's placement (`runs/clock_tree.rst`), not routed. Bench, coverage and mutant figures come from the same sign-off run. Run N (the flow of `13d13da` from the floorplan, on the same synthesis) has been routed in detail with no marker in 2 h 42 min, but has had no ECO pass, fill or sign-off run yet, so the table stays run M's. Paths through the SRAMs rest on the kit's typical-only SRAM views derated by 10%, and power and IR drop on the SRAM power that Liberty and the locked configuration give, so those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| sustained keystream, full duplex | at least 27,000 Mb/s | 27,453 Mb/s | bench `test=workload`, sign-off run |
| uncontended verdict latency | at most 12 cycles | 9 cycles | bench `test=verdict`, sign-off run |
| core clock, func mode, SS | 1.0 GHz, setup slack at least 0 | **-41.5 ps** WNS, -398.3 ps TNS, 27 of 35,991 endpoints (tag compare into `u_replay.u_read_tags.bank_hit`); one output, `flit_rx_data[30]`, **-26.4 ps**; TT +61.7 ps, FF +113.1 ps | sign-off `slack` |
| hold, func mode | slack at least 0 | **-3.6 ps** at FF (7 endpoints, key-store SRAM write data); SS +7.3 ps, TT +7.0 ps | sign-off `slack` |
| hold, shift mode | slack at least 0 | SS +7.3 ps, TT +7.0 ps (run K: -203.1 ps); **-3.6 ps** at FF on the same SRAM write-data paths | sign-off `slack` |
| AHB clock | 400 MHz | met: every failing setup endpoint is on `clk_core` | sign-off `slack` |
| slew and capacitance | Liberty's limits (320 ps) | **420 ps**: 250 pins over at SS, spread over the logic (5 AHB output buffers among them), 66 flop scan-enable pins at FF (336 ps); capacitance met | sign-off `electrical` |
| clock-pin slew | at most 60 ps | **165.3 ps** at TT at `u_deframer.flit_rx_data[36]_reg/CLK`, 30 of 17,316 pins over; the lockup latch now passes | sign-off `clocks` |
| port-register skew | within 50 ps of the mean | **110.6 ps** at SS on `clk_core` (55 of 391 over, the deframer's flit registers), 90.7 TT, 78.6 FF; `clk_ahb` 15.6 ps | sign-off `clocks` |
| routing | no overflow, no router marker, no open or short | global route: no overflow; detailed route: 0 markers after seven iterations; 0 opens, 0 shorts, 0 rule violations | run M, sign-off `routing` |
| DRC | clean | no marker in a judged rule on the sampled windows (258 rules run; 58,916 markers in rules that stock blocks break too are not judged) | sign-off `drc` |
| LVS | clean | pass: every wire and via of the database in the GDS, 0 opens of 97,188 nets, 0 shorts, 427 port labels (no device extraction: the kit has no LVS deck) | sign-off `lvs` |
| static IR drop | at most 2.5% per rail | VDD 2.15% (15.0 mV), VSS 2.10% (14.7 mV), estimate | sign-off `ir` |
| power | | 65.43 mW at TT on the workload (SRAMs 39.7 mW), estimate | sign-off `power` |
| outline | rectangle, 1.6:1, long side north-south | 170 x 272 um | *Outline derivation* |
| utilization | 52% on the placed design of the frozen RTL | 51.8% (run M placement, RTL of `70c103a`); 52% would be 169.6 x 271.4 um | `make signoff-own` floorplan check on `3_place.odb` |
| SLVT share | at most 35% of instances | 10.6% of 96,140 logic instances | cell report on run M's `6_final.odb` (`runs/cell_report_runM.txt`) |
| instances not on the cell list | 0 | 0 | cell report on run M (`runs/cell_report_runM.txt`), CI; removed cells and their rules in `runs/removed_cells.tsv` |
| scan | eight chains, within one flop | 2,164 and 2,165 flops; every chain shifts a pattern | `make signoff-own` (`check-scan`), run M |
| keep-out, pin sides, macro orientation, layers | as specified | pass | `make signoff-own` floorplan check on run M's `6_final.odb` |
| bench coverage | 90% of lines and branches | pass | sign-off `coverage`, CI |
| mutants | 26 of 30, 14 of 20 in control | pass, 29 of 30 and 18 of 20 (3 set aside by rule) | sign-off `mutants`, CI; `runs/mutant_survivors.rst` |
| gate-level runs, equivalence, RTL match, crossings, structure | pass | all pass on the final netlist | sign-off `gatesim`, `equiv`, `rtl`, `crossings`, `structure` |
| synthesized size | about 50,000 cells | 86,179 cells at three round units (96,140 logic instances in the routed layout) | synthesis; sign-off `size` |

## Status

Closed: the specification and interface (`doc/`), the two Murphi protocol models (`make model`), the Python reference model, the whole RTL at full size with its own unit benches, the top-level bench, coverage and mutants, the restricted cell list and its report, the SDC of both modes, the sign-off configuration, the flow from synthesis to GDS with scan chains, clock tree, routing with no router marker, fill and the stream, and the hand-off views with their read-back (`make views-check`, `doc/integration.rst`). Review finding V10 is fixed in the RTL and covered by the bench (`test=stale_ack`, run with `test=ack`). CI (`.ci/run`) runs the bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early` and the floorplan and cell-list checks; it passed on a clean clone of `13d13da` with an empty HOME (58 minutes, niced on one core beside the detailed route; 19 minutes on `f2cb3ba` with the machine free).

Open:

* The design is **not signed off**: the last whole sign-off run (run M) is SIGNOFF FAIL, with slack and electrical failed and clocks open. Each miss is in `signoff/pending` with its figure and cause. `make signoff` from an empty build has not been run on the current commit.
* Fixed on run M against run K: shift-mode hold (run K -203.1 ps at SS, now met at SS and TT by the `clk_ahb` root chain), the lockup latch's clock slew (237 ps, now within the limit), the one capacitance miss, and the AHB outputs no longer lead the slew misses.
* Setup at SS, -41.5 ps on run M: the tag compare into `u_replay.u_read_tags.bank_hit` runs through a chain of five BUFx2 from synthesis (409 ps), and its capture registers stand 86 ps before the launch ones. The clock stage now takes the buffer trees of three or more levels on failing paths out before repair (trial G, `runs/clock_tree.rst`): at the clock stage -68.1 ps and -258.2 ps in all against -168.9 and -7,706.9, and run N's repaired global route reads -9.3 ps (estimated wires, one tag bit's chain still in place). Not judged on extracted wires yet. One output, `flit_rx_data[30]`, misses by 26.4 ps on run M behind the late tail of its tree.
* Port-register skew (110.6 ps at SS) and clock-pin slew (165.3 ps at TT): run M was built with the clock stage of `08eb5dd`, whose tail of late leaves along the south edge caused both. The clock stage of `576eac7` moves those leaves, buffers far registers, splits slow leaves and holds the tree while repair runs; with the route stage's leaf split it keeps every port register within 31.9 ps of the mean and the worst clock pin at 51.2 ps at SS on a global route of run M's placement. Run N is routed with it; its sign-off figures are not in yet.
* Slew at SS, 250 pins up to 420 ps, and hold at FF, -3.6 ps on 7 SRAM write-data paths: run M had no ECO pass. The route stage now repairs electrical limits again after timing repair with a 10% margin; run N's repaired global route has 5 output buffers up to 327 ps and a hold miss of -10.1 ps at FF on one scan input (estimated wires), for the ECO stage.
* The ECO's detailed route works over the whole die (more than an hour and 44 GB on run K) and stopped with DRT-1231 (`runs/eco_route.rst`), so no ECO pass was run on run M or run N.
* Route time: the power grid's M1-M2 rail vias were 3.7 million fixed shapes that every router worker loads; with one cut every 0.54 um and less of M2 and M3 offered to the global router, run N's detailed route took 2 h 42 min on fourteen threads with a 30.8 GB peak (run M: 4 h 33 min on twelve, 43.0 GB), and floorplan to routed layout 3 h 32 min (`runs/route_time.rst`). The whole rebuild with its ECO pass, views and sign-off run has not been timed, so the five-hour target is not shown to be met.
* The synthesized size is 86,179 cells against about 50,000 planned (reasons in the specification); the locked size limit is met.
* The locked IR configuration charges 3.0 mW to every 256x128 macro, while the requirements give 3.0 mW only to the round-key stores and 1.5 mW to the other macros. The locked figure is the more severe one and is kept.
* Review finding V13 is recorded without a fix.

## Sign-off run

`signoff run signoff/lse_slice.toml -j 14 --record` on run M's final layout (commit `ce4f5d3`, 34 minutes), recorded in `runs/signoff.csv`. Its last line:

    SIGNOFF FAIL lse_slice (not signed off): 25 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

| Check | Result | Figure |
|---|---|---|
| lock, size, placement, structure, design, grid, crossings, bench, coverage, equiv, parasitics, corners, macros, power, ir, exceptions, constrained, sdc, gatesim, routing, rtl, drc, lvs, mutants, goals | pass | design 14/14, crossings 8/8, bench 16/16, coverage 3/3, equiv 6/6, gatesim 24/24, routing 6/6, rtl 6/6, mutants 2/2 (29 of 30, 18 of 20), goals 3/3 |
| slack | fail | setup -41.5 ps func SS (27 endpoints, 398.3 ps); output setup -26.4 ps at `flit_rx_data[30]` (no pending row at the time, hence fail); hold -3.6 ps func FF and shift FF (7 endpoints); shift hold at SS and TT met |
| electrical | fail | slew 420 ps at SS (250 pins over 320 ps), 336 ps at FF (66 scan-enable pins); the pending row for capacitance had nothing left under it, which the command counts as a failure (row now removed) |
| clocks | open | port-register skew 110.6 ps at SS (limit 50), 90.7 TT, 78.6 FF; clock-pin slew 165.3 ps at TT (limit 60), 30 pins over |
| antenna | N/A | the kit has no antenna rules (the router's own check: 0) |
| rebuilt, frozen, levels, faults, record | N/A | nothing listed; record written to `runs/signoff.csv` |

Port-register mean arrival (insertion) at SS, TT and FF: `clk_core` 410.9, 303.5 and 243.5 ps; `clk_ahb` 449.3, 323.5 and 250.2 ps (sign-off `clocks`). The previous whole run, on run K's layout (commit `c6e9724`), was SIGNOFF OPEN with slack, clocks and electrical open.

The project's own checks (`make signoff-own`, run M's layout) pass: the four-state reset run (600 cycles; its bad case fails, 592 cycles with an unknown control output), the scan shift of every chain (8 chains of 2,164 and 2,165 flops, 4,362 shift cycles, no mismatch), the cell report (0 unlisted, SLVT 10.6% of 96,140 logic instances; its bad cases fail), and the floorplan check on the placed database (utilization 51.8%) and on the final one (keep-out, pins, macros, layers, chains; utilization there 54.2%, reported and not judged). The SDC sets no clock transition limit, so there is no clock-pin slew check of the project's own; signoff's `clocks` check judges the locked 60 ps.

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

The project needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, `rumur` for the protocol models, SymbiYosys with Z3 and ABC for the mutant proofs, the ASAP7 kit in the OpenROAD flow's platform folder, and the `signoff` command, which is the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early`, the floorplan and scan target check and the cell-list self-test |
| `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make views` | the flow stage by stage, each redone when its inputs change; `FLOW_THREADS=14` gives the detailed router fourteen threads, `ROUTE_END_ITER=N` limits it, `ECO_REPAIR=0` makes the ECO stage report only |
| `make picture`, `make picture-routed` | the placement picture, and the routed picture from the GDS and DEF |
| `make views-check` | reads each hand-off view back in the tool that consumes it and compares the Liberty with flat timing; `make views` runs it after writing the views |
| `make formal` | the proofs that two surviving mutants change no output, each with a false variant that must fail |
| `make signoff` | the whole sign-off from a clean checkout, with the project's own checks |
| `make model` | the Murphi models (outside CI) |
| `make -f mk/model.mk model-test` | the reference model's tests |
