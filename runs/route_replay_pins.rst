Detailed route stops at the replay buffers' pin edge
====================================================

Run H reached global route without overflow and, after repair at global route, read::

    5_2_global_route_repaired: setup_wns_ps -30.7  setup_tns_ps -54.6  hold_wns_ps 4.5  utilization_pct 54.6  cells 99291

The three failing endpoints are clock-gate enables. Each starts at u_core_reset.stage_last_reg, whose clock arrives at 481 ps, and crosses the block through the reset buffer tree to a clock gate whose own clock arrives at 288 ps (u_replay.u_word_gate.u_icg, -30.7 ps).

Detailed routing then stopped 26 minutes in, during its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net u_replay.hi_address\[1\] in worker of routeBox ( 135660 167580 ) ( 139650 171570 ).

Twenty-two such errors came before the stop, and every one lies in the same column of route boxes, x from 135.66 um to 139.65 um, from the south edge up to y = 171.6 um. That column holds the west edge of both replay buffers (x = 138.19 um), where all their pins are. No error came from the round-key stores before the stop, although their pin edges also face west (R0) or east (MY) and stand on the same row grid. The router's own lines point at the pins' access::

    Failed to find a path between pin  and source aps:
    ( 502 670 3 ) (Idx) / ( 138180 11220 ) (coords)

That access point lies at x = 138.180 um, 6 nm west of the pin shapes, which start at the macro edge (138.186 um). The macro origins were snapped to the site and row grids only, so every SRAM pin lay half an M4 track off (the lowest pin of the lower replay buffer at y = 1.14 um, M4 tracks at y = 0.012 + 0.048 k um). The router was started by hand from the stage's own script (ROUTE_PASS=detail), so make runs this stage again.

The floorplan now moves each SRAM by less than one track, so that its pin centres lie on the M4 tracks and on the M5 tracks. Run I, on the same outline and a later RTL, went through the same flow with make. Its detailed route passed the point where run H stopped::

    Completing 20% with 0 violations.
    Completing 30% with 7474 violations.

and had no DRT-0255 up to the point where it was stopped, about 30 minutes into the first iteration: sign-off's logic checks had found the SRAMs clocked behind other registers' clock gates (``runs/cts_sram_clock.rst``), so run I's wiring could not be the product. Run J, with the tree built again, routes on the same floorplan.

=============================== ================== ==================
Figure                          Run H              Run I
=============================== ================== ==================
SRAM pins on M4 tracks          no (half a track)  yes
global route overflow           0                  0
WNS after repair at GR          -30.7 ps           -0.5 ps
TNS after repair at GR          -54.6 ps           -0.5 ps
hold WNS after repair at GR     +4.5 ps            +9.9 ps
detailed route                  DRT-0255 at 20%    past 30%, stopped
=============================== ================== ==================
