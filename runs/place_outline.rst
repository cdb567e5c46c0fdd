Outline and replay buffers at the first placement
=================================================

The first synthesis of the RTL gave 94,700 cells and 12,820 um2 of standard cells before scan, against a plan of 49,000 cells and 8,900 um2 with scan. With the 9,130 um2 of macros the first outline (150 um by 240 um) would have started near 66%, above the placement density, so run A used 168 um by 269 um.

Run A placed at 52.6%, and the floorplan check failed on one macro::

    FAIL macro_pin_side u_replay.u_buffer_lo.u_ram: pins face west, its 394 cells lie east (mean x 117.0, macro centre 113.8)

Both replay buffers stood side by side on the south edge, facing west. They share their address and write-data drivers, and the placer put those drivers in the channel between the two macros, so the western buffer faced away from its logic. In run B the two buffers stand one above the other, 14 um in from the east edge, with the lower one on the south edge. Every macro check passed.

======================= ============== ==============
Figure                  Run A          Run B
======================= ============== ==============
die                     168 x 269 um   169 x 270.4 um
replay buffers          side by side   stacked
macro_pin_side failures 1              0
utilization             52.6%          52.3%
placed cells            94,509         95,606
WNS at SS               -780 ps        -716 ps
======================= ============== ==============

The outline was then derived from run C (doc/floorplan_outline.rst) and set to 170 um by 272 um. Run C's own figures stand in runs.csv. The timing in these runs is set by the RTL (place_timing.rst), not by the floorplan.
