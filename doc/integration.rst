Integration notes
=================

``lse_slice`` is a hard block of 170 um by 272 um on the ASAP7 kit. It is one flat level built from the restricted cell list, with a 1.0 GHz core clock, a 400 MHz AHB clock and seven SRAM macros. These notes give what the chip team needs to place, connect, time and power it. What the ports do is in *Interface of lse_slice*, and the reasons behind the design are in *lse_slice specification*.

Every layout figure below belongs to the RTL of ``70c103a``. The current RTL changes how ``flit_rx_valid`` and ``tag_retire_valid`` are driven and has no signed-off layout yet, so its port timing and views will differ. The current flow's power grid also has one more M7 strap pair at the west end of each group of rows east of an SRAM (``VDD`` at x = 20.37, 70.65, 126.05 and 157.42 um, ``VSS`` 0.96 um east of it), which the layout described here does not have. Unless a passage names another source, the figures come from run N's final layout with its ECO: floorplan to detailed route by the flow of commit ``13d13da`` on the synthesis of the frozen RTL, then the ECO stage of commit ``4e5649f`` (repair on the extracted wires, the changed nets routed alone), fill and stream. Sign-off figures come from the whole sign-off run on that layout (flow of commit ``4e5649f``, SIGNOFF PASS). View figures come from the views written from its final database by ``make views`` and read back by ``make views-check`` in the same run (all pass: 625 arcs at 425 ports, every compared Liberty value within 2 ps of flat timing at SS and FF). Where a passage gives run N's figures without ECO, it says so. Run N was built stage by stage. The release build (a clean clone of ``ec974d9`` through its detailed route, then the ECO stage, finish and sign-off of ``eca1801`` in the same build; SIGNOFF PASS) has the same floorplan, pins, placement and clock stage, and differs slightly in the figures below, which a chip team should take from it:

================================== ============================== ==============================
Figure                             Run N                          Release build
================================== ============================== ==============================
``clk_core`` mean, SS / TT / FF    431.1 / 315.0 / 249.5 ps       430.6 / 314.6 / 249.0 ps
``clk_ahb`` mean, SS / TT / FF     466.6 / 336.0 / 259.9 ps       470.1 / 338.3 / 261.3 ps
``clk_core`` min to max, SS / FF   310 to 430 / 192 to 269 ps     309.6 to 430.0 / 191.5 to 268.9 ps
``clk_ahb`` min to max, SS / FF    424 to 459 / 241 to 258 ps     427.8 to 462.0 / 242.3 to 259.3 ps
port-register skew, ``clk_core``   32.8 / 29.3 / 26.9 ps          29.8 / 22.3 / 18.3 ps
setup at SS, hold at FF            +7.9 ps, +3.4 ps               +3.4 ps, +1.4 ps
IR drop VDD, power                 2.30%, 65.45 mW                2.31%, 65.43 mW
views read back                    625 arcs, within 2 ps          625 arcs at 425 ports, within 2.0 ps
================================== ============================== ==============================

The means are the sign-off run's, the minimum and maximum the views check's (no derate). The accuracy tables and the clock-to-output figures at 10 fF below are the release build's, from the views check of its ``make signoff``.

Placement
---------

The outline is a rectangle with the long side north-south. In the abstract's own orientation (R0) the MAC ports are on the west edge, the flit and read-tag ports on the east edge and the AHB port on the north edge. The south edge has no pins.

The 12 um square at the north-east corner (x 158 to 170 um, y 260 to 272 um in block coordinates) is kept for the chip's process monitor and thermal sensor. The block puts no cell, tap, rail or wire below M6 there. Its own M6 and M7 signal wires and its M8 and M9 straps may cross the square, and the abstract obstructs those layers over it. On M1 to M5, on the cuts below M6 and on the implant layers the abstract leaves the square open. The sensor can be placed there and reached across the block's north and east edges on those layers.

Pins
----

Every signal pin is a 0.024 um by 0.084 um shape on the block edge, at least two tracks (0.096 um) from its neighbour. The spans below are read from the abstract.

