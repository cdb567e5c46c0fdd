ECO with clock balance on run K, and its route
==============================================

The ECO stage of commit ``e2751ab`` was run on run K's routed database (``BUILD_DIR`` pointing at a copy of run K's build folder, the parasitics extracted from ``5_route.odb`` by the earlier ECO run). Its functional and shift passes ran in full; its detailed route was stopped.

Functional pass
---------------

On the extracted parasitics the ungated ``clk_core`` registers stood 46 ps after the gated ones, as the clock report found on run K's final layout::

    eco: clk_core gated mean 455.0 ps, ungated 501.0 ps, 7 delay buffers of 25.9 ps, 2 taken out

With the two delay buffers out, repair found 132 slew misses and one capacitance miss, and 9 setup endpoints at -23.4 ps, which it brought to +2.8 ps on its own figures. Hold repair then put 542 buffers on 474 endpoints, and 1,294 nets lost their wires to be routed again. The shift pass found 161 hold endpoints and put in 172 buffers; 859 nets went to the router in all.

Route
-----

Twelve threads. The router worked over the whole die again, as in run K's first ECO attempt::

    Completing 10% with 0 violations.     elapsed time = 00:04:42, memory = 19374.96 (MB).
    Completing 20% with 0 violations.     elapsed time = 00:12:33, memory = 35721.77 (MB).
    Completing 60% with 2142 violations.  elapsed time = 00:38:37, memory = 42089.20 (MB).
    Completing 90% with 2824 violations.  elapsed time = 01:01:06, memory = 44000.49 (MB).
    [ERROR DRT-1231] Pin u_replay.u_read_tags.g_tag\[116\].peer_q\[0\]_reg/SE does not have access point

It stopped on the same pin as the first attempt. The pin's net (``net1863``, a leaf of the ``scan_en`` tree driven by ``load_slew1862``, a BUFx24 that abuts the flop's row above it) had lost its wire already, to the ``scan_en`` repair of the functional pass, so the stage's retry, which takes up the wires of the nets that the router names, has nothing more to take up. The run was stopped there rather than repeat an hour's first iteration.

Findings
--------

- The functional pass does what the clock report predicted: two delay buffers out of the ungated chain, setup met on the pass's own figures.
- The ECO's route costs a whole-die first iteration, more than an hour and 44 GB at twelve threads, against the target of well under an hour and 30 GB. The trick of holding unchanged nets as special wiring was not usable (``runs/route_time.rst``).
- DRT-1231 here does not come from a neighbour that took an access point in the functional pass: the flop and the cells within 0.6 um of it are the same in ``5_route.odb`` and ``5_eco_func.odb``, and the pin's own net was new. Whether the shift pass put a cell beside it was not checked. Next: move or flip the named instance by one site, or take up its neighbours' wires, before the router runs again.

No routed ECO database exists yet, so run K's sign-off figures stand.

ECO with repair on run N, first attempt
=======================================

The ECO stage of commit ``cb32bb6`` (``make eco FLOW_THREADS=14``) on run N's routed database. Its passes ran in full; its detailed route was stopped after 2 h 4 min.

Repair
------

