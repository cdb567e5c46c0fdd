Clean build of 59bacd5
======================

A fresh clone of ``59bacd5`` (RTL of ``3e0cbac``) with an empty build folder, ``make signoff FLOW_THREADS=14`` with nothing else on the machine (15 cores), started 2026-12-31 06:27 and ended at 09:07 with ``SIGNOFF FAIL``. It was the first layout of the RTL that carries every repair, and the first whole build with the ECO stage of ``28d0067`` and the clock stage of ``704bae6``. The clone lay where the project's lock could not be found, so ``lock`` was not applicable; the lock was compared by the runs of the same files before.

Stages
------

From the make log::

    cells              5 s
    synthesis        166 s    89,022 cells
    floorplan         21 s
    placement        159 s
    clock stage      774 s
    route stage     6237 s    split, global route and repair 16 min, detailed route 1 h 28 min 20 s
    ECO stage       1196 s
    finish            83 s
    sign-off run     about 980 s, with make views and make signoff-own beside it
    whole            about 9,600 s (2 h 40 min)

The detailed router's own lines (fourteen threads, peak 33.0 GB)::

    iteration   markers   time
    0           16,626    24 min 13 s
    1            1,949    34 min 20 s
    2            1,117    16 min 29 s
    3               34     8 min 06 s
    4, 5        10, 10     0 min 59 s
    6                0     4 min 07 s
    whole                1 h 28 min 20 s; 1,101,438 um of wire, 1,119,722 vias

=================================== ======== ========= ========= ======
Database                            WNS (ps) TNS (ps)  hold (ps) cells
=================================== ======== ========= ========= ======
3_place                             -391.1   -339454.0 +34.1     91,415
4_2 clock stage                     -82.1    -7873.0   +9.9      98,070
5_1 global route, before repair     -120.4   -16994.7  -4.1      98,159
5_2 global route, repaired          -20.3    -53.4     -17.1     98,941
ECO stage input, extracted          -63.5    -321.9    -22.9     98,941
5_5 after the ECO stage             +2.2     0.0       -6.0      98,997
=================================== ======== ========= ========= ======

The route stage split no clock leaf on the global-route wires; the worst clock pin slew was 42.3 ps at SS on the repaired global route and 39.4 ps on the extracted ECO input. The ECO stage swapped 21 cells to another threshold voltage, buffered 35 slew nets (37 buffers, 8 port or load buffers made stronger), put in 19 hold buffers and routed 116 nets in one round.

Sign-off
--------

::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.005985 ns (at least 0), u_sequence.peer_response_ack_number[39]_reg/QN to u_sequence.u_rx_window.u_ram/wd_in[87]; 1 of 36884 endpoints miss
          fail hold/shift/FF: the same endpoint, -0.005985 ns
    FAIL  ir           1 of 2 items passed
          fail 2.7179 % (at most 2.5), 19 mV at clkbuf_split_73 (157.572, 126.63)
    FAIL  record       16 of 18 items passed
          fail cell_area_um2: 15627, recorded as 15233 (within 305)
          fail timed_endpoints: 74276, recorded as 72388 (within 1.45e+03)
    SIGNOFF FAIL lse_slice (not signed off): 25 passed; failed: ir, slack, record

Every other check passed: setup +2.2 ps at SS, port-register skew of ``clk_core`` 49.4 ps at SS (limit 50 ps, at ``u_deframer.g_buffer[26].stored[44]_reg``, the end of scan chain 6), clock pin slew 33.4 ps, VSS drop 2.14%, power 66.37 mW, 0 router violations, 0 deck violations, LVS, equivalence, the gate-level runs, the bench (16 of 16, 27,453 Mb/s, verdict 9 cycles), coverage (99.4% of lines, 99.3% of branches) and mutants (29 of 30, 16 of 20 in control). The views were written and read back, and the project's own checks passed (eight scan chains of 2,223 and 2,224 flops).

Causes
------

- Hold. The ECO stage's ``repair_design`` split the 27 fF net of ``u_sequence.g_582`` (``peer_response_ack_number[39]``) for slew. The pass times a net that it changed on the parasitics of its old wire, so it still saw 131 ps of slew there and 34 ps of hold on ``wd_in[87]`` at FF, and repaired nothing on that path. Routed, the split left 3.7 fF on ``g_582`` and 21.8 ps of slew, and the path lost 40 ps: -6.0 ps, timed the same by the ECO stage's report and by sign-off.
- IR drop. The rows east of the replay buffers run from the macros' halo at x = 156.9 um to the core's edge at 168.9 um. They cross one M7 strap pair, whose VDD strap lies at x = 166.0 um, so their west ends hang on 9 um of M1 and M2 rail; elsewhere no cell lies more than 5.4 um from a strap. The clock stage's split buffers, placed toward sinks on both sides of the macro, were legalised onto those west ends: ``clkbuf_split_4``, ``clkbuf_split_64`` and ``clkbuf_split_73`` (BUFx12) at x = 157.14 um, with ``clkbuf_leaf_97_clk_core`` and ``delaybuf_57_clk_core`` beside them. The 17 nodes below 683.5 mV all lie on the rail at y = 126.63 um between x = 157.0 and 160.5 um. The release build of ``70c103a`` had its worst VDD point at the same rows' west end too (157.3, 32.7 um), at 2.31%.
- Record. ``runs/signoff.csv`` held the cell area and endpoint count of the RTL of ``70c103a``.

Fixes
-----

- The ECO stage repairs twice: after the first route of its changes it extracts the wires again, swaps threshold voltages for setup and repairs hold in both modes on them, and routes what that second repair changed.
- The ECO stage moves each clock-tree buffer that lies more than 5.4 um along its row from the nearest VDD strap over that row to 5.0 um from the strap, and routes its nets again.
- A late port register whose leaf has no BUFx2 stage left to take out moves up one level of its tree, onto the net that feeds its leaf buffer (the ECO stage's own reckoning put ``g_buffer[26].stored[44]`` 57.7 ps after the mean).
- ``runs/signoff.csv`` was renewed for ``cell_area_um2`` and ``timed_endpoints`` by ``signoff run --only placement,constrained --record`` on this build's layout.