===== ===== ===================================================== ================
Edge  Layer Pins                                                  Span (um)
===== ===== ===================================================== ================
west  M4    ``mac_rx_tdata``, ``mac_rx_tkeep``, ``mac_rx_tlast``, y 152.4 to 159.5
            ``mac_rx_tvalid``, ``mac_rx_tready``
west  M4    ``clk_core``                                          y 150.9
west  M4    ``rst_core_n``                                        y 148.3
west  M4    ``mac_tx_tdata``, ``mac_tx_tkeep``, ``mac_tx_tlast``, y 132.4 to 139.5
            ``mac_tx_tvalid``, ``mac_tx_tready``
west  M4    ``scan_in``, ``scan_out``, ``scan_en``                y 110.0 to 111.5
east  M4    ``flit_tx_*``, ``flit_rx_*``, ``tag_retire_*``        y 128.0 to 144.0
north M5    ``ahb_*``, ``clk_ahb``, ``rst_ahb_n``                 x 80.8 to 89.1
north M5    ``ahb_htrans[0]``, which the slave does not read      x 148.0
south       none
===== ===== ===================================================== ================

The west edge carries 169 pins, the east edge 167 and the north edge 89.

Supplies
--------

``VDD`` and ``VSS`` are block pins on the M9 straps, 13 of each, 1.6 um wide and running from y = 1.07 um to 270.82 um. Each net repeats every 12.8 um, ``VSS`` at x = 4.08 + 12.8 k um and ``VDD`` 3.2 um east of it. Below them the grid has M8 straps of the same width and pitch, M7 straps (0.288 um on a 10.8 um pitch) and the M1 and M2 rails. The chip connects its bumps or its own grid to the M9 straps. Signals are routed on M2 to M7 and clocks on M4 to M7, so M8 and M9 carry power only.

Static IR drop
~~~~~~~~~~~~~~

The sign-off IR analysis feeds each rail at 15 bumps on a 50 um pitch. ``VDD`` bumps stand at (25 + 50 i, 25 + 50 j) um and ``VSS`` bumps at (50 + 50 i, 50 + 50 j) um, so the two arrays interleave. Each bump is a 16 um pad that feeds every M9 strap of its net under it, at five points 3 um apart along the strap. ``flow/signoff/power_sources.tcl`` writes these feed points from the floorplan database into the sign-off configuration::

    env CHECK_DB=build/lse_slice/2_floorplan.odb POWER_TOML=signoff/lse_slice.power.toml \
      openroad -exit -no_init flow/signoff/power_sources.tcl

A chip that feeds the block from fewer points, or from points farther away, will see a larger drop inside the block than the figures below. The analysis takes the workload's power at TT (65.45 mW, 39.7 mW of it in the SRAMs) with ideal supplies at the feed points.

==== ============== ====================================== =================
Rail Drop           Worst point                            Left for the chip
==== ============== ====================================== =================
VDD  2.30%, 16.1 mV ``u_ghash.g_6101`` at (157.3, 32.7) um 0.20%, 1.4 mV
VSS  2.13%, 14.9 mV RX window SRAM at (9.5, 43.0) um       0.37%, 2.6 mV
==== ============== ====================================== =================

The drops of the levels add. The block is judged on its own against the whole 2.5% of the supply (0.70 V at TT), and its drop is the block's share. The last column is what the chip's grid, package and bumps may add above this block if the chip holds each rail to 2.5% from the supply to the cells. The worst ``VDD`` point lies near the east edge, 32 um from the nearest column of ``VDD`` bumps (x = 125 um), as on the earlier layouts. Both drops are estimates, because the SRAM power rests on the typical-only SRAM views and on the macro power of the sign-off configuration (see Known limits).

Clocks
------

======== ====== ========================= ==========================================================
Clock    Period Uncertainty (setup, hold) Ports timed against it
======== ====== ========================= ==========================================================
clk_core 1.0 ns 30 ps, 8 ps               ``mac_*``, ``flit_*``, ``tag_retire_*``, ``scan_in[0]`` to
                                          ``scan_in[6]``, ``scan_out``, ``rst_core_n``
clk_ahb  2.5 ns 75 ps, 8 ps               ``ahb_*``, ``scan_in[7]``, ``rst_ahb_n``
======== ====== ========================= ==========================================================

