Clean build of d9f8757
======================

A fresh clone of ``d9f8757`` with an empty build folder, ``make signoff FLOW_THREADS=14`` on cores 0 to 13 with nothing else on the machine, started 2026-12-30 03:20 and ended at 09:30 with ``SIGNOFF FAIL``. It was the first whole build of the repaired RTL.

Stages
------

From the make log::

    cells             11 s
    synthesis        188 s    88,650 cells
    floorplan         40 s
    placement        317 s
    clock stage     1220 s
    route stage    15270 s    split and global route with repair 26 min, detailed route 3 h 45 min 51 s
    ECO stage       3580 s
    finish           144 s
    sign-off run    1420 s    with make views and make signoff-own beside it
    whole          22190 s    (6 h 10 min)

The detailed router's own lines (fourteen threads, peak 32.3 GB)::

    iteration   markers   time
    0           25,081      48 min 02 s
    1            2,543    1 h 21 min 42 s
    2            1,368      38 min 32 s
    3               32      20 min 51 s
    4, 5         6, 6        6 min 02 s
    6 to 16      1          33 min 07 s   (one marker left)
    17           0           1 min 34 s
    whole                 3 h 45 min 51 s; 1,085,955 um of wire, 1,109,662 vias

One marker kept the router busy for half an hour through six stubborn-tiles iterations.

=================================== ======== ========= ========= ======
Database                            WNS (ps) TNS (ps)  hold (ps) cells
=================================== ======== ========= ========= ======
3_place                             -520.8   -212148.9 +34.3     90,997
4_2 clock stage                     -78.9    -564.5    +9.7      97,902
5_1 global route, before repair     -108.1
5_2 global route, repaired          -18.8    -21.7     +10.0     98,559
ECO stage input, extracted          -46.4    -593.0    -3.0      98,559
5_5 after the ECO stage             +4.8     0.0       +0.3      98,655
=================================== ======== ========= ========= ======

The ECO stage swapped 8 cells, resized 7, buffered 68 slew nets and put in 13 hold buffers; its route took six rounds for 186 nets and ended with no marker.

Sign-off
--------

::

    FAIL  slack        30 of 36 items passed
          fail hold/func/SS: -0.01044 ns (at least 0), scan_in[2] to u_replay.g_entry[15].number_q[40]_reg/SI; 3 of 36520 endpoints miss
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk_core: 0.053477 ns (at most 0.05), u_deframer.flit_rx_data[61]_reg/CLK at 0.5226, mean 0.4691; 9 of 436 port registers over
          fail slew/func/TT: 124.12 ps (at most 60), u_ring.rx_stream_data[56]_reg/CLK; 19 of 17606 pins over
    FAIL  record       16 of 18 items passed
          fail synth_cells: 88650, recorded as 86179 (within 1.72e+03)
          fail wire_length_um: 1.086e+06, recorded as 1.0556e+06 (within 2.11e+04)
    SIGNOFF FAIL lse_slice (not signed off): 25 passed; failed: slack, clocks, record

Setup passed at +4.8 ps, and every other check passed, among them the bench, coverage, mutants, equivalence, gate-level runs, LVS, DRC, IR and power (66.0 mW). The project's own checks passed.

Causes
------

- Hold on ``scan_in``. The SDC's port budgets count from the register nearest the clock's mean arrival at the moment it is read. The ECO stage read the SDC before the extracted parasitics, sign-off after them, so the two took different reference registers. Timed on sign-off's parasitics, the hold of ``scan_in[2]`` is +18.0 ps at SS with the SDC read first and -10.8 ps with it read last, which is sign-off's figure. The ECO stage's hold repair never saw the misses.
- Clock slew. The leaf ``clknet_4_3__leaf_u_ring.exit_clock`` drives seven registers from a BUFx12 that the tree builder left at its tap, 27 um away. The leaf is routed as signal wire, and took 115 um through M2 and M3. The route stage's leaf split had judged it under 45 ps on the first global route, before the global route was made again. In the clock stage's database 48 leaf buffers stood more than 20 um from the middle of their registers, nearly all of them on the small gated clocks of the ring, the framer's descriptors and the sequence unit's captures.
- Port skew. The leaf of nine ``flit_rx_data`` registers hangs behind a BUFx4 and two BUFx2 stages that the clock stage chose on estimated wire. Routed, it comes 53.5 ps after the port registers' mean at SS (42.1 at TT, 34.9 at FF).
- Record. ``runs/signoff.csv`` still held the figures of the release build's RTL.

Fixes
-----

- The ECO stage reads the SDC after the parasitics (``open_stage`` with the SDC deferred).
- The clock stage moves each leaf buffer that stands more than 10 um from the middle of its sinks to that middle, so the long wire hangs on the tree net above it.
- The ECO stage's clock balance takes BUFx2 stages out of the chain of a leaf whose port registers come more than 40 ps after their mean at SS on the extracted wires.

The two ECO fixes were checked on this build's routed database (``5_route.odb``, copied to a scratch clone of ``d9f8757`` with the new ``eco.tcl`` and ``kit.tcl``; ECO passes, ECO route and finish run by hand on eight threads, then ``signoff run --only slack,clocks,electrical``). The port-register step took four BUFx2 stages out and reported one gated leaf (``u_ring.g_context[2].hash_key_clock``, 54.4 ps after the mean by late arrival) with no stage to take. The ECO route took six rounds for 244 nets, with no marker left.

====================================== =============== ===============
Sign-off item                          build           ECO again
====================================== =============== ===============
hold, worst                            -10.4 ps at SS  +0.2 ps at FF
hold at SS                             -10.4 ps        +10.0 ps
setup at SS                            +4.8 ps         +4.8 ps
clk_core port skew at SS               53.5 ps         45.3 ps
clock pin slew at TT                   124.1 ps        124.1 ps
slack, clocks, electrical              fail, fail, ok  36/36, 14/16, 13/13
====================================== =============== ===============

The clock slew stays, since this database predates the clock stage's leaf move. On this build's placement the clock stage with the leaf move (trial, ``make cts`` in a scratch clone) moved 150 leaf buffers, up to 39 um, and gave -79.0 ps at the clock stage (-78.9 ps before), a worst clock slew of 34.2 ps at SS on estimated wires (39.6 before), 5 leaves split on the first global route in place of 17, and a repaired global route of -1.2 ps with hold +9.6 ps and 98,682 cells. That trial was not routed in detail.

``runs/signoff.csv`` was renewed with ``signoff run --record`` for the two figures that moved: ``synth_cells`` 90,643 (``--only size`` on the synthesis of ``1eea48e``) and ``wire_length_um`` 1.08606e+06 (``--only routing`` on this build's layout after the ECO rerun). Its other figures are still those of run N.
