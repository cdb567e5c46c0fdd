Detailed route time and memory
==============================

Run K's detailed route took 3 h 59 min on fourteen threads and peaked at 43.7 GB of the machine's 47 GB (``runs/route_marker_map.rst``). Iterations 0 to 2 took 52, 72 and 50 minutes, and each of them routes every wire of the die again. The cause was looked for in the router's log, in a profile of the router, in its memory and in the ECO's route.

Profile
-------

The router's first iteration was started again on run K's repaired global route (four threads, ``detailed_route -droute_end_iter 1``) and sampled for 90 s with ``perf record``. The time goes to the maze search itself::

     8.08%  drt::FlexGridGraph::search
     7.56%  drt::FlexGridGraph::isExpandable
     5.18%  drt::frLayer::getMinSpacingValue
     4.64%  __memset_evex_unaligned_erms
     3.49%  drt::FlexGridGraph::expand
     3.20%  cfree
     3.12%  malloc
     3.05%  drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper

Nothing points at the power grid's via stacks or at pin access. The cost is the routing work of each worker, so it follows the number of nets that cross a worker and how crowded it is, not a single hot spot.

Memory
------

Memory does not follow the thread count. With four threads the first iteration held 10.4 GB at 10% and 22.0 GB at 20%, as much as run K held with fourteen (12.6 and 24.5 GB). Three allocators were tried on the same start, four threads each:

================================= ============ ============ ============ ==========================================
Allocator                         10% done     20% done     30% done     Outcome
================================= ============ ============ ============ ==========================================
glibc (as run K)                  6:39, 10 GB  14:44, 22 GB              killed by the kernel at 24 GB beside the
                                                                         second probe
jemalloc (LD_PRELOAD)             5:58, 10 GB  13:09, 21 GB 18:36, 5 GB  OpenROAD crashed in floorplan under it
glibc, mmap and trim at 128 KiB   6:50, 10 GB  16:19, 22 GB 21:58, 23 GB memory kept, as plain glibc
================================= ============ ============ ============ ==========================================

jemalloc returned the memory after the peak and was 10% faster, but the floorplan stage stopped with a segmentation fault inside jemalloc, called from Tcl's list append (``gdb`` backtrace), while the same stage passes under glibc. A heap fault that glibc tolerates is not one to run a four-hour route on, so the flow keeps glibc. The peak near 20% of each iteration is real memory (both allocators reach it); glibc keeps it afterwards. The detailed route now runs on twelve threads (``make route FLOW_THREADS=12``) to stay further from the 47 GB.

Routing only what an ECO changed
--------------------------------

The ECO's router also started over the whole die (46 minutes into its first iteration on run K). The trick of holding every unchanged net as special wiring was tried on the kit's stock ``gcd`` (routed by the stock flow, 10 of its 431 routed nets' wires taken up, every other net's wire copied to a special wire and its own wire detached, ``pin_access`` then ``detailed_route -no_pin_access``). The router routed the 10 nets, but it reported 100 markers between the held shapes themselves (66 end-of-line keep-out on M2, 10 metal spacing, 8 shorts), which it cannot move, and ran all 64 iterations (28 minutes for a block of 430 instances). The held shapes are not judged as the router's own wires are, so the trick was dropped. The ECO stage keeps the plain route, and reroutes any net that the router names in DRT-1231, as ``signoff help closing`` advises for ASAP7 (``flow/lse_slice/eco.tcl``).

Changes for run L
-----------------

- Placement density 0.55 in place of 0.62. The padded cells cover 46% of the free core; at 0.62 they clustered, and run J's markers per 10 um square rose with the placed density.
- The AHB slave and register file held in a band along the north edge during global placement.
- The SRAMs' clock taps chosen with 75 ps from tap to pin, as measured, in place of 25 ps: on run L's first clock stage the SRAMs came 30 to 70 ps after the registers and hold repair put in 5,900 buffers, most of them on SRAM inputs, where run J's and run K's markers crowded.
- The router writes its markers after every iteration (``-drc_report_iter_step 1``), so that the next route shows where each iteration spends its time.

Run M's first iteration
-----------------------