The two clocks are asynchronous. Every path between them passes a synchronizer or a held handshake, and it is bounded at 1.0 ns with no hold check. In the ``shift`` mode the tester drives both clocks at 100 MHz as one synchronous pair. It should launch ``clk_ahb`` ahead of ``clk_core``, as the scan simulation does (3 ns).

Insertion delay
~~~~~~~~~~~~~~~

Each clock pin drives the block's own tree. The mean is the rising-edge arrival at the block's port registers that the sign-off run reports, with its 5% OCV derate. The minimum and maximum come from the views check on the SPEF without derates, over every register and SRAM, and the Liberty model carries the same pair as its clock tree path. The mean of ``clk_ahb`` at SS lies above that maximum; the derate would account for the 8 ps, but that was not traced.

====== ============= =================== ============ ==================
Corner clk_core mean clk_core min to max clk_ahb mean clk_ahb min to max
====== ============= =================== ============ ==================
SS     431 ps        310 to 430 ps       467 ps       424 to 459 ps
TT     315 ps        no TT model         336 ps       no TT model
FF     250 ps        192 to 269 ps       260 ps       241 to 258 ps
====== ============= =================== ============ ==================

A chip tree that balances the block's registers with its own flops must reach the block's clock pin that much earlier than its own leaves. Before the chip's tree is built, with ideal clocks, OpenSTA takes the model's clock tree path off the model's clock-to-output arcs and times the block as if its own tree were ideal too. In a one-cell OpenSTA session on run K's SS model with 10 fF on ``mac_tx_tdata[0]``, that arc gave 646.6 ps with a propagated clock and 192.9 ps with an ideal one. With propagated clocks the arcs are used as written.

Port budgets
------------

Each port has a budget for the outside share of its clock period, counted from the mean clock arrival at the block's registers. The SDC takes that arrival from the register nearest the mean (``set_input_delay`` and ``set_output_delay`` with ``-reference_pin``). The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output.

============================================== ======== ===================================
Ports                                          Clock    Outside share
============================================== ======== ===================================
``mac_*``, in and out                          clk_core 350 ps
``flit_*``, in and out                         clk_core 500 ps
``tag_retire_*``, out                          clk_core 450 ps
``ahb_*``, in and out                          clk_ahb  1.1 ns
``scan_in[0]`` to ``scan_in[6]``, ``scan_out`` clk_core 200 ps
``scan_in[7]``                                 clk_ahb  500 ps
``rst_core_n``, ``rst_ahb_n``                  none     1.0 ns to the synchronizer, no hold
every port in the ``shift`` mode               either   2 ns in and out
============================================== ======== ===================================

The block's port registers are balanced to that mean: on ``clk_core`` they lie within 32.8 ps of it at SS, 29.3 ps at TT and 26.9 ps at FF, and on ``clk_ahb`` within 15.5 ps, against the sign-off limit of 50 ps.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized inside. Either may be asserted and released at any time, without regard to the other clock. Each passes a two-flop reset synchronizer of its own domain and then acts as a synchronous reset.

========== ======== ============================================================================
Pin        Domain   After release
========== ======== ============================================================================
rst_core_n clk_core the state of all 256 peers is cleared in 256 cycles (``STATUS.INIT_BUSY``),
                    then 27 ``flit_tx_credit`` are granted one a cycle, and AHB accesses get
                    ERROR for up to 2 cycles of ``clk_core`` and 3 of ``clk_ahb``
rst_ahb_n  clk_ahb  the AHB port leaves reset at the third rising edge of ``clk_ahb``, and until
                    then it answers a zero-wait OKAY with no effect while ``ahb_htrans`` must
                    stay IDLE
========== ======== ============================================================================

Each reset must stay low for at least 16 cycles of ``clk_core`` and 6 cycles of ``clk_ahb``, whichever is longer (16 ns at the nominal clocks). The length covers the synchronizer of the reset's own domain, the clock-gate latch, the synchronizer that carries the reset status into the other domain and one request and acknowledge round trip (*lse_slice specification*, section Resets). What each reset alone does is given in *Interface of lse_slice*, section Clocks and resets. The MAC and the fabric on ``clk_core`` are expected to share ``rst_core_n``.

