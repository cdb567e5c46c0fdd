Trial layout of 1eea48e
=======================

The RTL of ``1eea48e`` frees an acknowledged entry whose frame is picked but not offered, and frees at the retry limit the entries that wait to be numbered. Its close queue keeps a peer and a cancel bit in each place. A scratch clone of ``1eea48e`` with the clock stage of ``704bae6`` was built through the detailed route to see what the change costs in timing and in the router, before a clean build. Synthesis, placement and the clock stage ran under ``make cts``; the three route passes ran by hand on the same scripts, the detailed route on fourteen threads while other runs shared the machine, so its times are not the flow's.

Synthesis gave 90,643 cells, 1,993 more than ``d9f8757``. The replay unit grew by 1,712 cells and 336 flops (24,707 cells), for the peers and cancel bits of the close queue, the queued flag of each entry and the reserved-entry count.

=================================== ======== ========= ========= =======
Database                            WNS (ps) TNS (ps)  hold (ps) cells
=================================== ======== ========= ========= =======
3_place                             -367.7   -311418.7 +21.3     93,027
4_2 clock stage                     -76.6    -883.6    +7.6      99,936
5_1 global route, before repair     -70.0    -7496.8   -3.2      100,084
5_2 global route, repaired          -20.7    -21.3     -19.1     100,602
=================================== ======== ========= ========= =======

- The clock stage moved 111 leaf buffers to their sinks. The route stage split 3 leaves on the first global route, and the repaired global route has a worst clock pin slew of 60.2 ps at SS (``u_framer.g_context[0].slot_q[0]_reg/CLK``, one pin over 60 ps). Sign-off judges 60 ps at TT.
- The worst setup endpoint at the clock stage and at the repaired global route is the enable of the ring's inject clock gate (``u_ring.u_inject_gate.u_icg/ENA``, -20.7 ps). The replay unit's ``close_peer``, the worst endpoint of ``d9f8757``, no longer appears among them.
- Hold at the repaired global route is -19.1 ps at FF (TNS -179.9 ps), on ``u_ring.rx_stream_data[11]`` to ``u_deframer.write_data[11]``, with 69 ps between launch and capture clocks. Hold repair put in 301 buffers for 279 endpoints before the last electrical repair and legalisation. The ECO stage repairs hold on extracted wires, and its figure decides.
- The global route has no overflow (1,312,881 um).

The detailed route ended with no marker in 3 h 08 min 36 s (peak 32.4 GB), beside a CI run and an ECO rerun for its first two hours. Markers by iteration: 27,039, 2,738, 1,295, 63, 9, 8, 8 and 0 (stubborn tiles, seventh). Wire 1,097,830 um, 1,131,754 vias. The ECO stage, finish and a sign-off run were not made on this trial; clock slew, port skew and hold after the ECO are therefore not known for the current RTL.
