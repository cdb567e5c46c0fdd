Outline derivation
==================

The outline is sized so that standard cells, taps and macros cover 52% of the core on the placed design. The areas come from the placed database (``build/lse_slice/3_place.odb``), after scan replacement, port buffers and electrical repair, and before the clock tree and hold repair. The first estimate (150 um by 240 um) came from a cell budget of 8,900 um2 and was too small for the synthesized RTL, so the outline was derived again from the placement below.

Placed areas
------------

These are the figures of the placement at 169 um by 270.4 um, on the RTL of the same run (93,801 synthesized cells at ``NUM_ROUND_UNITS`` = 3).

===================================== ========= ==========
Item                                  Instances Area (um2)
===================================== ========= ==========
combinational cells and ties          77,284    7,878.8
scan flops and the lockup latch       16,631    6,062.0
port and repair buffers               1,707     284.2
taps and endcaps                      7,003     204.2
SRAM macros (six 256x128, one 256x64) 7         9,129.1
total                                           23,558.3
===================================== ========= ==========

At 169 um by 270.4 um the core is 166.84 um by 268.08 um (44,722 um2), which gives 52.7%.

Derivation
----------

The core keeps 1.08 um (four rows) from each die edge for pin access, and the die has a 1.6:1 aspect with the long side north-south. With die width W and height 1.6 W:

* required core area: 23,558.3 um2 / 0.52 = 45,304 um2
* core area: (W - 2.16) (1.6 W - 2.16) = 45,304 um2
* so 1.6 W^2 - 5.616 W - 45,299 = 0, and W = 170.0 um

The die is therefore 170 um wide and 272 um tall. Its core is 167.84 um by 269.84 um (45,290 um2), and the placed design of this RTL covers 52.0% of it. The flow sets this outline in ``flow/lse_slice/setup.tcl``.

The tap and endcap count changes a little with the outline, by well under 1% of the total area. At RTL freeze the same steps are repeated on the frozen RTL's placement, and the floorplan check holds the result to 52% within 2 points.

Caveats
-------

* The RTL was still changing while these figures were taken. Over the runs behind these figures the synthesized count moved between 92,800 and 94,700 cells, and the outline follows that within about 1 um.
* The macro area rests on the kit's abstract fakeram views.
* The clock tree, hold buffers on the 902 macro inputs and scan hold buffers add area after this point. They are not part of the 52%.