The reset pins carry no budget. Each is bounded at 1.0 ns from the pin to its synchronizer, and the Liberty model gives them setup arcs only.

Scan
----

In the ``shift`` mode ``scan_en`` is high and both clocks come from the tester. The eight chains are stitched by location. ``make check-scan`` traces them on the latest database, writes the table of chains with their lengths and output polarity to ``build/checks/scan/chains.txt`` and shifts a pattern through all of them. On run N's final layout the chains hold 2,164 and 2,165 flops, and every chain shifts its pattern (4,362 shift cycles). Chain 7 starts with the ``clk_ahb`` flops and enters the core flops behind the lockup latch ``scan_lockup_7``.

Timing models
-------------

``lse_slice_ss.lib`` (SS, 0.63 V, 100 C) and ``lse_slice_ff.lib`` (FF, 0.77 V, 0 C) model the functional mode. Each is written by ``write_timing_model`` in an OpenROAD session of its own corner, on the final database, with the kit's Liberty of that corner alone, the SPEF of the final layout and propagated clocks. With both corners in one session the fast model would take the slow clock-to-output. The session reads the functional SDC without its ``set_driving_cell`` lines, because a port driver would count into every arc, and the chip's own driver would then be counted twice. ``write_timing_model`` sets the port delays, port loads and derates aside, so the model holds the block alone:

* setup and hold of each input against its clock, one value each for a rising and a falling input,
* clock-to-output of each output as a table over the load,
* the minimum and maximum insertion delay of each clock as its clock tree path,
* ``VDD`` and ``VSS`` as ``pg_pin`` groups with a voltage map, and the outline (46,240 um2) as its area.

``write_timing_model`` gives the supplies as signal inputs and writes the area of the cells without its semicolon. The views script rewrites those two items afterwards.

The model has no OCV derate, and the chip applies its own. It has no arc on ``scan_en`` (held low in this mode), on ``ahb_htrans[0]`` (not read) or on ``mac_tx_tkeep`` (all ones on every beat). There is no model of the ``shift`` mode, which the chip times on the netlist with the SPEF and the shift-mode SDC. The SRAM paths inside rest on the kit's typical-only SRAM view, which serves both corners, and every arc that passes an SRAM is an estimate.

Accuracy
~~~~~~~~

``make views-check`` times the netlist on its SPEF at each corner under the model's own conditions and compares the result with the model, for a data bit, the valid and the flow control of each interface. Setup, hold and insertion delay agree to 0.1 ps, and so does the clock-to-output of each output without an outside load. The values below hold for both, worst of rise and fall.

==================== =========== ============= =============
Port                 Check       SS (ps)       FF (ps)
==================== =========== ============= =============
``mac_rx_tdata[0]``  setup, hold -277.4, 312.1 -168.6, 189.6
``mac_tx_tready``    setup, hold -15.6, 274.8  -11.7, 165.8
``flit_tx_valid``    setup, hold -64.5, 276.0  -44.8, 169.3
``ahb_hsel``         setup, hold -129.6, 336.3 -72.4, 191.6
``mac_tx_tdata[0]``  output      563.0         332.9
``flit_rx_data[63]`` output      548.3         321.2
``tag_retire_valid`` output      516.6         310.5
``ahb_hrdata[0]``    output      587.7         323.3
==================== =========== ============= =============

The models and the flat timing part once an outside load is added. At the SDC's 10 fF the models' clock-to-output reads early on every compared output.

==================== =============== ============ =============== ============
Port                 SS Liberty (ps) SS flat (ps) FF Liberty (ps) FF flat (ps)
==================== =============== ============ =============== ============
``mac_tx_tdata[0]``  588.5           598.8        344.4           358.5
``mac_tx_tvalid``    605.6           616.8        353.9           368.8
``flit_rx_data[63]`` 573.7           579.2        332.8           339.3
``tag_retire_valid`` 542.1           554.1        322.0           338.9
``ahb_hrdata[0]``    613.3           616.7        334.9           339.4
``flit_tx_credit``   584.6           622.0        375.2           416.1
==================== =============== ============ =============== ============

