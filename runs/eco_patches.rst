ECO on run K's routed layout: the router's patches, shift-mode hold behind clock gates, the stream
===================================================================================================

The sign-off run on run K's final layout (before any ECO repair, ``runs/route_marker_map.rst``) failed drc with 24,609 V1.M2.EN.2, 1,706 M3.S.6, 271 M2.S.6 and 7 V1.S.3 markers on 96 of 476 windows, lvs and drc with 15 M2 items of the database missing from the GDS, and shift-mode hold with -203.1 ps at SS into ``u_regs.u_file.u_request``, which the flow's own shift pass had seen as met (+10.3 ps). This record follows each to its cause, and gives the ECO that followed.

The router's patches
--------------------

The first marker, V1.M2.EN.2 at (37.77, 93.07), is a bare via stack of net ``u_ring.write_data[23]`` in ``6_final.def``::

    + ROUTED M1 ( 37773 93069 ) VIA12 VIA23 ( * 92940 ) VIA34 ( 38748 * ) ...

The M2 there is only the two via pads, 28 x 18 nm (504 nm2, below the LEF's ``AREA 0.000666``), with exactly 5 nm past the cut on each side; the deck wants more than 5 nm on one side. ``6_final.def`` held 81,013 such stacks (``VIA12 VIA23`` and ``VIA23 VIA12``) and no patch (``RECT``) at all. The stock flow's ``asap7/gcd``, routed on this machine with the same router, has 507 patches (``RECT ( -23 -9 0 9 )`` and the like, each making a stack's pad 37 nm long) and no bare stack.

Run K's ``5_route.odb``, written out as DEF, holds 170,932 patches. The same database, read in a session that ran ``extract_parasitics`` and then written as DEF, holds none: the extractor reorders each net's wire and drops the patch shapes. The ECO stage extracted in the session that wrote ``5_eco.odb``, so every later database, the GDS and the sign-off run lost the patches.

Fix (``flow/lse_slice/eco.tcl``): no session that runs the extractor writes a database. The stage runs in five processes: extraction of ``5_route.odb`` to SPEF; functional repair on that SPEF, writing ``5_eco_func.odb``; shift-mode hold repair and the detailed route of every net left without wires, writing ``5_eco.odb``; then extraction and the functional report, and the shift-mode report, neither writing a database.

A GDS streamed from ``5_route.odb`` with fill (patches kept) was judged with ``signoff run --only drc,lvs -D final=...`` on its own output folder; the deck's markers on the 27 windows that it finished before it was stopped (it ran beside the ECO's router and memory ran short), against the same windows of the earlier run::

    rule          before  patches kept
    V1.M2.EN.2      9122       6
    M3.S.6           864       0
    M2.S.6           172       0
    V1.S.3             2       0

The whole sign-off run on the final layout then found no marker in a judged rule on all 96 windows (below).

The stream
----------

One of the 15 missing M2 items, at (80.934, 33.597), is the end of net ``_03613_``::

    ... VIA34 ( * 33597 ) VIA23 ( 80940 * ) ( 80937 * 0 ) ;

The database holds the segment to 80940 with its default extension (M2 from 80.931 um) and a 3 nm segment with no extension at its end. KLayout's DEF reader joins them into one path ("Joining path (or parts of it) because of short-edged begin or end segments") that ends at 80.937 um, 6 nm short of the database's metal.

Fix (``flow/lse_slice/finish.tcl``, ``flow/gds.py``): the finish stage writes every routed segment of the database (957,945 on run K's final database), and the stream adds each as a rectangle on its metal. On run K's final database so streamed, signoff's lvs found no missing item (``gds/wires`` passed; the pending row has to go).

Shift-mode hold behind clock gates
----------------------------------

With the kit's sequential Liberty, the flow's OpenSTA found no path into ``u_regs.u_file.u_request.data_out[42]_reg/D`` in shift mode (``report_checks -to``: "No paths found"), and a worst shift-mode hold of +27.8 ps at SS on run K's final layout and sign-off SPEF. With the one condition ``when : "(ENA) + (!ENA * SE)"`` taken off each clock gate's CLK -> GCLK fall arc, the same session reports the path at -203.1 ps, as the sign-off run did::

    u_regs.u_bridge.u_held_address.data_out[10]_reg/CLK   0.2094 (clk_ahb)
    u_regs.u_file.u_request.data_out[42]_reg/D           arrival 0.2795
    u_regs.u_file.u_request.data_out[42]_reg/CLK          0.4704 (clk_core), required 0.4826
    slack (VIOLATED)                                      -0.2031

The clock of ``clk_core`` reaches the register file 260 ps later than that of ``clk_ahb``, and in shift mode both clocks are one tester clock, so the crossing from the AHB bridge into the request register is timed for hold there (in functional mode it has a hold false path).

Fix: ``flow/cells/icg_liberty.py`` writes the sequential libraries with that condition dropped (10 ICG cells in each of 9 libraries; the script stops if the count differs), and the ECO stage reads them. The earlier stages still read the kit's libraries; their shift-mode figures (the clock stage's +10.3 ps) are not to be trusted until they read the copies too.

ECO with repair on run K (the five-pass stage, this record's commit)
-------------------------------------------------------------------

The functional pass, on the SPEF extracted from ``5_route.odb`` (-17.8 ps WNS, -142.5 ps TNS, -0.6 ps hold)::

    [INFO RSZ-0034] Found 122 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 88 buffers in 104 nets.
         0* |  ... |  -17.837 |    -1461.8 |     -142.5 |     22 | u_sequence.u_rx_capture_gate.u_icg/ENA
      final |  ... |  -12.597 |    -1358.7 |     -12.6 |      1 | u_sequence.u_rx_capture_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 153 hold buffers.
    eco: scan_lockup_7 moved beside clkbuf_2_1__f_u_regs.u_bridge.u_read_data.gated_clk
    eco: func: 311 cells added, resized or moved by the pass, 0 moved by legalisation, 70 removed, ...

The shift pass found the 43 endpoints that the sign-off run had found, and fixed them with 555 hold buffers::

    [INFO RSZ-0046] Found 43 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 555 hold buffers.
    eco: 1235 nets without wires go to the detailed router

The detailed router did not route only those nets: its first iteration worked over the whole die for 46 minutes on 14 threads, at 43.3 GB (of 47), with 5,543 markers at 90%, and then stopped::

    [ERROR DRT-1231] Pin u_replay.u_read_tags.g_tag\[116\].peer_q\[0\]_reg/SE does not have access point

Its pin-access step had run and reported every pin with an access point (``#stdCellPinNoAp = 0``), so the cause of the error is not found. At this size a whole-die router pass costs about an hour per iteration, so an ECO route needs a run of its own, with the machine to itself; ways to try are ``pin_access`` ahead of the router and, as signoff's closing notes describe, holding the unchanged nets as special wires so that only the changed nets are routed. The layout that the sign-off run judged (below) is therefore run K's routed database with no repair (``make eco ECO_REPAIR=0``), now with the router's patches kept and the stream from the database's segments.

The whole sign-off run on that final layout (``signoff run signoff/lse_slice.toml -j 8 --record``, commit ``c6e9724``, 45 minutes)::

    PASS  drc          3 of 3 items passed, 2597 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
            note: 59118 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  lvs          ...
    SIGNOFF OPEN lse_slice (not signed off): 25 passed; open: slack, clocks, electrical; ...

V1.M2.EN.2, M3.S.6, M2.S.6 and V1.S.3, which had 24,609, 1,706, 271 and 7 markers, have none; no item of the database is missing from the GDS. The run before it, on the same layout, had failed drc and lvs only because the open list still held their rows. Timing, slew and clock figures are those of run K with no repair (-17.8 ps setup at SS, -0.6 ps hold at FF, -203.1 ps shift-mode hold at SS), as expected.
