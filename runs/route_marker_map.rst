Router markers of run J against placement density; SRAM clock buffers and cell padding (run K)
=============================================================================================

Run J's detailed route stopped after two iterations with 7,846 markers (``runs/route_first_pass.rst``). The marker file was read against the placed cells of the repaired global-route database, in squares of 10 x 10 um, with the project's own script::

    CELLS_DB=build/lse_slice/5_1_global_route.odb CELLS_TSV=cells.tsv openroad -exit -no_init flow/analysis/dump_cells.tcl
    python3 flow/analysis/marker_map.py cells.tsv build/lse_slice/reports/5_route_drc.rpt

Its lines for run J::

    cells 108225, markers 7846, hold buffers 9510, squares of 10 um
    cell density   squares   markers   markers/square
    0.3-0.4           17       150        8.8
    0.4-0.5           29       638       22.0
    0.5-0.6           70      2265       32.4
    0.6-0.7           92      2199       23.9
    0.7-0.8           31      1582       51.0
    0.8-0.9            7       665       95.0
    0.9-1.0            3       288       96.0
    squares with most markers (x y um: markers, density, hold buffers, units, marker kinds)
      130    70:  401  0.57   255  {'u_replay': 223, ...}  {'Lef58EolKeepOut M4': 76, 'Lef58EolKeepOut M3': 47}
      130    90:  214  0.60   260  {'u_replay': 205, 'u_ghash': 24}  {'Lef58EolKeepOut M4': 49, 'Lef58EolKeepOut M3': 22}
       30    80:  210  0.81   168  {'u_regs': 266, 'u_sequence': 73}  {'Lef58EolKeepOut M2': 47, 'Metal Spacing M3': 31}
       30    90:  190  0.82   187  {'u_regs': 308, 'u_deframer': 32}  {'Metal Spacing M3': 29, 'Lef58EolKeepOut M2': 25}

Diagnosis
---------

- Markers per square rise with the cells' density, from 9 at 0.3 to 95 above 0.8. The placement density target is 0.62, yet ten squares reached 0.8 to 0.95: those cells came after global placement, in the repairs.
- The repairs had added 9,510 hold buffers, a tenth of all cells. The squares with most markers hold 170 to 330 of them each. Followed to their last load, 927 hold buffers end on the write-data inputs of the replay buffers' SRAMs and 353 on the receive window's; most of the others end on gates a few levels ahead of SRAM inputs.
- The SRAM clock is the cause. The clock stage hung each SRAM clock pin (25 fF) on the nearest leaf net of the register tree, at the far end of that leaf's wire. On the repaired global-route database at FF the replay buffer's clock pin came 87 ps after its leaf buffer, with a slew of 197 ps::

      10   50.11   16.14   28.34  286.50 ^ clkbuf_leaf_226_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
                  196.90   86.81  373.31 ^ u_replay.u_buffer_hi.u_ram/clk (fakeram_256x128)

  against 219 ps for the earliest register (154 ps of skew, the SRAM the latest sink of ``clk_core``). With 50 ps of hold on every SRAM input, each write-data path needed five to seven hold buffers, which then cost setup: the worst extracted path of run J was ``u_replay.u_buffer_lo.u_ram/wd_in[95]`` through its hold buffers.
- 1,387 of the markers (18%) lie in the five micrometres in front of the replay buffers' pin edge (x 130 to 135 um), mostly end-of-line keep-out on M3 and M4, where those hold buffers crowd the SRAM pins.
- Elsewhere the cells abut: nothing in the flow kept a site between them, and end-of-line keep-out on M2 between neighbouring cells' pin access was the largest class of markers after the first iteration (9,015 of 37,068).

Fixes in run K
--------------

- Clock stage: each SRAM gets a BUFx12 of its own beside its clock pin. The stage reads the tree's arrivals after the tree is built, and drives that buffer from the net of the tree, on the way up from the nearest leaf, whose buffer arrives at least 25 ps before the median register of the SRAM's clock (``flow/lse_slice/clock.tcl``).
- Placement: every cell keeps one site free on each side, in global placement (``-pad_left``, ``-pad_right``) and in every legalisation (``set_placement_padding``, set again by each stage, since the database does not keep it).

