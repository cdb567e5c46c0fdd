# lse_slice

`lse_slice` is the AES-256-GCM link-security slice of a memory-over-Ethernet tunnel. It packs 64-byte memory flits into fixed 288-byte frames, encrypts and tags them, holds each frame until the peer acknowledges it, and on receive decrypts, authenticates, checks the anti-replay window and delivers the flits in order. Thirty-two slices share one 400GbE port. The block is built on the ASAP7 kit at 1.0 GHz from a restricted cell list, with three AES round units in a keystream ring and seven SRAMs.

![routed lse_slice (release build)](runs/lse_slice_routed.png)

The release build's routed layout of the RTL of `70c103a` (stages to the detailed route from `ec974d9`, ECO stage onwards from `eca1801`), drawn by `flow/picture_routed.py` from its final GDS and DEF: signal routing on M3 to M7, the seven SRAMs numbered and named, and the north-east keep-out. The placement by unit is in `runs/lse_slice_placed.png`.

## Targets and results

**The current commit is not signed off.** Its RTL (`3e0cbac`, *RTL freeze* in the specification) adds to the RTL of `70c103a` the repairs of the retry limit (open entries, queued frames, entries waiting to be numbered, entries in the close queue and in an encryption context), the read-tag retire, the verdict of a short frame, the credit wait of a dropped response, the send of an acknowledgement-only frame and the cancel of a picked or queued retransmission by an acknowledgement, each with a bench case that failed before its repair, two restored replay assertions, and four shorter paths that trial clock stages asked for. The last whole build is a clean build of `59bacd5`, which carries that RTL: it was placed, routed clean in detail and run through sign-off, and ended in SIGNOFF FAIL on hold at FF (-6.0 ps), on VDD static IR drop (2.72% against 2.5%) and on the record check (`runs/build_59bacd5.rst`). The current commit carries a fix for each: a second ECO repair on routed wires (`f308871`), one more M7 strap pair at the west end of each group of rows east of an SRAM (`41671d3`), and `runs/signoff.csv` renewed for the record. Its clean build (`runs/build_2df252e.rst`) routed clean in detail in 3 h 56 min 55 s and was stopped in the first route of its ECO stage, so none of those fixes has been judged by sign-off. The bench, coverage, mutant and synthesis figures below are the current RTL's own (`signoff run --only lock,design,bench,coverage,mutants` and `make synth` at `3e0cbac`). Every layout figure, and the SIGNOFF PASS below, belong to the release build of the RTL of `70c103a`, which differs from the first freeze (`dd2adf0`) only by the fix of review finding V10. That layout is the last finished one, and it has none of the repairs of `3e0cbac`, so it keeps every fault they mend: at the retry limit the peer's open entry and its frames queued for `mac_tx_` are not freed and those frames are sent to the disabled peer, and entries waiting to be numbered, in the close queue or in an encryption context keep their credits while `mac_tx_` stalls; a read response is delivered and retires its tag after the tag was requested again from another peer; a short frame's verdict can come 13 cycles after its last beat; a dropped response waits for a `flit_rx_` credit; an acknowledgement-only frame can be sent after its peer is disabled or its slot made invalid; and an acknowledgement does not cancel a retransmission that is picked or queued. Layout figures come from the release build (`runs/release.rst`): a clean clone of `ec974d9` with an empty build folder, built by `make signoff FLOW_THREADS=14` through its detailed route (4 h 07 min, 0 markers), whose ECO stage then failed three times; after the fixes of `48d049e`, `676684d` and `eca1801` the same build ran `make signoff` again with the stages before the ECO kept by their input hashes, and the ECO stage (356 nets routed clean in seven rounds, `runs/eco_route.rst`), finish and the sign-off run of `eca1801` passed on 2026-12-28. Paths through the SRAMs rest on the kit's typical-only SRAM views derated by 10%, and power and IR drop on the SRAM power that Liberty and the locked configuration give, so those figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| sustained keystream, full duplex | at least 27,000 Mb/s | 27,453 Mb/s | bench `test=workload` at `3e0cbac` (same at `eca1801`) |
| uncontended verdict latency | at most 12 cycles | 9 cycles | bench `test=verdict` at `3e0cbac` |
| core clock, func mode, SS | 1.0 GHz, setup slack at least 0 | met: +3.4 ps at SS, +163.3 ps at TT, +221.7 ps at FF | sign-off `slack` |
| hold, func mode | slack at least 0 | met: SS +10.3 ps, TT +7.5 ps, FF +1.4 ps | sign-off `slack` |
| hold, shift mode | slack at least 0 | met: SS +10.3 ps, TT +7.5 ps, FF +1.4 ps; shift setup +379.0 ps at SS | sign-off `slack` |
| AHB clock | 400 MHz | met (setup met on both clocks) | sign-off `slack` |
| slew and capacitance | Liberty's limits (320 ps) | met: 0 pins over; worst at SS an output-port buffer printed at the limit (0.32 ns, two places), 316 ps at FF, 301 ps at TT; capacitance 18.34 fF at most (limit 23.04 fF) | sign-off `electrical` |
| clock-pin slew | at most 60 ps | 55.1 ps at TT, 0 of 17,316 pins over | sign-off `clocks` |
| port-register skew | within 50 ps of the mean | `clk_core` 29.8 ps at SS, 22.3 TT, 18.3 FF (0 of 391 over); `clk_ahb` 15.0 ps | sign-off `clocks` |
| routing | no overflow, no router marker, no open or short | met: global route no overflow; detailed route and ECO route 0 markers; 0 opens, 0 shorts, 0 violations | release build, sign-off `routing` |
| DRC | clean | clean in the 96 sampled windows; 59,492 markers in rules that stock blocks break too are not judged | sign-off `drc` |
| LVS | clean | pass: every wire and via of the database in the GDS, 0 opens of 96,871 nets, 0 shorts, 427 port labels (no device extraction: the kit has no LVS deck) | sign-off `lvs` |
| static IR drop | at most 2.5% per rail | VDD 2.31% (16.2 mV), VSS 2.13% (14.9 mV), estimate | sign-off `ir` |
| power | | 65.43 mW at TT on the workload (SRAMs 39.7 mW), estimate | sign-off `power` |
| outline | rectangle, 1.6:1, long side north-south | 170 x 272 um | *Outline derivation* |
| utilization | 52% on the placed design of the frozen RTL | 51.8% (RTL of `70c103a`); 52% would be 169.6 x 271.4 um | `make signoff-own` floorplan check on `3_place.odb` |
| SLVT share | at most 35% of instances | 9.5% of 95,823 logic instances | cell report on the final database (`make signoff-own`, `runs/cell_report_release.txt`) |
| instances not on the cell list | 0 | 0 | cell report (`make signoff-own`), CI; removed cells and their rules in `runs/removed_cells.tsv` |
| scan | eight chains, within one flop | 2,164 and 2,165 flops; every chain shifts a pattern | `make signoff-own` (`check-scan`) |
| keep-out, pin sides, macro orientation, layers | as specified | pass | `make signoff-own` floorplan check on `6_final.odb` |
| bench coverage | 90% of lines and branches | pass at `3e0cbac`: 99.4% of lines (2,114 of 2,126), 99.3% of branches (974 of 981) | sign-off `coverage`, CI |
| mutants | 26 of 30, 14 of 20 in control | pass, 29 of 30 and 16 of 20 (2 set aside by rule, one classed equivalent in each draw); every survivor answered by a test, a proof or an argument | sign-off `mutants` at `3e0cbac`, CI; `runs/mutant_survivors.rst` |
| gate-level runs, equivalence, RTL match, crossings, structure | pass | all pass on the final netlist | sign-off `gatesim`, `equiv`, `rtl`, `crossings`, `structure` |
| synthesized size | about 50,000 cells | 89,022 cells at three round units at `3e0cbac` (`runs/synth_cells.txt`); the release build's RTL gave 86,179 and 95,823 instances in its routed layout | synthesis; sign-off `size` |

