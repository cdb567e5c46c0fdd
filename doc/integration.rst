Integration notes
=================

``lse_slice`` is delivered as a hard block for the chip's top level. These notes give what the chip team needs to place, connect, time and check it. The ports and their behaviour are in *Interface of lse_slice*.

Hand-off views
--------------

``make views`` builds the views from the final database into ``build/lse_slice/views/``; ``make finish`` writes the layout:

=================================== ==============================================================
File                                Content
=================================== ==============================================================
``build/lse_slice/6_final.gds``     layout, kit cells from the kit's GDS, SRAMs as empty abstracts
``lse_slice.lef``                   abstract with pins, obstructions and the keep-out
``lse_slice_ss.lib``                timing model at SS, 0.63 V, 100 C
``lse_slice_ff.lib``                timing model at FF
``lse_slice.v``                     final netlist
``lse_slice.spef``                  parasitics of the final layout, from the kit's extraction rules
``lse_slice.func.sdc``              functional-mode constraints as the flow read them
=================================== ==============================================================

The ``shift``-mode constraints are ``constraints/lse_slice.shift.sdc``.

Each timing model is written in an OpenROAD session with its corner alone, from an SDC without driving cells, so the fast model carries the fast clock to output and the clock port's own driver is not counted twice. The SRAM views in the kit are typical only, so every figure that rests on them is an estimate, and the block's own timing derates them by 10%.

Outline and pins
----------------

The block is a rectangle with the long side north-south. The south edge has no pins.

===== ==============================================================================================
Edge  Pins
===== ==============================================================================================
west  ``mac_rx_*`` above ``clk_core`` and ``rst_core_n``, ``mac_tx_*`` below them, ``scan_*`` lowest
east  ``flit_*`` and ``tag_retire_*`` in the middle, below the keep-out
north ``ahb_*``, ``clk_ahb`` and ``rst_ahb_n``, west of the keep-out
south none
===== ==============================================================================================

Pins are on M4 (west and east) and M5 (north). The 12 um square at the north-east corner holds no cell and no wire below M6, for the chip's process monitor and thermal sensor. The top level may route over it on M6 and above.

Clocks and budgets
------------------

======== ====== =========== ============================================================
Clock    Period Uncertainty Ports timed against it, with the outside share of the period
======== ====== =========== ============================================================
clk_core 1.0 ns 30 ps, 8 ps ``mac_*`` 350 ps, ``flit_*`` 500 ps, ``tag_retire_*`` 450 ps
clk_ahb  2.5 ns 75 ps, 8 ps ``ahb_*`` 1.1 ns
======== ====== =========== ============================================================

Budgets count from the mean clock arrival at the block's port registers. The two clocks are asynchronous, and every path between them is bounded at 1.0 ns with no hold check. In the ``shift`` mode both clocks run at 100 MHz and every port has 2 ns in and out.

Resets and scan
---------------

Both resets are active low, asynchronous at the pins and synchronized inside. Each must stay low for at least 16 cycles of ``clk_core`` and 6 of ``clk_ahb``.

In the ``shift`` mode ``scan_en`` is high and both clocks come from the tester. The eight chains are stitched by location. ``make check-scan`` traces them on the latest database, writes the table to ``build/checks/scan/chains.txt`` and shifts a pattern through all of them. On the clock-tree database of the trial netlist (17,305 flops) it gave:

====== ====== ==========================================
Chain  Length Output
====== ====== ==========================================
0      2164   true (even number of inverting scan flops)
1 to 7 2163   inverted
====== ====== ==========================================

Chain 7 starts with the ``clk_ahb`` flops and enters the core flops behind the lockup latch ``scan_lockup_7``. The tester should launch ``clk_ahb`` ahead of ``clk_core`` in the ``shift`` mode, as the scan simulation does (3 ns).

Power
-----

The supplies are ``VDD`` and ``VSS``, with block pins on the M9 straps. The grid runs from M1 and M2 rails through M7 straps to M8 and M9 straps, 1.6 um wide on a 12.8 um pitch. Static IR drop is judged with each rail fed at points that model bumps on a 50 um pitch. The chip's own grid drop adds to the block's, so the block keeps its share of the 2.5% limit as low as it can and reports it in the sign-off run.

Signals use M2 to M7 and clocks M4 to M7. M8 and M9 carry power only.
