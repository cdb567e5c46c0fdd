First detailed route of run J
=============================

Run J (the clock tree built again with each SRAM on its own clock's tree, ``runs/cts_sram_clock.rst``) reached global route with no overflow on any layer::

    M2   610375   230547   37.77%   0 / 0 / 0
    M3  1264732   605875   47.91%   0 / 0 / 0
    ...
    Total 5566561 1646796  29.58%   0 / 0 / 0

and, after repair at global route, -17.8 ps WNS, -18.2 ps TNS and +9.5 ps hold, at 55.0% utilization and 101,196 cells.

The detailed router's first iteration, on eight threads, took 91 minutes and ended with::

    [INFO DRT-0199]   Number of violations = 37068.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    628      0    595      0     43      0     12      0
    EOL                  0   1345      0    668      0    350      0     86      0      7      0      2
    Metal Spacing       84    816      0   2719      0    732      0    544      0    213      0      2
    Recheck             17   4771      0   3471      0   1279      0    235      0     92      0      5
    Short                0   2303    144   1641     47    484     67    361      2     40      0      4
    eolKeepOut           0   9015      0   2124      0   1643      0    396      0     73      0      6
    [INFO DRT-0267] cpu time = 11:57:52, elapsed time = 01:31:41, memory = 35147.35 (MB), peak = 36558.73 (MB)

At that rate the router's later iterations would not have ended within the time left for a first full pass, so that run was stopped and the detailed pass started again by hand from the stage's own script with twelve threads and a limit on its iterations (``ROUTE_END_ITER``), to reach a routed database for the GDS and the sign-off checks however dirty. ``-droute_end_iter 1`` runs iterations 0 and 1, not the first alone.

Two thirds of the markers lie on M2 and M3, and the largest kinds are end-of-line keep-out and "recheck" on M2: the router's first pass leaves the cells' pin access crowded, although global routing saw M2 at 38% of its capacity with half of it held back. That points at local pin density, not at the global capacity. The stock platform holds back a quarter on every layer. Not yet done: reading the marker map (``build/lse_slice/reports/5_route_drc.rpt``) against the placement density, which decides between a lower utilization, cell padding in the dense units, or more M2 held back.

The second run of the detailed pass (twelve threads, ``ROUTE_END_ITER=1``) repeated the first iteration to the same count, 37,068 markers, and its second iteration then took the count to::

    [INFO DRT-0199]   Number of violations = 7846.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0
    CutSpcTbl            0      0      0      0    232      0    167      0      7      0      4
    EOL                  0    308      0    201      0    148      0     34      0      4      0
    Metal Spacing       36    169      0   1218      0    179      0     89      0     24      0
    Recheck              5    493      0    350      0     55      0      2      0      0      0
    Short                0    293     13    514      7    110      4     38      1      3      0
    eolKeepOut           0   1647      0    617      0    704      0    147      0     22      0
    [INFO DRT-0267] cpu time = 18:27:11, elapsed time = 01:34:45, memory = 38095.26 (MB), peak = 42158.74 (MB)

The whole detailed pass took 2 h 35 min on twelve threads, with a peak of 42 GB of the machine's 47 GB. Three quarters of the markers left lie on M2 and M3, end-of-line keep-out on M2 (1,647) and metal spacing on M3 (1,218) first.

=============================== ====================== ======================
Figure                          after iteration 0      after iteration 1
=============================== ====================== ======================
router markers                  37,068                 7,846
elapsed time of the iteration   91 min (8 threads)     95 min (12 threads)
=============================== ====================== ======================

Extracted from this routed database with the kit's rules, one SPEF read for each corner (``make eco ECO_REPAIR=0``, no repair), timing reads::

    5_4_eco_before: setup_wns_ps -85.9  setup_tns_ps -445.0  hold_wns_ps -3.9
    u_replay.u_buffer_lo.u_ram/wd_in[95] (fakeram_256x128) 1420.73 1506.64  -85.92 (VIOLATED)
    u_replay.u_read_tags.bank_hit[3]_reg/D (SDFHx1_ASAP7_75t_L) 1405.00 1434.47  -29.47 (VIOLATED)

against -17.8 ps at global route. The wires of a dirty route are not final, so these figures only show where the ECO starts: the SRAM write data and the read-tag bank hits, both named before at placement.