Run M (the whole flow on the RTL of ``70c103a`` with these changes) was routed globally with no overflow (1.279 M um, 8% more than run K's 1.186 M um) and repaired to -17.7 ps, and its detailed route was stopped in its second iteration to land. The first iteration, on twelve threads::

    [INFO DRT-0199]   Number of violations = 29639.
    [INFO DRT-0267] cpu time = 11:00:00, elapsed time = 00:58:10, memory = 35425.77 (MB), peak = 37975.31 (MB)
    Total wire length = 1091146 um.

================================ ================ ================
Iteration 0                      run K            run M
================================ ================ ================
threads                          14               12
elapsed                          51 min 46 s      58 min 10 s
cpu                              11 h 29 min      11 h 00 min
markers after it                 31,039           29,639
eol keep-out and EOL on M2       9,036            9,129
peak memory                      38.7 GB          38.0 GB
wire                             1.000 M um       1.091 M um
================================ ================ ================

The changes took 4% of the router's work out and 5% of its markers, and the lower density added 9% of wire. The cause of the route's length is not found: the cost is spread over the die, and neither the density, the hold buffers nor the allocator moves it much. Next: a route of a quarter of the die with and without the cell padding, and with the M2 adjustment of 0.5 taken back to the kit's 0.25, both judged on the first iteration's time and markers.

Run M's detailed route
----------------------

Run M's repaired global route (clock stage of ``08eb5dd``) was routed in detail again, from the start, on twelve threads (``ROUTE_PASS=detail FLOW_THREADS=12``, cores 0 to 11; three clock-stage trials ran beside it on the other three cores). The first iteration repeated its earlier count exactly (29,639 markers), as the pinned thread count should. The router's own lines::

    [INFO DRT-0199]   Number of violations = 29639.
    [INFO DRT-0267] cpu time = 10:11:52, elapsed time = 00:53:35, memory = 34910.61 (MB), peak = 37986.95 (MB)
    [INFO DRT-0199]   Number of violations = 3881.
    [INFO DRT-0267] cpu time = 18:23:47, elapsed time = 01:37:50, memory = 38063.71 (MB), peak = 42996.66 (MB)
    [INFO DRT-0199]   Number of violations = 2722.
    [INFO DRT-0267] cpu time = 11:55:17, elapsed time = 01:03:20, memory = 37626.58 (MB), peak = 42996.66 (MB)
    [INFO DRT-0199]   Number of violations = 105.
    [INFO DRT-0267] cpu time = 06:33:18, elapsed time = 00:35:36, memory = 36998.35 (MB), peak = 42996.66 (MB)
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 49:59:12, elapsed time = 04:33:17, memory = 36997.76 (MB), peak = 42996.66 (MB)
    [INFO ANT-0002] Found 0 net violations.

=========== ============== ============== ============== ==============
iteration   run K markers  run K time     run M markers  run M time
=========== ============== ============== ============== ==============
0           31,039         52 min         29,639         54 min
1           4,351          72 min         3,881          98 min
2           3,001          50 min         2,722          63 min
3           127            31 min         105            36 min
4 to 6      33, 7, 6       9 min          8, 3, 3        11 min
stubborn    0 (8th)        17 min         0 (7th)        11 min
whole       3 h 59 min,    14 threads,    4 h 33 min,    12 threads,
            43.7 GB peak                  43.0 GB peak
=========== ============== ============== ============== ==============

Total wire 1.089 M um, 1,135,116 vias, no marker and no antenna violation. The second iteration took a third longer than run K's on two threads fewer. The iterations' progress lines show the cost is uneven over the die: in the first iteration the first 30% of the workers took 7 min and the last 30% took 26 min; the marker file after the second iteration has more than its share in the north (1,435 of 3,881 above y = 204 um, a quarter of the height, where the AHB slave and register file are held) and between x = 80 and 100 um (697). That is where the next route-time experiment should look; the cause is still not found, and the route alone is over the five hours that the whole rebuild may take.

The stage script ``flow/lse_slice/route.tcl`` was edited while this route ran (the leaf split at global route). OpenROAD reads a script command by command: the route, its check and ``write_db`` were already read, so ``5_route.odb`` was written whole, but the process then read on from the old offset in the new file and stopped (``invalid command name "the"``). The database was used as written.

Where the router's time goes: the rail vias
-------------------------------------------

Run M's router log lists the fixed shapes that every worker loads: 2,302,269 on M1 and 3,721,663 on V1, against 138,936 on M2 and under 110,000 on every layer above. The V1 shapes are the power grid's: pdngen joined the M1 and M2 rails with a cut on every 0.036 um track along each rail (on VDD alone 1.73 million cuts in 1,311 arrays, counted from run M's global-route database by odb). A profile of the router's first iteration (``perf record``, 60 s, seven threads) has the spacing-cost bookkeeping at the top (``frLayer::getMinSpacingValue`` 9.6%, ``modMinSpacingCostViaHelper`` 3.4%, ``modMinSpacingCostPlanarHelper`` 1.7%), ahead of the maze search itself (``FlexGridGraph::search`` 4.6%, ``isExpandable`` 4.4%) and ``memset`` (4.1%).

The marker count in the router's progress lines changes only at 30, 60, 80 and 100%, where one of its batches of workers ends. The earlier reading of the first and the last 30% of the progress as two parts of the die is not supported by the log.

Experiments on run M's repaired global route
--------------------------------------------

Each experiment read run M's ``5_1_global_route.odb`` (``/var/cache`` scratch script, not in the flow), routed it globally again with the given adjustments, and ran the router's first iteration on seven threads (cores 0 to 6; the clock stage of the next run ran on the other cores) up to the end of its first batch, at 30%::

    ======================== =========== ========== ======== ======== ======== ========= =========
    run                      M2 / M3     V1 pitch   10%      20%      30%      markers   memory
                             adjustment                                        at 30%    at 30%
    ======================== =========== ========== ======== ======== ======== ========= =========
    base (run M's settings)  0.5 / 0.25  0.036 um   2:56     6:59     11:05    6,269     27.5 GB
    A1                       0.65 / 0.5  0.036 um   3:04     6:58     10:31    5,215     27.7 GB
    A3                       0.65 / 0.5  0.54 um    2:20     5:39     8:31     5,215     18.1 GB
    ======================== =========== ========== ======== ======== ======== ========= =========

A1's global route moved demand from M2 and M3 to M5 and M7 (M3 730,185 -> 522,430, M5 362,072 -> 492,706, M7 53,761 -> 134,371, no overflow, wire +0.8%): 17% fewer markers after the first batch and 5% less time. A3 made the grid again on the same placement with one V1 cut every 0.54 um (V1 fixed shapes 3.72 M -> 0.49 M): the same 5,215 markers, 19% less time than A1 and 35% less memory. Passing ``-bottom_routing_layer M2 -top_routing_layer M7`` to the router stops it with DRT-0509: it takes its layers from ``set_routing_layers`` already.

The drop across the sparser cuts is small: a rail carries about 0.55 uA per micrometre (run M's 65.4 mW over about 1,000 rails of 170 um), so the M1 rail between two cuts 0.54 um apart drops microvolts, against the 17.5 mV of 2.5% at 0.7 V. The sign-off IR figure of the next run is the check.

Both changes are in the flow for the next run: ``flow/lse_slice/pdn.tcl`` (V1 cut pitch) and ``flow/lse_slice/route.tcl`` (adjustments of 0.65 on M2 and 0.5 on M3). The cell padding was not tried: it needs a new placement.

Run N: the route with the new grid and adjustments
--------------------------------------------------

Run N is the flow of ``13d13da`` from the floorplan (synthesis kept: its inputs were unchanged), with the V1 cut pitch, the M2 and M3 adjustments, the clock stage of ``d976e9e`` (buffer chains taken out before repair) and the route stage's leaf split in a process of its own. Stage times (eight threads, cores 0 to 7, apart from the detailed route)::

    floorplan                31 s
    placement               267 s
    clock stage            1077 s   (tree, functional and shift passes)
    global route, split     446 s   (global route 4 min 53 s, 7 leaves split)
    global route, repair   1015 s   (global route 5 min 10 s, repair)
    detailed route         9724 s   (2 h 42 min 04 s on fourteen threads)
    route stage in all    11335 s

The router's own lines (fourteen threads, cores 0 to 13; a clean CI clone ran niced on core 14 for its first hour)::

    [INFO DRT-0199]   Number of violations = 24664.
    [INFO DRT-0267] cpu time = 09:11:20, elapsed time = 00:41:15, memory = 24474.25 (MB), peak = 27527.65 (MB)
    [INFO DRT-0199]   Number of violations = 2361.
    [INFO DRT-0267] cpu time = 14:12:14, elapsed time = 01:03:16, memory = 26372.60 (MB), peak = 30838.15 (MB)
    [INFO DRT-0199]   Number of violations = 1039.
    [INFO DRT-0267] cpu time = 07:36:20, elapsed time = 00:34:36, memory = 25852.64 (MB), peak = 30838.15 (MB)
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0267] cpu time = 03:11:15, elapsed time = 00:15:31, memory = 25788.64 (MB), peak = 30838.15 (MB)
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 34:57:52, elapsed time = 02:42:04, memory = 25788.67 (MB), peak = 30838.15 (MB)
    [INFO ANT-0002] Found 0 net violations.

=========== ============== ============== ============== ==============
iteration   run M markers  run M time     run N markers  run N time
=========== ============== ============== ============== ==============
0           29,639         54 min         24,664         41 min
1           3,881          98 min         2,361          63 min
2           2,722          63 min         1,039          35 min
3           105            36 min         20             16 min
4 to 6      8, 3, 3        11 min         15, 3, 3       4 min
stubborn    0 (7th)        11 min         0 (7th)        3 min
whole       4 h 33 min,    12 threads,    2 h 42 min,    14 threads,
            43.0 GB peak                  30.8 GB peak
=========== ============== ============== ============== ==============

Total wire 1.056 M um (run M 1.089 M um), 1,064,127 vias (run M 1,135,116), no marker and no antenna violation. The first iteration took 9 h 11 min of cpu against run M's 10 h 12 min (41 minutes on fourteen threads against 54 on twelve) and left 17% fewer markers; iterations 1 to 3 then took 114 minutes against 197 (cpu 25 h 00 min against 36 h 52 min). The memory peak fell from 43.0 to 30.8 GB with two threads more, under the 40 GB that a clean rebuild may use.

From the floorplan to the end of the detailed route run N took 3 h 32 min (12,710 s); synthesis, whose inputs were unchanged, took 167 s in run M. The ECO stage, fill and stream, the views and the sign-off run are still to come on this layout, and the ECO's route works over the whole die (``runs/eco_route.rst``), so whether the whole rebuild fits in five hours is not known yet.

Clean rebuild of ``4e5649f`` (to the detailed route)
----------------------------------------------------

A fresh clone of ``4e5649f`` with an empty build folder, ``make signoff FLOW_THREADS=14`` on cores 0 to 13, started 2026-12-28 01:46. For its first two hours it shared the machine with the sixth ECO on run N, its fill, views and sign-off run (``runs/eco_route.rst``); from 03:35 it ran alone. Stage times from the make log::

    cells                       9 s
    synthesis                 154 s
    floorplan                  35 s
    placement                 310 s
    clock stage              1210 s
    route stage             13951 s   (split and global route with repair about 32 min, detailed route 3 h 20 min 27 s)

Synthesis, placement and the three clock-stage reports equal run N's. The global route did not: -172.6 ps (TNS -3,593.7 ps) before repair against run N's -148.4 ps, -10.1 ps after it (run N -9.3 ps), hold -11.3 ps, 95,994 cells (run N 95,705). The router's own lines (fourteen threads)::

    iteration   markers   time
    0           24,487    1 h 07 min 49 s   (beside run N's ECO and sign-off)
    1            2,279    1 h 13 min 31 s   (beside run N's sign-off for its first 40 min)
    2            1,245      33 min 59 s
    3               31      16 min 54 s
    4, 5         2, 2        3 min 15 s
    stubborn     0           4 min 51 s
    whole                 3 h 20 min 27 s, peak 31.6 GB; 1.055 M um of wire, 1,064,695 vias; 0 antenna violations

Iterations 2 and 3, which ran alone, took about as long as run N's (35 and 16 min); iterations 0 and 1 took 27 and 10 minutes more than run N's beside the other runs. At 2 h 42 min for the detailed route alone (run N), the stages before the ECO take about 3 h 40 min; with the ECO (about 1 h on run N) and the sign-off run (about 30 min) a rebuild with nothing beside it would come to about 5 h 10 min, over the five hours. The rebuild's ECO stage had started when the machine had to be given up, which stopped it; its build folder was kept.

Release build of ``ec974d9``
----------------------------

A fresh clone of ``ec974d9`` with an empty build folder, ``make signoff FLOW_THREADS=14`` on cores 0 to 13 with nothing else on the machine, started 2026-12-28 06:24. Stage times from the make log::

    cells                      10 s
    synthesis                 131 s
    floorplan                  29 s
    placement                 234 s
    clock stage              1098 s
    route stage             13310 s   (split and global route with repair about 25 min, detailed route 3 h 17 min 26 s)
    to the end of the route 14812 s   (4 h 06 min 52 s)

Synthesis, placement and the clock stage repeat the earlier builds (86,179 cells; placement -445.5 ps on estimated wires). The global route before repair gave -161.4 ps (TNS -4,218.7 ps), after repair -24.7 ps (one endpoint), hold -9.3 ps, 95,646 cells, no overflow. The router's own lines (fourteen threads)::

    iteration   markers   time
    0           24,226      55 min 27 s   (cpu 11 h 55 min)
    1            2,438    1 h 17 min 48 s (cpu 17 h 07 min)
    2            1,235      31 min 31 s
    3               36      15 min 03 s
    4, 5        16, 10       2 min 19 s
    stubborn     0          15 min 11 s
    whole                 3 h 17 min 26 s, peak 30.7 GB; 1.055 M um of wire, 1,062,687 vias

Alone on the machine, iterations 0 and 1 took 14 and 15 minutes more than run N's (41 and 63 min; cpu 9 h 11 min and 14 h 12 min): between run N and this build, whose placement and clock stage gave the same reports, the first two iterations differ by a quarter to a third, with the global route as the only difference found. The memory peak stays under 40 GB; the time does not meet the target. The stages to the end of the route alone took 4 h 07 min, and the ECO stage of this build stopped in its slew step (a port net driven by a BUFx3, where the step took only a BUFx2; fixed in ``48d049e``).

After three fixes the ECO stage of ``eca1801`` passed in the same build (4,898 s), then finish (113 s) and the sign-off run with the views and own checks beside it (1,395 s): 21,218 s (5 h 54 min) for the stages of one build, over the five-hour target (``runs/release.rst``).

Where the clock stage's cost comes from: the tree's non-default rules
---------------------------------------------------------------------

The release build's detailed route took five times as long as its placement alone would. Each database below, from the release build of ``ec974d9``, was routed globally again with the route stage's layer settings, then the detailed router's first iteration ran on fourteen threads (cores 0 to 13, one run at a time, 2026-12-28) at least to the end of its third batch of workers (30%). The scripts were scratch copies of the route stage's commands, not in the flow::

    ===================================== ======= ======= ======= ============ ==========
    database                              10%     20%     30%     markers at   memory at
                                                                  30%          30%
    ===================================== ======= ======= ======= ============ ==========
    placement (3_place)                   0:49    1:46    2:40    3,171        9.5 GB
    placement without cell padding        0:39    1:42    2:22    3,661        9.4 GB
    clock stage (4_cts)                   1:18    3:23    5:12    5,188        18.2 GB
    4_cts, clock nets on M2 to M7         1:20    3:22
    4_cts, non-default rules taken off    1:08    2:40    3:56    3,441        17.9 GB
    the same, clock nets typed SIGNAL     1:10    2:44    4:06    3,441        18.2 GB
    4_cts, every rule's nets on one rule  1:13    2:45    4:11    5,188        18.2 GB
    repaired global route (5_1) as built  1:23    3:25    5:29    4,759        18.3 GB
    ===================================== ======= ======= ======= ============ ==========

- The placement's whole first iteration took 10 min 52 s (cpu 2 h 19 min, 20,348 markers, 13.1 GB peak); the same iteration on the repaired global route took 55 min 27 s in the release build (cpu 11 h 56 min, 24,226 markers). The cost comes with the clock stage, not with the route stage's repair: the clock stage's database and the repaired global route reach each batch within a few percent of each other.
- Cell padding is not the cause. The same netlist placed without it (the placement stage with no padding; HPWL 788 k um against 882 k um) took 10 min 28 s for its whole first iteration (cpu 2 h 16 min) and left 22,221 markers against 20,348; its pin access took 4 min 51 s against 14 s (540 unique instance patterns against 487), a cost that each ECO round would pay again. The padding stays.
- Nor are the clock nets' layers (M2 to M7 in place of M4 to M7 at global route) or their net type.
- The tree builder gives every tree it builds a non-default rule of its own: 462 rules on 942 nets, all alike (default widths, double spacing on every layer). With every net on the first rule the router found the same 5,188 markers at 30% as with the 462 rules, a sign of the same routes, a fifth faster (4:11 against 5:12), and the global route was the same to the micrometre (1,246,661 um; 4,811,272 usage). The router's cost grows with the number of rules, not with the spacing that they give: taking the rules off saved only 15 s more. The clock stage now moves every net to the first rule right after the tree is built (``merge_clock_ndrs`` in ``flow/lib/kit.tcl``, which stops where two rules differ); every net keeps its double spacing. The tree pass with it, run on the release build's placement, gave the same report and the same clock lines as the release build's.
- What the clock stage still adds (4:11 against 2:40 at 30%, and twice the memory) comes with its cells: 3,430 tree buffers (2,883 BUFx12 driving 5.8 sinks on average, 547 BUFx8) and 3,648 more BUFx2 (hold and repair buffers, counted between the placement and the repaired global route), 7% more instances and 4% more pins. That is not changed here.

The release build's detailed route with one rule
------------------------------------------------

The release build's repaired global route (``5_1_global_route.odb``), with every net of its 462 rules moved to the first (the same step as ``merge_clock_ndrs``, by a scratch script), was routed in detail by the route stage's own detail pass (``ROUTE_PASS=detail FLOW_THREADS=14``, cores 0 to 13; the clock stage's trial below ran on core 14), 2026-12-28/29. The router's own lines against the release build's::

    =========== ========== ================= =================
    iteration   markers    release build     one rule
    =========== ========== ================= =================
    0           24,226     55 min 27 s       38 min 01 s
    1            2,438     1 h 17 min 48 s   1 h 11 min 22 s
    2            1,235     31 min 31 s       37 min 10 s
    3               36     15 min 03 s       15 min 45 s
    4, 5        16, 10     2 min 19 s        2 min 48 s
    stubborn     0         15 min 11 s       15 min 24 s
    whole                  3 h 17 min 26 s,  3 h 00 min 37 s,
                           cpu 42 h 17 min,  cpu 38 h 46 min,
                           peak 30.7 GB      peak 31.6 GB
    =========== ========== ================= =================

Every iteration left the same markers, and the result is the same route: 1,054,999 um of wire, 1,062,687 vias, and the same stage report (``5_3_route``). The one rule saved 17 minutes of the detailed route, all of it in the first iteration (a third of that iteration); the later iterations took about as long as before. At 3 h 01 min the detailed route alone is still over half of the five hours.

The clock stage of the flow with ``merge_clock_ndrs`` was run on the release build's placement (one core, 8 threads): the tree, functional and shift passes gave the same reports as the release build's (``4_1_cts_tree``, ``4_2_cts_func``, ``4_3_cts_shift``). Its route stage's split and global passes on that clock stage then gave a repaired global route that differs from the release build's (-21.4 ps against -24.7 ps, hold -12.7 against -9.3 ps, 96,051 cells against 95,646). That run had one core for its eight threads, so it does not separate a difference of scheduling from one of the pass itself; the earlier clean rebuilds, on full cores, also gave global routes of their own (run N against the rebuild of ``4e5649f``). A clean rebuild should therefore be expected to get its own global route and its own detailed-route time.

The ECO stage's commands (as the Makefile's recipe, fourteen threads) then ran on that route: the same 356 nets, the same rounds (55, 20, 14, 10, 4, 0 corner pairs; clean in the seventh) and the same report (setup +3.4 ps, hold +2.3 ps), in 4,552 s against 4,898 s (ECO route 57 min 30 s; rounds 1 to 3: 973, 780 and 429 s against 1,125, 933 and 554 s). With the detailed route, about 23 minutes of the 5 h 54 min are saved, about 5 h 31 min by these stage times: the five-hour target is still missed.