On the parasitics extracted from ``5_route.odb`` (setup -31.8 ps, 199 endpoints, -1,981.7 ps; hold -2.1 ps at FF; sign-off's figures on the same layout are the same to 0.1 ps) the functional pass found the ungated registers 16.6 ps *before* the gated ones (463.1 against 446.5 ps), so it took no delay buffer out. ``repair_design`` found 89 slew misses, resized 13 cells and put 101 buffers on 84 nets; setup repair brought the 199 endpoints to +2.9 ps with 15 resized cells and one clone; hold repair with its margin of 10 ps found 190 endpoints under the margin and put in 173 buffers. 574 nets lost their wires, 11,205 um of half-perimeter in all, nine of them the ``flit_rx_data`` output nets of more than 200 um each. The shift pass added one hold buffer: 576 nets went to the router.

Route
-----

Fourteen threads, from the router's log::

    iteration 0   45 min 41 s   3,938 markers   peak 34.2 GB
    iteration 1   46 min 37 s   2,191 markers   peak 35.5 GB
    iteration 2   stopped after 12 min: DRT-1231 on u_sequence.ack_state[226][0]_reg/SI

Markers after iteration 0, by layer: metal spacing 703 on M1 and 1,468 on M2, shorts 460 on M3 and 199 on M5, end-of-line keep-out 129 on M2 and 177 on M3; the rest under 100 a kind and layer. The pin of the DRT-1231 belongs to net ``_72274_``, which the ECO had not touched. The stage's retry took that net's wire up and started the router again; it began its iteration 0 with 2,174 markers, so the routing of the first run was kept, but that iteration too goes over the whole die. It was stopped 7 minutes in.

Findings
--------

- The cost is the router's schedule, not the size of the change. In the router's source (``FlexDR``), a worker is skipped only from the second iteration on, and only where there is no marker, so iteration 0 visits every worker of the die whatever changed: 45 minutes here, against 41 minutes for the first iteration of the whole route. In a database that already has wires, iterations 0 to 2 route only the nets without wires and leave the old ones in place, so a marker between a new wire and an old one stays until iteration 3 rips up both: iteration 1 took 46 minutes to bring 3,938 markers down to 2,191.
- The hold margin of 10 ps made most of the change: 173 of the 275 new cells for 2 endpoints that miss at sign-off.
- Setup repair resized and cloned only 16 cells, and 8 of its 15 resizes were threshold-voltage swaps. The kit's LVT, RVT and SLVT cells share their layout (size and every pin shape, checked on the 26 swaps below), so such a swap needs neither legalisation nor wire. A test session on the same database and parasitics with swaps alone (``repair_timing -setup -sequence vt_swap``, 33 s) took setup from -31.8 ps and 199 endpoints to -22.1 ps on one endpoint, ``u_replay.u_read_tags.bank_hit[5]_reg/D``, the tag bit behind the last chain of synthesis buffers.
- Changes to the stage (next attempt): swaps first, then the other setup moves on what is left; a cell swapped to a master of the same layout keeps its place and its wires; hold margin 3 ps; the router writes its markers after every iteration.

ECO with repair on run N, second attempt
========================================

The ECO stage of commit ``e8249fc`` on the same routed database and parasitics.

Repair
------

Electrical repair as before (89 slew misses, 13 resized cells, 101 buffers on 84 nets). Setup: threshold-voltage swaps alone brought the 199 endpoints to one, -22.1 ps at ``u_replay.u_read_tags.bank_hit[5]_reg/D`` (26 swaps), and the full set of moves then met it at +2.1 ps with 5 resizes (3 up, 2 swaps). Hold with its margin of 3 ps: 8 endpoints, 7 buffers (+3.7 ps). The pass reported 27 cells swapped to a master of the same layout and 124 cells added or resized, with 206 nets to route again; the shift pass changed nothing. 291 nets went to the router: the other 85 were the nets of the swapped cells, whose wires the global router had taken up when its incremental session ended (it holds a swapped cell's nets dirty). The stage now sets those wires aside over the end of the session and puts them back; on a copy of the pass, 85 nets kept their wires and 206 went without.

Route
-----

Fourteen threads::

    iteration 0   45 min 22 s   3,803 markers   peak 34.3 GB
    iteration 1   killed after 24 min 40 s, at 50% with 3,274 markers

The first iteration found nearly as many markers as the first attempt's (3,938) with half the nets and a third of the new cells, and the same 703 metal-spacing markers on M1, a layer that the router does not route. The markers were therefore mostly in the routed layout before any change. The router's own checker (``drt::check_drc``) over a 30 um by 30 um box of the untouched ``5_route.odb`` (x 60 to 90 um, y 100 to 130 um) reported 13: end-of-line keep-out and spacing on M2 and M3 on short jogs between two vias, and corner spacing on M3 and M4, where the route had ended with none. Why the route's last iterations did not see them was not found. The sign-off ``routing`` check passed on the same layout.

The route was ended by the kernel's out-of-memory killer in iteration 1: a whole-die ``drt::check_drc`` session on ``5_route.odb``, started beside it on one core to count the markers of the untouched layout and not given the lower priority that experiments beside a route get, grew to 29 GB. No ECO database of run N exists; the stage's next run starts again from ``5_route.odb``.

Markers of the untouched routed layout
--------------------------------------

``drt::check_drc`` over the whole die of run N's ``5_route.odb`` (one thread, 37 min, 29 GB) reported 1,095 markers, where the route had ended with none: end-of-line keep-out 761 (the checker writes three for most places), metal spacing 205, corner spacing 56, end-of-line spacing 52, minimum width 21; by layer M1 10, M2 612, M3 296, M4 139, M5 30, M6 8. The ECO routes' first iterations found about 3,800, with 703 metal-spacing markers on M1 and 1,458 on M2 in both attempts, far more than this check finds before any change. So an incremental route of this layout starts with the 1,095 that the route left unseen and, by this count, some 2,000 more that appear only in the incremental route, largely independent of what the ECO changed; what produces those was not found. Next steps, not yet tried: a route stage that ends with a check of the whole die and repairs what it finds while the route is still its own; and an ECO route that runs its first iteration on the new nets only and then repairs markers where they are (the router's step-by-step commands, ``detailed_route -single_step_dr`` and ``drt::step_dr``, allow such a schedule).

The router on the untouched routed layout
-----------------------------------------

A test session ran the router on run N's ``5_route.odb`` with nothing changed, one step at a time (``detailed_route -single_step_dr``, then ``drt::step_dr`` with the first iteration's worker size and the incremental mode), fourteen threads. The step took 49 min 27 s (30.3 GB peak) and ended with 2,137 markers, all of them metal spacing: 703 on M1 and 1,434 on M2. These are the 703 M1 and most of the 1,458 M2 spacing markers that both ECO routes found, so about 2,100 of an ECO route's markers come from reading the existing route back into the router, whatever the change; the change brought the other 1,700 to 1,800. None of the checker's 1,095 end-of-line and spacing markers above was among them. Its first marker-repair step (marker mode, workers without markers skipped) had reached 20% of the workers after 8 min 43 s with no marker repaired when the session was stopped: the spacing markers lie all over the die, so almost no worker is skipped.

ECO with repair on run N, third attempt: the changed nets routed alone
======================================================================

The ECO stage of commit ``238dbe7`` on run N's routed database: its extraction, functional and shift passes ran in a ``make eco FLOW_THREADS=8`` whose route pass stopped (see *First try* below); the route pass of the stage's last version and the two report passes then ran by hand with the stage's own commands and stamp, on eight threads. Other runs shared the machine for part of the time.

Repair
------

The same as the second attempt, on the same parasitics: 13 resized cells and 101 buffers on 84 nets for 89 slew misses, 26 threshold-voltage swaps then 5 resizes for setup (199 endpoints at -31.8 ps to +2.1 ps), 7 hold buffers for 8 endpoints. 27 cells were swapped to a master of the same layout, and the wires of their 85 nets were kept. 206 nets went to the route; the shift pass changed nothing.

Route
-----

The route pass (``flow/lse_slice/eco_route.py``) works on a scratch copy of the database that holds only the surroundings of the nets to route: every global-route guide and every pin of those nets, widened by 3 um. There, every routed net's segments, vias and patches are copied into special wires with its pins left unconnected; outside it, cells and grid shapes are removed. The router then routes the nets without wires and checks them against those fixed shapes, but does not check the fixed shapes against each other, so the existing layout brings no marker of its own. Each route is copied back into the input database and compared with the router's result; it must keep 1 um inside the scratch area, and every other net's wire must be as it was (a digest of each wire before and after). Markers between a new route and a held net release that net for the next round, which routes it again from its own guides.

From the pass's log (eight threads)::

    round 1  206 nets; scratch copy 996,279 held shapes, 51,680 of 102,849 cells removed
             markers per iteration: 845, 47, 20, 6, 6, 5, 5, 5   (19 min 51 s)
             5 shorts on M2 between new buffers' nets and routed nets; those 5 routed nets released
    round 2  211 nets: markers 867, 55, 14, 1, 1, 0                (16 min 34 s)
             211 routes copied, 96,632 routed nets unchanged
    peak 15.2 GB

The whole pass took 36 min 25 s and 15.2 GB, against the plain incremental route's first iteration alone of 45 min and 34 GB on fourteen threads. The two report passes took about 5 minutes together (the pass and the reports: 2,508 s).

Before and after, on parasitics extracted from the routed wires (the stage's reports ``5_4_eco_before`` and ``5_5_eco``, ``5_5_eco_shift``):

======================  =====================  ======================
figure                  before (``5_route``)   after (``5_eco``)
======================  =====================  ======================
setup, func, SS         -31.8 ps, 199 ends     +2.1 ps
setup TNS, func         -1,981.7 ps            0
hold, func              -2.1 ps (FF)           +3.7 ps
hold, shift             -2.1 ps (FF)           +3.7 ps
cells                   95,705                 95,813
======================  =====================  ======================

Sign-off of the result
----------------------

Finish (148 s), then ``signoff run signoff/lse_slice.toml -j 12 --record`` on the final layout (1,653 s, its own ``--out``), beside the views (867 s)::

    SIGNOFF FAIL lse_slice (not signed off): 24 passed; failed: routing, drc, slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``slack``: every figure met (setup +2.1 ps at SS, hold +3.4 ps); the check failed only on the three pending rows for setup and hold, which had nothing left under them.
- ``electrical``: 26 pins over 320 ps at SS, 18 at TT, 30 at FF. The ECO pass's own session, on the same extracted wires, reports the same pins: 8 output-port buffers (BUFx2, up to 339.7 ps at SS into the port's 10 fF) and 30 scan-enable pins of one BUFx24 leaf of the ``scan_en`` tree with 72 loads (up to 341.9 ps at FF; the slew is the wire's, nearly the same at every corner). ``repair_design`` run again on that layout reported 24 slew violations, "inserted 4 buffers in 24 nets", and left every one of them.
- ``routing`` and ``drc``: 29 corner-spacing misses on M2 and M3 (routing; 16 of them inside the windows that ``drc`` sampled, rules M2.S.6 and M3.S.6), each between a new route and a held net: the router checks corner spacing between its own wires but not against special wires.
- Everything else passed, LVS and IR among them (``runs/signoff.csv`` was written by this run and is replaced by the next).

Both are repaired by the stage of ``39b0fd5`` (next section).

First try
---------

The first version of the pass kept every cell in the scratch copy, held the routed nets with their pins still connected, and ran up to 64 iterations. On a copy of the second attempt's database (291 nets) its first two iterations took 13 min 42 s and 13 min 33 s on eight threads over the whole die (740, then 30 markers), and the later ones under a minute each, down to 6 markers, all shorts or spacing on M2 between a new buffer's net and a routed net. With the scratch area the iteration took about half as long. In the stage, round 1 then ended in a segmentation fault when the router wrote the pins' access points back to the database (``io::Writer::updateDbAccessPoints``); a test with three nets showed the same with and without the cells removed, and none once the held nets' pins were left unconnected. A second run released only 3 of the 5 nets that its markers named: the router's report escapes brackets in net names and the pass had looked the names up without the escapes. Both are fixed in ``238dbe7``, the version that gave the figures above.

Findings
--------

- The ECO's route costs what the change needs: 36 minutes and 15 GB on eight threads for 211 nets, clean, with every other wire unchanged.
- The router's results differ between two runs with the same input and thread count (round 1: 845, 20, 6 markers in one run and 845, 47, 20 in the other).
- Global routing is not repeatable either: a clean rebuild of ``e2bab41`` from an empty build reproduced run N's synthesis, placement and clock tree exactly (same reports), but its first global route read -157.8 ps where run N's read -148.4 ps, at the same thread count. That rebuild was stopped in its detailed route to free the machine for this ECO.

ECO with repair on run N, fourth attempt: corner spacing and the slew left over
===============================================================================

The ECO stage of commit ``c30171d`` (``make eco FLOW_THREADS=14``) on run N's routed database, started after the third attempt's sign-off. It was stopped by hand at the start of its route's third round, because that round could not end clean (below); it reached no sign-off run.

Repair
------

As in the third attempt, and then the direct slew step: on the extracted wires after ``repair_design`` it found 9 drivers with pins over the limit on nets that ``repair_design`` had left as they were, the same 9 that the third attempt's sign-off failed (8 output-port BUFx2 replaced by BUFx4f, and 30 of the 72 loads of the ``scan_en`` leaf ``load_slew2261`` moved onto a BUFx12f), and left 20 pins on nets that ``repair_design`` had changed to ``repair_design``. (The step's first version also took those changed nets, whose parasitics are still those of their old wires, and passed a driver's output pin to ``insert_buffer``, which gave a net two drivers; that run was stopped in its route and the step fixed in ``c30171d``, checked on the same wires: 9 drivers, no net with two drivers.) 133 cells added or resized, 27 swapped to a master of the same layout, 224 nets to route.

Route
-----

Fourteen threads. Markers per iteration and the pass's corner-spacing test (a new route's metal and a held net's metal of the same layer whose gaps in x and in y are both under the layer's corner spacing)::

    round 1  224 nets: 920, 57, 22, 6, 6, 5, 5, 5      16 min 13 s   139 corner pairs; 141 held nets released
    round 2  365 nets: 1326, 120, 60, 1, 1, 0          15 min 43 s   198 corner pairs; 192 held nets released
    round 3  557 nets                                   stopped
    peak 21.3 GB

Findings
--------

- The corner-spacing test does not converge. It counts 139 pairs where the third attempt's sign-off found 29 misses on a route of the same kind, because it is wider than the rule: it takes both gaps under the spacing instead of the corner-to-corner distance, and takes every rectangle's corner as a corner of the net's metal, also where a via or a patch of the same net covers it. The router routes the released nets to the real rule, so its new routes make new pairs under the wider test: 198 in round 2, after 141 nets had been released. With three rounds at most, the stage fails.
- The test of ``4e8ac0c`` measures the rule as written: rectangles of two nets that do not overlap on either axis (touching counts as not overlapping), facing corners that are both convex corners of their nets' metal, and a corner-to-corner distance under the layer's corner spacing (``flow/lse_slice/eco_wires.py``). ``flow/analysis/eco_corner_check.py`` applies it to a layout against the routed database before its ECO: on the third attempt's final layout against run N's ``5_route.odb`` it reported 206 nets routed by the ECO and exactly the 29 pairs of that sign-off's routing check, none more, and exited 1. The first version of this test missed 5 of them, all pairs whose rectangles touch in one projection (a gap of 18 nm in x and 0 in y). The stage allows four rounds now. It has not yet been run on the design.
- The slew step did what the third attempt's sign-off asked for on the pass's own figures; it has not been judged after routing.

ECO with repair on run N, fifth attempt: the rule-exact corner test, four rounds
================================================================================

``make eco FLOW_THREADS=14`` with the stage of ``4e8ac0c`` on run N's routed database, run once to its round 3 and stopped when the machine was given up, then run again from the start (commit ``b95d142``, same stage). The repair passes did as in the fourth attempt (the same 9 drivers in the slew step, 224 nets to route). The second run repeated the first's rounds 1 and 2 exactly (the same markers, pairs and released nets). Each round routed every net without wires again, from the input database with the released nets' wires taken up::

    round  nets  router markers  corner pairs  held nets released  route time (14 threads)
    1      224   5               27            31                  25 min 50 s (beside a stray sign-off run for 15 min; 16 min 13 s in the first run)
    2      255   0               11            11                  14 min 44 s
    3      266   0               6             6                   14 min 56 s
    4      272   0               3             3                   16 min 05 s
    peak 19.5 GB; the stage failed after its fourth round (``eco_route: ERROR: markers left after 4 rounds``)

Findings
--------

- The rule-exact test converges where the wider one did not (27, 11, 6, 3 pairs against 139, 198), but slowly: every round routes all the nets again, so each new route can meet a held net that no earlier round named, and each round costs a quarter of an hour.
- ``4e5649f`` keeps, at the end of each round, every route that no marker and no corner pair names: those are copied into the round's own copy of the database and held from then on, and the next round starts from that copy and routes only the routes that were named and the held nets named with them. Eight rounds at most. On a three-net test input with one corner pair planted in round 1 (a scratch copy of the pass, not in the flow), round 1 kept 2 routes and round 2 routed the other and the released net, and the pass ended clean with every other wire unchanged by digest.

ECO with repair on run N, sixth attempt: kept routes
====================================================

``make eco FLOW_THREADS=14`` with the stage of ``4e5649f`` on run N's routed database (cores 0 to 14, beside the clean rebuild of the same commit, which was in its clock stage and global route meanwhile). The repair passes did as in the fifth attempt: 89 slew misses (13 resized, 101 buffers), the slew step's 9 drivers, 26 threshold-voltage swaps and 5 resizes for setup, 7 hold buffers, 224 nets to route.

Route
-----

Markers per iteration, the corner pairs found by the rule-exact test, and the routes kept at the end of each round::

    round  nets  markers per iteration               pairs  kept  named for the next round         time
    1      224   920, 57, 22, 6, 6, 5, 5, 5           27     197   27 routes, 31 routed nets         18 min 20 s
    2       58   331, 37, 3, 1, 1, 0                  6      52    6 routes, 6 routed nets           9 min 33 s
    3       12   38, 10, 5, 0                         3      9     3 routes, 3 routed nets           3 min 53 s
    4        6   10, 1, 1, 0                          1      5     1 route, 1 routed net             3 min 10 s
    5        2   37, 3, 1, 0                          1      1     1 route, 1 routed net             3 min 03 s
    6        2   38, 2, 0                             0      2     (clean)                           2 min 21 s

The route pass took 40 min 20 s and peaked at 18.2 GB; the whole stage, with the extraction, the repair passes and the two report passes, took 59 min 52 s (3,592 s). Every round checked that every routed net outside its named set kept its wire exactly (96,620 to 96,842 nets by digest). One new buffer's net (``net2172``) met a held net's corner in rounds 4 and 5, each time a different one, and routed clean in round 6.

Before and after, on parasitics extracted from the routed wires (the stage's reports)::

    setup, func, SS     -31.8 ps, TNS -1,981.7 ps  ->  +7.9 ps, TNS 0
    setup, shift, SS                                ->  +382.6 ps
    hold, func          -2.1 ps                     ->  +3.7 ps
    hold, shift                                     ->  +3.7 ps
    cells               95,705                      ->  95,814

The project's own corner check (``flow/analysis/eco_corner_check.py``) on the final ECO database against ``5_route.odb``: 259 nets routed by the ECO, 96,585 kept, 0 corner-spacing pairs.

Sign-off of the result
----------------------

Finish (214 s), then ``signoff run signoff/lse_slice.toml -j 8 --record`` on the final layout (2,698 s, its own ``--out``; beside the views and the clean rebuild's detailed route, so slower than the third attempt's 1,653 s at ``-j 12``)::

    SIGNOFF PASS lse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``slack``: setup, func: SS +7.9 ps, TT +147.2 ps, FF +208.3 ps; shift: SS +377.9 ps, TT +554.7 ps, FF +651.2 ps. Hold, both modes: SS +17.0 ps, TT +9.8 ps, FF +3.4 ps.
- ``electrical``: 0 pins over at any corner; worst slew 317.6 ps at SS (``output483/Y``, limit 320 ps), 301.3 ps at FF (a scan-enable pin); worst capacitance 18.5 fF (limit 23.04 fF).
- ``routing`` and ``drc``: pass (0 router markers; 0 deck violations in the sampled windows).
- ``clocks``: port-register skew 32.8 ps (``clk_core``, SS), clock-pin slew 44.7 ps.
- IR 2.30% on VDD, power 65.45 mW; every other check passed. ``runs/signoff.csv`` was written by this run.

ECO stage of the release build
==============================

The release build (a clean clone of ``ec974d9``, empty build folder, ``make signoff FLOW_THREADS=14``; ``runs/route_time.rst``) reached its ECO stage after 4 h 07 min. The stage was then run four times in the same clone and build folder, each time after a fix committed to the flow and checked out there; the stages before it were kept by their input hashes, which none of these commits changed.

First run (``ec974d9``): stopped in the slew step
-------------------------------------------------

The repair passes on the extracted wires (before: setup -16.1 ps at SS, TNS -51.5 ps; hold -6.8 ps) added 137 buffers and resized 11 in ``repair_design``; the slew step then found 17 drivers with pins over the limit on nets that ``repair_design`` had left, and 33 pins on nets that it had changed. The first driver was ``output401``, a BUFx3 that ``repair_design`` had put on a port net, where the step took only a BUFx2 (to a BUFx4f)::

    Error: eco.tcl, 291 eco: slew miss on a port net driven by output401 (BUFx3_ASAP7_75t_R), not a BUFx2

``48d049e`` replaces such a driver by the first buffer of at least twice its drive on the cell list, of its threshold voltage (BUFx2 to BUFx4f as before, BUFx3 to BUFx6f), and stops only where none is stronger. Tried on the kit's masters in a session of its own: BUFx2, BUFx3, BUFx4f, BUFx5 and BUFx12f gave BUFx4f, BUFx6f, BUFx8, BUFx10 and BUFx24; BUFx16f, BUFx24 and an inverter stopped the pass with their reasons.

Second run (``48d049e``): eight rounds, one corner pair left
------------------------------------------------------------

The slew step replaced 16 port drivers (two BUFx3 by BUFx6f, fourteen BUFx2 by BUFx4f) and gave 22 of the 82 loads of one ``scan_en`` leaf a BUFx12f of their own; 205 cells were added, resized or moved, 7 swapped, and 356 nets went to the ECO route. Rounds (fourteen threads)::

    round  nets  router markers  corner pairs  named for the next round   time
    1      356   8               55            49 routes, 58 routed nets  15 min 52 s
    2      107   3               20            18, 22                     12 min 43 s
    3       40   1               16            13, 17                      6 min 59 s
    4       30   4               12            13, 14                     10 min 14 s
    5       27   4                9             7, 10                      6 min 10 s
    6       17   4                2             3, 3                       4 min 12 s
    7        6   0                1             1, 1                       2 min 30 s
    8        2   0                1             1, 1                       1 min 23 s

The stage failed (markers left after 8 rounds). The last pairs formed a cycle of two: the input port net ``mac_rx_tdata[10]``, routed again in each round, met ``_73739_`` on M3 at (2.862, 176.141) um in round 7 and, with ``_73739_`` routed beside it, ``mac_rx_tdata[14]`` at (38.052, 176.141) um in round 8; a ninth round run aside on the eighth round's database met ``_73739_`` again. Releasing, instead, every held net within 500 nm of the route's corner gave 1 pair, then 3 in the next round (32 nets released). ``676684d`` sends every net that earlier pairs had named with a named net or its partner to the next round with it, routed or held; on the eighth round's database this routed clean in two more rounds (9: one pair, three nets named; 10: clean).

Third run (``676684d``): twelve rounds, one corner pair left
------------------------------------------------------------

The repair passes and round 1 repeated the second run exactly. Rounds::

    round  nets  router markers  corner pairs  named for the next round   time
    1      356   8               55            49 routes, 58 routed nets  16 min 26 s
    2      107   3               20            32, 22                     13 min 25 s
    3       54   1               13            19, 14                      7 min 06 s
    4       33   2               11            20, 15                      8 min 14 s
    5       35   4                5             6, 7                       7 min 51 s
    6       13   4                3             9, 6                       4 min 25 s
    7       15   0                3             6, 5                       3 min 36 s
    8       11   2                2             5, 5                       4 min 26 s
    9       10   0                2             4, 7                       3 min 38 s
    10      11   0                1             2, 1                       3 min 15 s
    11       3   0                1             2, 2                       1 min 38 s
    12       4   0                1             2, 1                       2 min 06 s

The stage failed again on one pair. Five nets took turns: ``_47777_`` met ``_48087_`` and ``_39208_`` met ``_46081_`` five times each over the twelve rounds, and no round routed all five, because only the direct partners of a named pair went with it. ``eca1801`` takes every net tied to a named net through any chain of earlier pairs, and allows sixteen rounds (rounds 9 to 12 took 2 to 4 minutes each). On the twelfth round's database, round 13 named seven nets (the five and two more, one pair) and round 14 routed them clean.

Fourth run (``eca1801``): clean in seven rounds
-----------------------------------------------

The repair passes repeated the earlier runs: ``repair_design`` found 115 slew misses, resized 11 cells and inserted 137 buffers; the slew step took 16 port drivers and one ``scan_en`` leaf; 7 threshold-voltage swaps and 1 resize for setup; 39 hold buffers in the functional pass and none in the shift pass; 356 nets to route. Rounds (fourteen threads; router markers per iteration)::

    round  nets  markers per iteration            corner pairs  named for the next round   time
    1      356   944, 65, 32, 9, 9, 8, 8, 8       55            49 routes, 58 routed nets  18 min 45 s
    2      107   458, 41, 15, 5, 5, 3, 3, 3       20            33, 22                     15 min 33 s
    3       55   344, 24, 19, 2, 2, 1, 1, 1       14            28, 15                      9 min 14 s
    4       43   306, 41, 27, 5, 5, 4, 4, 4       10            33, 12                      9 min 52 s
    5       45   323, 44, 32, 5, 5, 4, 4, 4        4            19, 5                       7 min 05 s
    6       24   126, 15, 5, 4, 4, 4               0             1, 1                       3 min 52 s
    7        2   7, 0                              0            (clean)                     1 min 16 s

The stage took 4,898 s (1 h 21 min 38 s), of which the route rounds about 66 minutes; rounds 1 and 2 took 2 to 3 minutes longer than the same rounds of the earlier runs. Before and after, on parasitics extracted from the routed wires (the stage's reports)::

    setup, func, SS     -16.1 ps, TNS -51.5 ps  ->  +3.4 ps, TNS 0
    setup, shift, SS                            ->  +385.8 ps
    hold                -6.8 ps                 ->  +2.3 ps (both modes)
    cells               95,646                  ->  95,823

Sign-off of this layout: ``runs/release.rst``.