Insertion delay (mean arrival at the port registers) at SS, TT and FF: `clk_core` 430.6, 314.6 and 249.0 ps; `clk_ahb` 470.1, 338.3 and 261.3 ps (sign-off `clocks`). Sink span of `clk_core`'s registers 115.5, 84.5 and 75.3 ps, of `clk_ahb`'s 21.8, 15.6 and 11.7 ps (`runs/clock_report_release.txt`).

## Status

Closed: the specification and interface (`doc/`), the two Murphi protocol models (`make model`), the Python reference model, the whole RTL at full size with its own unit benches, the top-level bench, coverage and mutants, the restricted cell list and its report, the SDC of both modes, the sign-off configuration, the flow from synthesis to GDS with scan chains, clock tree, routing, the ECO stage, fill and the stream, and the hand-off views with their read-back (`make views-check`, `doc/integration.rst`). Review finding V10 is fixed in the RTL and covered by the bench (`test=stale_ack`, run with `test=ack`), and so are the repairs now in the RTL of `3e0cbac` (`test=retry_open`, `retry_queued`, `retry_numbering`, `retry_framing`, `retry_backlog`, `retry_marked`, `retry_context`, `tag_reissue`, `response_credit`, `verdict_short`, `ack_disabled`, `ack_invalid`, `ack_queued`, `ack_backlog`). The release build's layout of the RTL of `70c103a` is **SIGNOFF PASS** in `make signoff` of `eca1801` (every check passed, the views were written and read back, the project's own checks passed); run N's layout was SIGNOFF PASS before it. CI (`.ci/run`) runs the bench, coverage and mutants, the flow through global placement with its checks, `signoff run --early`, the placement stage with the floorplan check on its legalised database, and the cell-list self-test; it passed on `402352e` in 22 minutes, after the floorplan check moved to the legalised placement (it had failed on `c38aef1`, where global placement left 11 cells across the keep-out's edge). The register unit bench (`make -f tests/unit/regs.mk`) passes all seven runs since its `KEY_BUSY` model follows *Interface of lse_slice*, Keys (a current-phase slot is busy only while valid).