``write_timing_model`` times each output with the block's own load alone and adds the outside load through the output buffer's delay table. That leaves out how the outside load slows the block's long output wires (on run K, 108 ps from the output buffer to ``mac_tx_tdata[0]`` at SS). On the ten compared outputs of the release build's views the models read 3.4 ps to 37.4 ps early at SS and 4.5 ps to 40.8 ps early at FF, ``flit_tx_credit`` the most (run N's views: 3.5 to 23.5 ps and 4.7 to 30.3 ps). The chip should time its paths from the block's outputs with that margin, or on the netlist and its SPEF.

Views
-----

``make finish`` writes the layout, and ``make views`` writes the other views from the final database into ``build/lse_slice/views/``. ``make views-check`` reads every view back with the tool that consumes it and fails where one does not load or is incomplete.

======================= ================================= =====================================================
View                    Made by                           Read back by ``make views-check``
======================= ================================= =====================================================
``6_final.gds``         KLayout stream of the final DEF   not read back here, but by the sign-off run's DRC
                        with the kit's cell GDS           and LVS (the SRAMs are empty cells, since the kit
                                                          has abstracts only)
``lse_slice.lef``       ``write_abstract_lef``, with the  OpenROAD with the kit's LEFs: the macro, a pin of the
                        keep-out cut out below M6         same direction on the edge for every netlist port,
                                                          ``VDD`` and ``VSS`` on M9, obstructions on M1 to M9,
                                                          and the keep-out clear below M6
``lse_slice.v``         ``write_verilog``                 OpenSTA: linked with the kit's Liberty, no connected
                                                          cell without Liberty
``lse_slice.spef``      ``extract_parasitics`` with the   OpenSTA: every net with a load annotated
                        kit's extraction rules
``lse_slice.func.sdc``  ``write_sdc``, functional session OpenSTA: loads without a warning, and ``check_setup``
                                                          finds no unclocked register, unconstrained endpoint
                                                          or loop
``lse_slice.shift.sdc`` ``write_sdc``, shift-mode session OpenSTA: loads without a warning, and ``check_setup``
                                                          finds no unclocked register or loop
``lse_slice_ss.lib``    ``write_timing_model``, one       OpenSTA: the cell with every netlist port, the
                        session a corner                  supplies as pg pins, every arc that the flat timing
                                                          finds, and the values compared above
``lse_slice_ff.lib``    the same                          the same
======================= ================================= =====================================================

The netlist has 287,022 instances, 191,310 of them fill, tap and decap cells without Liberty, and no supply ports. The SPEF has no entry for 16 nets that have a driver and no load, which are the unread input ``ahb_htrans[0]`` and the outputs of 15 buffers in ``u_replay.u_read_tags`` that drive ``bank_reset[1]`` to ``bank_reset[15]`` into nothing. The SDC of each mode refers to internal register pins for its budgets. It serves the netlist and not the Liberty model. Both SDCs are written by ``write_sdc`` because the project's own SDC calls a helper of the sign-off installation to find the mean clock arrival, which the chip team may not have.

The views check takes the views folder, the corner and the mode from ``VIEW_DIR``, ``VIEW_CORNER`` and ``VIEW_MODE``, and ``make views-check VIEW_CHECK_DIR=...`` points it at a copy of the views. The target runs these sessions, and FF as well::

    env VIEW_DIR=build/lse_slice/views openroad -exit -no_init flow/lse_slice/views_check.tcl
    env VIEW_DIR=build/lse_slice/views VIEW_CORNER=SS sta -no_init -no_splash -exit flow/lse_slice/views_check.tcl
    env VIEW_DIR=build/lse_slice/views VIEW_CORNER=SS VIEW_MODE=shift sta -no_init -no_splash -exit flow/lse_slice/views_check.tcl

For run N's views, with the SS and FF models written side by side beside the sign-off run, writing them took 7 minutes and ``make views-check`` 10 more. The model is read in an OpenSTA session of its own, started by the corner's session, because its cell has the name of the netlist's top module.

Cell list
---------

