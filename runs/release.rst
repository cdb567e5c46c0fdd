Release build
=============

The release asks for ``make signoff`` from a clean checkout of the release commit with an empty build folder, then ``signoff run signoff/lse_slice.toml --release`` on its own output folder, with nothing else running.

How the build was run
---------------------

A fresh clone of ``ec974d9`` with an empty build folder (a folder of its own, outside the working checkout), ``make signoff FLOW_THREADS=14`` on cores 0 to 13, nothing else on the machine, started 2026-12-28 06:24. It stopped in the ECO stage after 4 h 13 min (``runs/eco_route.rst``, *ECO stage of the release build*). The ECO stage was then fixed three times (``48d049e``, ``676684d``, ``eca1801``) and each fix was checked out in the same clone and run by ``make signoff FLOW_THREADS=14`` again; the cells, synthesis, floorplan, placement, clock and route stages were kept by their input hashes, which none of those commits changed (they touch ``flow/lse_slice/eco.tcl``, ``flow/lse_slice/eco_route.py``, ``flow/lse_slice/eco_wires.py``, and documents). So the layout up to the detailed route is the clean build's own, and the ECO stage onwards is that of ``eca1801``. The fourth ``make signoff`` passed. This is not the single uninterrupted run from an empty build folder that the release asks for: that run of ``eca1801`` has not been made, and would take about 6 h by the stage times below.

Stage times
-----------

From the make logs (fourteen threads)::

    cells                        10 s    ec974d9
    synthesis                   131 s    ec974d9
    floorplan                    29 s    ec974d9
    placement                   234 s    ec974d9
    clock stage                1098 s    ec974d9
    route stage               13310 s    ec974d9 (detailed route 3 h 17 min 26 s, peak 30.7 GB, 0 markers)
    ECO stage, first run        413 s    ec974d9, stopped in the slew step
    ECO stage, second run      4192 s    48d049e, stopped after 8 rounds (make signoff from start to stop)
    ECO stage, third run       5192 s    676684d, stopped after 12 rounds (make signoff from start to stop)
    ECO stage, fourth run      4898 s    eca1801, clean (7 rounds of the ECO route)
    finish                      113 s    eca1801
    sign-off, views and own    1395 s    eca1801 (signoff run -j 12 with make views and make signoff-own beside it)

With the fourth run's ECO stage, the stages of one uninterrupted build would come to 14,812 + 4,898 + 113 + 1,395 = 21,218 s (5 h 54 min), over the five-hour target.

make signoff (fourth run, eca1801)
----------------------------------

The last line of the ``signoff`` command, and the project's own steps::

    SIGNOFF PASS lse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views: done
    signoff-own: done

``record`` passed: the main figures lie within 2% of ``runs/signoff.csv`` (run N's), so the file was not written again.

- ``slack``, setup, func: SS +3.4 ps (``u_deframer.response_check_tag[2]_reg`` to ``u_replay.u_read_tags.bank_hit[5]_reg/D``), TT +163.3 ps, FF +221.7 ps; shift: SS +379.0 ps, TT +555.7 ps, FF +651.5 ps. TNS 0 everywhere.
- Hold, both modes: SS +10.3 ps, TT +7.5 ps, FF +1.4 ps (``ahb_hwdata[1]`` to ``u_regs.held_write_data[1]_reg/D``).
- ``clocks``: port-register skew ``clk_core`` 29.8 ps at SS, 22.3 ps at TT, 18.3 ps at FF (0 of 391 over 50 ps); ``clk_ahb`` 15.0, 10.5 and 7.8 ps (0 of 82 over). Clock-pin slew 55.1 ps at TT (``u_ring.rx_stream_data[52]_reg/CLK``; limit 60 ps).
- Mean arrival at the port registers (sign-off): ``clk_core`` 430.6, 314.6 and 249.0 ps at SS, TT and FF; ``clk_ahb`` 470.1, 338.3 and 261.3 ps.
- ``electrical``: 0 pins over at any corner; worst slew at SS 0.32 ns at ``output426/Y``, which the check prints at its limit of 0.32 ns (rounded to two places) and passes; 0.316 ns at FF and 0.301 ns at TT (a scan-enable pin); worst capacitance 18.34 fF (limit 23.04 fF).
- ``routing``: 0 opens of 96,869 signal nets, 0 shorts, 0 violations. ``drc``: 0 deck violations in the 96 sampled windows; 59,492 markers in the 15 rules that stock blocks break too.
- ``ir``: VDD 2.31% (16.2 mV), VSS 2.13% (14.9 mV). ``power``: 65.43 mW at TT on the workload (SRAMs 39.7 mW).
- ``bench``: keystream 27,453 Mb/s, verdict 9 cycles, interleave 23,198 Mb/s. ``coverage``: 99.8% of lines, 99.7% of branches. ``mutants``: 29 of 30 and 18 of 20 in control; survivors 21, 99 and 105, the same as run N's (``runs/mutant_survivors.rst``).
- Size: 95,823 instances, 15,233.8 um2 of cells, 1.055 M um of wire.

Sinks per clock from the project's own report (``flow/analysis/clock_report.tcl`` on the final database with its extracted wires, late arrivals with the 5% derate; ``runs/clock_report_release.txt``)::

    corner  clk_core registers          clk_ahb registers
            mean    min to max   span   mean    min to max   span
    SS      459.6   402.0-517.5  115.5  501.7   484.9-506.6  21.8
    TT      335.5   292.3-376.8   84.5  360.6   348.7-364.2  15.6
    FF      265.3   230.3-305.6   75.3  278.0   269.1-280.8  11.7

The project's own checks beside it (``make signoff-own``) passed: the four-state reset run (600 cycles; its bad case fails with 592 cycles of unknown control output), the scan shift of every chain (8 chains of 2,164 and 2,165 flops, 0 mismatches), the cell report (``runs/cell_report_release.txt``: 0 of 95,823 logic instances unlisted, SLVT 9.5%; its bad cases fail), and the floorplan checks (utilization 51.8% on the placed database; pin sides, macro orientation and position, layers, 8 balanced scan chains on the final one). ``make views`` wrote every view and read each back (625 arcs at 425 ports at SS and at FF, every compared Liberty value within 2.0 ps of the flat timing; both SDCs read clean).

signoff run --release
---------------------

``signoff run signoff/lse_slice.toml --release -j 14`` on its own output folder, on the same layout after ``make signoff`` ended, nothing else running (1,587 s)::

    SIGNOFF PASS lse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run and lists no check as left out. Its figures equal those of the ``make signoff`` run above (setup +3.4 ps at SS, hold +1.4 ps at FF, port-register skew 29.8 ps, clock-pin slew 55.1 ps, 65.43 mW, IR 2.31%, keystream 27,453 Mb/s, verdict 9 cycles, mutants 29 of 30 and 18 of 20), and ``record`` passed against ``runs/signoff.csv``.

What this record does not show
-------------------------------

- One uninterrupted ``make signoff`` from an empty build of a single commit: the build above ran the stages to the route at ``ec974d9`` and the rest at ``eca1801``.
- The five-hour target for ``make signoff`` from an empty build: by the times above it would take about 5 h 54 min.
- The worst slew at SS (``output426/Y``) is printed at its limit, 0.32 ns, by a check that rounds to two places; it passes, with no margin to speak of.
- ``04cfaa0``, after this build, adds ``flow/lse_slice/eco_wires.py`` to the ECO stage's inputs in the Makefile (a change to that file alone would not have redone the stage); it changes no figure.