Open:

* Layout and sign-off of the current RTL. The last whole build, a clean build of `59bacd5` (RTL of `3e0cbac`, `make signoff FLOW_THREADS=14`, 2 h 40 min, `runs/build_59bacd5.rst`), met setup (+2.2 ps at SS), port-register skew (49.4 ps at SS, limit 50 ps), clock-pin slew (33.4 ps) and VSS drop (2.14%), routed clean (0 markers) and passed every other check except three: hold at FF in both modes at -6.0 ps into `u_sequence.u_rx_window.u_ram/wd_in[87]`, behind a net that the ECO stage's slew repair split and its hold pass then timed on the old wire; VDD static IR drop of 2.72% (limit 2.5%) at `clkbuf_split_73`, one of three BUFx12 clock buffers at the west end of the rows east of the replay buffers, 9.1 um from their only VDD strap; and the record check, since `runs/signoff.csv` held the cell area and endpoint count of the RTL of `70c103a`. The ECO stage of `f308871` repairs a second time on the extracted wires of its first route, and the grid of `41671d3` puts a strap pair at each of those west ends, so that no point of a row lies more than 5.4 um along its rails from a VDD strap. The clean build of `2df252e`, which carries both, had placement and clock stage equal to those of `59bacd5`, routed clean in detail, found no clock buffer for the ECO stage's rail move, and was stopped in the ECO stage's first route (three rounds, 8 corner pairs left) with no sign-off (`runs/build_2df252e.rst`). `runs/signoff.csv` took the cell area and timed endpoints of the build of `59bacd5` (`3df2b1c`) and keeps the other figures of an earlier build, so it matches no one build. The three misses stand in `signoff/pending` with their figures.
* The release as asked: one uninterrupted `make signoff` from an empty build of the release commit. The release build's stages to the detailed route are those of `ec974d9` and its ECO stage onwards those of `eca1801`, run again in the same build after three ECO failures (`runs/release.rst`); no commit between them changed an input of the earlier stages, but the single run of `eca1801` from an empty build has not been made. `signoff run --release` on this layout, on its own output folder, is SIGNOFF PASS (29 passed) with the same figures.
* Route time: the clean build of `59bacd5` took 2 h 40 min uninterrupted (detailed route 1 h 28 min 20 s on fourteen threads), within the five-hour target, but did not sign off. The clean build of `2df252e` spent 3 h 56 min 55 s in the detailed route, with 27,484 markers after the first iteration against 16,626; its clock stage took 1.4 times as long on the same input, so part of that is the machine, and the markers lie more often by the new strap pairs, whose via stacks from M2 to M7 cross the whole core height (`runs/build_2df252e.rst`). A whole build of the current commit would not finish within five hours on that machine. The build of `d9f8757` took 6 h 10 min (`runs/route_time.rst`).
* The synthesized size is 89,022 cells against about 50,000 planned (reasons in the specification); the locked size limit is met.
* The locked IR configuration charges 3.0 mW to every 256x128 macro, while the requirements give 3.0 mW only to the round-key stores and 1.5 mW to the other macros. The locked figure is the more severe one and is kept.
* Review finding V13 is recorded without a fix.
* The register unit bench is in neither CI nor the sign-off.
* The mutant that cuts the term feeding `hash_high` in the deframer (31 at `2b23ad6` and `1cedb41`, 30 at `3e0cbac`) is classed equivalent by the sign-off; the project has neither a test nor a proof of its own for it. At `3e0cbac`, survivor 102 is answered by an argument without a proof, and survivor 100 (the unreachable `default` arm of entry 17's state) by an argument without a proof. The cases that catch mutants 27 and 101 of `1eea48e` aim at one entry each by timing (`runs/mutant_survivors.rst`).
* Weaknesses found and left alone: a numbering granted in the cycle of the limit uses up a packet number that is never sent; a frame abandoned in the body after its key fetch was accepted may let the stale fetch completion mark the next frame's key ready early (suspected from the RTL, not shown by a test); the bench reaches neither the numbering stage's return to idle when the retry limit falls while its number request waits, nor an acknowledgement that cancels a frame held in an encryption context (lines of `lse_framer` left uncovered at `3e0cbac`); *Interface of lse_slice* states no bound on how soon an acknowledgement frees an entry, and the bench allows 16 cycles, 43 for entry 18.

## Sign-off run

This section belongs to the release build of the RTL of `70c103a`. The `signoff run signoff/lse_slice.toml -j 12` of the release build's `make signoff` (commit `eca1801`, 23 minutes with `make views` and `make signoff-own` beside it; `runs/release.rst`). Its last line:

    SIGNOFF PASS lse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

| Check | Result | Figure |
|---|---|---|
| lock, size, placement, structure, design, grid, crossings, bench, coverage, equiv, parasitics, corners, macros, power, ir, exceptions, constrained, sdc, gatesim, rtl, lvs, mutants, goals, record | pass | design 14/14, crossings 8/8, bench 16/16, coverage 3/3, equiv 6/6, gatesim 24/24, lvs 7/7, ir 2/2, goals 3/3, record 18/18 (within 2% of `runs/signoff.csv`, run N's) |
| slack | pass | setup +3.4 ps at SS (func), hold +1.4 ps at FF |
| clocks | pass | port-register skew 29.8 ps, clock-pin slew 55.1 ps |
| electrical | pass | worst slew at SS printed at the limit (0.32 ns), capacitance 18.34 fF |
| routing, drc | pass | 0 opens, 0 shorts, 0 violations; 0 deck violations in the 96 sampled windows |
| antenna | N/A | the kit has no antenna rules |
| rebuilt, frozen, levels, faults | N/A | nothing listed |

The project's own checks (`make signoff-own`) beside it passed: the four-state reset run (600 cycles; its bad case fails, 592 cycles with an unknown control output), the scan shift of every chain (8 chains of 2,164 and 2,165 flops, no mismatch), the cell report (0 unlisted, SLVT 9.5% of 95,823 logic instances; its bad cases fail), and the floorplan check on the placed database (utilization 51.8%) and on the final one. The SDC sets no clock transition limit, so there is no clock-pin slew check of the project's own; signoff's `clocks` check judges the locked 60 ps. `make views` wrote the hand-off views of this layout and read each back (625 arcs at 425 ports, every compared Liberty value within 2.0 ps of flat timing at SS and FF; `doc/integration.rst`).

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
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early`, the placement stage with the floorplan and scan target check on its legalised database, and the cell-list self-test |
| `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make views` | the flow stage by stage, each redone when its inputs change; `FLOW_THREADS=14` gives the detailed router fourteen threads, `ROUTE_END_ITER=N` limits it, `ECO_REPAIR=0` makes the ECO stage report only |
| `make picture`, `make picture-routed` | the placement picture, and the routed picture from the GDS and DEF |
| `make views-check` | reads each hand-off view back in the tool that consumes it and compares the Liberty with flat timing; `make views` runs it after writing the views |
| `openroad -python -exit flow/analysis/eco_corner_check.py BEFORE.odb AFTER.odb` | corner spacing between the wires that an ECO routed and the wires that it kept, by the ECO route's own test; exits 1 on a pair |
| `make formal` | the proofs that two surviving mutants change no output, each with a false variant that must fail |
| `make signoff FLOW_THREADS=14` | the whole sign-off from a clean checkout: every stage, the `signoff` command with the views written beside it, and the project's own checks |
| `make model` | the Murphi models (outside CI) |
| `make -f mk/model.mk model-test` | the reference model's tests |
