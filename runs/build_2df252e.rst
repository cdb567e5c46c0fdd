Clean build of 2df252e (stopped in its ECO stage)
=================================================

A fresh clone of ``2df252e`` (RTL of ``3e0cbac``, the ECO stage of ``f308871`` and the power grid of ``41671d3``) with an empty build folder, ``make signoff FLOW_THREADS=14`` with nothing else running on the machine (15 cores, 47 GB), started 2026-12-31 22:37. It routed clean in detail and was stopped in the first route of its ECO stage, so it has no sign-off, and none of its three fixes has been judged by sign-off.

Stages
------

From the make log::

    cells              11 s
    synthesis         226 s    89,022 cells
    floorplan          30 s
    placement         239 s
    clock stage      1119 s
    route stage     15829 s    split, global route and repair 21 min, detailed route 3 h 56 min 55 s
    ECO stage      stopped in the ECO route of its first pass, after three rounds

Synthesis, placement and the clock stage gave the same figures as the clean build of ``59bacd5`` to the last digit (89,022 cells; -391.1 ps, 91,415 cells and 52.7% at placement; -82.1 ps and 98,070 cells at the clock stage), as their inputs did not change; the power grid of ``41671d3`` acts from global route on. The clock stage took 1,119 s against 774 s for the same input and thread count on the build of ``59bacd5``, so this machine ran about 1.4 times slower.

The detailed router's own lines (fourteen threads, peak 33.9 GB)::

    iteration   markers   time
    0           27,484    54 min 03 s
    1            2,935    1 h 23 min 56 s
    2            1,549    47 min 49 s
    3               42    28 min 22 s
    4 to 16     6, 11, then 1   about 22 min in all
    17               0     0 min 19 s
    whole                 3 h 56 min 55 s; 1,105,734 um of wire, 1,135,222 vias

=================================== ======== ========= ========= ======
Database                            WNS (ps) TNS (ps)  hold (ps) cells
=================================== ======== ========= ========= ======
3_place                             -391.1   -339454.0 +34.1     91,415
4_2 clock stage                     -82.1    -7873.0   +9.9      98,070
5_1 global route, before repair     -111.7   -16031.5  -4.1      98,159
5_2 global route, repaired          -0.6     -0.6      -19.1     98,996
5_4 ECO stage input, extracted      -45.0    -701.7    -22.9     98,996
=================================== ======== ========= ========= ======

The route stage split no clock leaf; the worst clock pin slew was 42.4 ps at SS on the repaired global route and 39.7 ps on the extracted ECO input, with no pin over 60 ps.

ECO stage, as far as it ran
---------------------------

The functional pass moved ``u_deframer.g_buffer[26].stored[44]``, 55.4 ps after the mean of the ``clk_core`` port registers, up one level of its tree; made five slew drivers stronger and split one BUFx24 load; swapped 34 cells to another threshold voltage; and left 134 nets to route. The rail move found no clock buffer more than 5.4 um from a VDD strap along its row (``eco: rail: 0 clock buffers``), where the routed database of ``59bacd5`` with the grid of that commit had given 187. The ECO route's rounds::

    round   markers   corner pairs   nets routed again
    1       3         19             17 routes, 22 routed nets
    2       0         11             17 routes, 11 routed nets
    3       0         8              15 routes, 8 routed nets

Detailed route time
-------------------

The detailed route took 2.7 times as long as on the build of ``59bacd5`` (1 h 28 min 20 s), with 1.65 times the markers after the first iteration (27,484 against 16,626). Part of that is the machine (see the clock stage above). The markers after iteration 1 lie more often by the new strap pairs than by the others: within 1.5 um of each new pair 100 markers, against 58 for each strap pair of the regular pattern (2,935 in all). Each strap meets the M2 rail of every row it crosses through a via stack from M2 to M7, so the new pairs add four columns of stacks through the signal layers over the whole core height, one of them (x = 157.4 um) across the channel that the flit ports on the east edge route through. The grid could limit those stacks to the rows that need them; that has not been tried.