Run K (commit ``0bfb80f``, run J's synthesized netlist and floorplan)
---------------------------------------------------------------------

The clock stage's own lines: every SRAM buffer hangs on a third-level net of ``clk_core_regs`` (one on a fifth-level net), and at SS with placement parasitics::

    clock: u_replay.u_buffer_hi.u_ram behind clknet_3_3_0_clk_core_regs, a tree net of clk_core (buffer arrival 436.2 ps, registers' median 497.9 ps)
    clock: u_ring.g_unit\[0\].u_round.u_key_store.u_ram behind clknet_5_24_0_clk_core_regs, a tree net of clk_core (buffer arrival 464.5 ps, registers' median 497.9 ps)
    clock: u_replay.u_buffer_hi.u_ram clock pin arrival 535.8 ps, slew 30.2 ps
    clock: u_ring.g_unit\[0\].u_round.u_key_store.u_ram clock pin arrival 552.7 ps, slew 30.0 ps
    clock: u_sequence.u_tx_state.u_ram clock pin arrival 495.0 ps, slew 28.6 ps

The SRAM clock pins now come 0 to 55 ps after the registers' median, against about 95 ps in run J, with a slew of 30 ps in place of 200. The wire from the third-level buffer to the SRAM's buffer takes more than the 25 ps the stage allows for, so the SRAMs still come after the median, not before it.

================================== ================= =================
Figure (repaired global route)     run J             run K
================================== ================= =================
hold buffers                       9,510             6,047
  ending on SRAM write-data pins   1,280 (replay,    552 (replay,
                                   receive window)   receive window)
densest 10 um square               0.95              0.77
squares above 0.7                  41                4
cells                              101,196           97,740
setup WNS / TNS                    -17.8 / -18.2 ps  -14.4 / -18.8 ps
hold WNS                           +9.5 ps           +4.7 ps
global-route overflow              none              none
M2 / M3 usage                      38% / 48%         42% / 55%
================================== ================= =================

At placement the padding costs wire: run K's placed WNS is -346.3 ps against -232.2 ps (before the tree and timing repair), and -87.0 ps after the tree and repair against -69.3 ps, now at logic paths of ``u_sequence`` (the receive capture gate's enable, ``number_exhausted``) rather than at SRAM inputs. Repair at global route brings both runs to within 18 ps.

Detailed route of run K
~~~~~~~~~~~~~~~~~~~~~~~

Fourteen threads (``make route FLOW_THREADS=14``), no iteration limit. The router's own counts after each iteration, against run J (first run on eight threads for iteration 0, then twelve)::

    [INFO DRT-0199]   Number of violations = 31039.
    [INFO DRT-0267] cpu time = 11:28:33, elapsed time = 00:51:46, memory = 35793.33 (MB), peak = 38733.72 (MB)
    [INFO DRT-0199]   Number of violations = 4351.
    [INFO DRT-0267] cpu time = 15:58:09, elapsed time = 01:11:36, memory = 39577.52 (MB), peak = 43426.93 (MB)
    [INFO DRT-0199]   Number of violations = 3001.
    [INFO DRT-0267] cpu time = 10:48:37, elapsed time = 00:49:42, memory = 39388.84 (MB), peak = 43747.29 (MB)
    [INFO DRT-0199]   Number of violations = 127.
    [INFO DRT-0267] cpu time = 06:36:05, elapsed time = 00:31:24, memory = 39388.85 (MB), peak = 43747.29 (MB)
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M3
    Metal Spacing        6

=========== ============== ============== ================
iteration   run J markers  run K markers  run K time
=========== ============== ============== ================
0           37,068         31,039         52 min
1           7,846          4,351          72 min
2           (stopped)      3,001          50 min
3                          127            31 min
4 to 7                     33, 7, 6, 6    7, 1, 1, 1 min
8                          0              17 min
=========== ============== ============== ================

Iterations 0 to 2 take up every wire (the router's strategy), so they cost the same whatever the count; from iteration 3 on only the places with markers are routed again. Six metal-spacing markers on M3 were left after iteration 7; the router's first "stubborn tiles" pass (iteration 8, 17 minutes) cleared them::

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
        Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 51:10:58, elapsed time = 03:59:26, memory = 39329.23 (MB), peak = 43747.29 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The whole route stage (global route, repair, detailed route) took 4 h 12 min (``route: done in 15114 s``), the detailed router 3 h 59 min on fourteen threads with a peak of 43.7 GB of the machine's 47 GB. No marker is left and the router's antenna check finds nothing.

Extracted timing of run K before repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco ECO_REPAIR=0`` extracts the routed layout with the kit's rules, reads the SPEF for each corner (SS and FF in one session) and repairs nothing::

    stage 5_4_eco_before
    setup_wns_ps -17.8
    setup_tns_ps -142.5
    hold_wns_ps -0.6
    u_sequence.u_rx_capture_gate.u_icg/ENA (ICGx2_ASAP7_75t_R) 1148.55 1166.39  -17.84 (VIOLATED)
    u_replay.u_read_tags.bank_hit[13]_reg/D (SDFHx1_ASAP7_75t_L) 1459.56 1476.27  -16.70 (VIOLATED)
    u_replay.u_read_tags.g_tag[133].u_gate.u_icg/ENA (ICGx2_ASAP7_75t_R) 1228.29 1244.27  -15.97 (VIOLATED)

Run J's dirty layout read -85.9 ps, -445.0 ps and -3.9 ps the same way; its worst path, the replay buffer's write data behind hold buffers, is no longer among the misses. The ECO with repair was not run on this layout before the sign-off run, so that the whole run could be made on the routed layout as it stands.