The fab's list is built from the installed libraries at build time, and it only removes cells. ``flow/cells/cell_list.py`` reads the SS Liberty of the five families in every flavour and the cell LEFs of the kit. It removes every logic cell below x1 drive, every AOI or OAI cell with more than six inputs and every SLVT sequential cell, and it keeps the physical cells of the LEFs::

    python3 flow/cells/cell_list.py --platform $FLOW_HOME/platforms/asap7 --out build/cells

It writes ``dont_use.txt`` (the removed cells, read by synthesis and every layout stage), ``removed.tsv`` (each removed cell with its rule) and ``allowed.txt`` (each kept cell with its flavour and kind). On the installed kit it reads 20 libraries, keeps 565 cells and removes 277 (244 below x1, 32 AOI or OAI cells over six inputs and 33 SLVT sequential cells). ``make cells`` runs it when a library or the script changes.

``flow/cells/cell_report.tcl`` holds a netlist or a database to the list. It counts the instances that are not on the list (limit 0) and the SLVT share of the logic instances (limit 35%), and it fails on either::

    make cells-report CELLS_REPORT_INPUT=build/lse_slice/6_final.odb
    env CELL_REPORT_INPUT=build/lse_slice/views/lse_slice.v CELL_LIST=build/cells/allowed.txt \
      PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -exit -no_init flow/cells/cell_report.tcl

On run N's final database it finds no unlisted instance and an SLVT share of 9.4% of 95,814 instances. ``make check-cells-selftest`` shows that it fails on a netlist with a removed cell and on one with too much SLVT.

Known limits
------------

* The release build's layout is SIGNOFF PASS in ``make signoff`` of ``eca1801`` (its stages to the detailed route are those of a clean clone of ``ec974d9``, kept by their input hashes when the ECO stage was fixed and run again; one uninterrupted run from an empty build has not been made). The block was signed off on run N's layout before: the whole sign-off run on it after the ECO of ``4e5649f`` is SIGNOFF PASS (setup +7.9 ps at SS, hold +3.4 ps at FF, worst slew 317.6 ps against 320 ps, every port register within 32.8 ps of its clock's mean, every clock pin within 44.7 ps of slew). Run N was built stage by stage over several commits; a clean rebuild from an empty build, which the release needs, gives a new global route (not repeatable here) and so its own figures. The mean insertion of ``clk_core`` is 431.1, 315.0 and 249.5 ps at SS, TT and FF (``clk_ahb`` 466.6, 336.0 and 259.9 ps).
* Receive accepts data frames in order only, and the window memory holds the highest accepted number without the 64-frame bitmap of the original requirement. In-order acceptance keeps the writes of one peer in order, and the highest accepted number alone tells a duplicate from a new frame (*lse_slice specification*, section Sequence and window). The cost is that a lost frame makes its peer wait a retry timeout, ``RETRY_TIMEOUT`` x 64 cycles (4,096 at the reset value), while the later frames are discarded and resent in order (*Design review*, V14).
* Acknowledgement-only frames are encrypted one at a time in one scratch replay entry. With about 40 quiet peers owed an acknowledgement at once, the last one can wait longer than the reset value of the retry timeout, and the peer at the other end then resends frames that did arrive, each resend counting toward its ``RETRY_LIMIT`` (*Design review*, V13). The review's case amounts to about 100 cycles for each acknowledgement-only frame (40 peers against 4,096 cycles). A chip that expects many quiet peers should set ``RETRY_TIMEOUT`` x 64 above about 100 cycles for each of them, on top of the rule in *Interface of lse_slice* (2 x ``ACK_DELAY`` plus the round trip of the link). No fix or test covers this yet.
* The sign-off configuration charges 3.0 mW to every 256x128 macro and 1.5 mW to the 256x64 macro (19.5 mW in all), while the requirement gives 3.0 mW only to the three round-key stores and 1.5 mW to the other four macros (15.0 mW). The IR figures use the configured charge, which is the more severe.
* The kit's SRAM views are typical only. Every path through an SRAM is derated by 10% in the block's SDC and stays an estimate, and so do the SRAM arcs inside both Liberty models, the power (39.7 mW of the 65.45 mW are SRAM) and the IR drop.
* The Liberty models cover the functional mode only, and their clock-to-output reads up to 37.4 ps early at SS and 40.8 ps early at FF at a 10 fF load on the release build's views (see Accuracy).
