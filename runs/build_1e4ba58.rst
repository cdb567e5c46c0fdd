Clean build of 1e4ba58
======================

A fresh clone of ``1e4ba58`` with an empty build folder, ``make signoff FLOW_THREADS=14`` on cores 0 to 13, started 2026-12-29 04:18. It was the first clean build of the clock stage with one non-default rule (``merge_clock_ndrs``). It routed clean, and its ECO stage stopped short of setup closure.

Stages to the detailed route
----------------------------

From the make log (fourteen threads)::

    cells             8 s
    synthesis       129 s
    floorplan        29 s
    placement       258 s
    clock stage    1105 s    462 alike rules; 942 nets on CTS_NDR_0, 930 moved
    route stage   10995 s    detailed route 2 h 36 min 45 s, peak 31.4 GB, 0 markers

From the start to the end of the detailed route took 12,524 s (3 h 29 min). The global route needed its extra iterations 4 to 10 and ended with no overflow. The detailed router's markers by iteration were 24,116, 2,445, 1,233, 30, 6, 3, 3 and 0.

=================================== ======== ========= ========= ======
Database                            WNS (ps) TNS (ps)  hold (ps) cells
=================================== ======== ========= ========= ======
5_1 global route, before repair     -158.6
5_2 global route, repaired          -21.5              -14.1     95,979
5_3 detailed route                  +98.7              -60.3
ECO stage input, extracted          -45.7    -5,146.5  -14.8
=================================== ======== ========= ========= ======

The repaired global route differs from the release build's (-24.7 ps, hold -9.3 ps, 95,646 cells), so the clock-stage change does change the route that follows it.

ECO stage
---------

The second setup repair of the ECO stage ran four passes with its last-gasp moves skipped, and stopped at -16.3 ps on one endpoint, ``u_replay.u_read_tags.bank_hit[5]_reg/D``. The path is the broadcast of ``u_deframer.response_check_tag[2]``, which the earlier repair had split into a serial chain of repair buffers (``load_slew2590`` to ``wire2582``). Rebuffering that chain failed::

    [WARNING RSZ-0075] makeBufferedNet failed for driver load_slew2583/Y

Timed on the repaired database with the detailed route's parasitics, where the new nets have none, the same endpoint read -30.2 ps. The stage routed 366 nets in its first ECO route round (994 s, 9 markers), and the build was stopped in the second round, since a layout with a setup miss could not pass.

The same repair step was then run alone on the same routed database with up to 20 passes, the last-gasp moves and ``-repair_tns 100``. It reached +2.9 ps in 13 iterations, and ``4eb6db3`` made that the stage's setting. The build was resumed at ``4eb6db3`` (stages up to the route kept by their input hashes): the functional repair reached +2.9 ps with no violating endpoint (4 cells resized, 3 cloned, 4 pin swaps), hold repair placed 57 buffers (+3.1 ps), the shift pass changed 2 cells, and 373 nets went to the ECO route. The run ended with the machine during the first ECO route round, so neither that route, its extraction, nor a sign-off exists for ``4eb6db3``.

What was not done
-----------------

No layout of ``1e4ba58`` or ``4eb6db3`` reached ``6_final.odb``, and no ``signoff run`` was made on either. The README's figures stayed those of the release build until a new layout replaces them.
