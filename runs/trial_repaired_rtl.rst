Clock stage of the repaired RTL
===============================

The RTL repairs merged at ``7e9f88e`` (retry limit, read-tag retire, short-frame verdict, credit wait of a dropped response, acknowledgement-only send) were taken through synthesis, placement and the clock stage in a fresh clone with an empty build folder (``make cts FLOW_THREADS=8``), to judge their timing before a whole layout.

=================== ============ ============
Figure              run N        ``7e9f88e``
=================== ============ ============
synthesized cells   86,040       88,719
placed utilization  51.8%        52.4%
4_2 clock stage WNS -68.1 ps     -152.0 ps
4_2 clock stage TNS -258.2 ps    -4,079.5 ps
4_2 cells           95,025       97,596
=================== ============ ============

Stage times were 175 s for synthesis, 52 s for the floorplan, 217 s for placement and 1,036 s for the clock stage. The worst endpoints after the clock stage's own repair, at the slow corner::

    u_deframer.flit_rx_valid_reg/D (SDFHx1_ASAP7_75t_L) 1374.52 1526.55 -152.03 (VIOLATED)
    u_deframer.tag_retire_valid_reg/D (SDFHx1_ASAP7_75t_L) 1371.31 1500.80 -129.49 (VIOLATED)
    u_deframer.response_judged_reg/D (SDFHx1_ASAP7_75t_L) 1374.49 1493.77 -119.28 (VIOLATED)
    u_framer.number_cancel_reg/D (SDFHx1_ASAP7_75t_L) 1423.22 1537.58 -114.36 (VIOLATED)
    u_replay.u_buffer_lo.u_ram/addr_in[5] (fakeram_256x128) 1317.24 1419.14 -101.89 (VIOLATED)
    u_sequence.ack_exhausted_reg/D (SDFHx1_ASAP7_75t_L) 1353.25 1443.95 -90.70 (VIOLATED)

The first three start at the ``flit_tx_`` input ports. The read-response judgement took the port's request into the deframer's first-beat, retire and judgement flops through seven levels, after the 500 ps input budget, and broke the rule that every input from a 350 ps or 500 ps port is registered at the port. The framer's ``number_cancel`` followed the close queue's 32:1 select and a 27:1 select of the entry state (about 20 levels). The replay buffer's address and the sequence unit's ``ack_exhausted`` gained select and decode levels from the retry-limit cancel and the peer-update report. The ring's ``stage_state`` endpoints (-56 ps) were there before and are repaired later in the flow.

The deframer now registers the ``flit_tx_`` request at the port and gates ``flit_rx_valid`` and ``tag_retire_valid`` at the output with the judgement of the first-beat cycle. The replay unit keeps the close queue's head in registers, the framer qualifies its tag write from a register, and the sequence unit compares the command and memory words for exhaustion before the select. The same steps on ``49f3e82`` (fresh clone, ``make cts FLOW_THREADS=8``) gave:

=================== ============ ============
Figure              ``7e9f88e``  ``49f3e82``
=================== ============ ============
synthesized cells   88,719       88,682
3_place WNS         -474.5 ps    -310.1 ps
4_2 clock stage WNS -152.0 ps    -94.5 ps
4_2 clock stage TNS -4,079.5 ps  -1,129.5 ps
4_2 hold            +8.8 ps      +6.5 ps
4_2 cells           97,596       97,061
=================== ============ ============

The port paths and the framer's ``number_cancel`` left the list, and the replay buffer's address is no longer among the worst ten. ``u_sequence.ack_exhausted_reg/D`` still misses by 94.5 ps, so the change to its compare did not shorten the path that binds. The other endpoints are clock-gate enables and state registers between -56 and -21 ps, of the kind that the flow repaired at global route in earlier runs::

    u_sequence.ack_exhausted_reg/D (SDFHx1_ASAP7_75t_L) 1353.40 1447.94  -94.53 (VIOLATED)
    u_ring.u_inject_gate.u_icg/ENA (ICGx2_ASAP7_75t_R) 1209.91 1265.56  -55.65 (VIOLATED)
    u_replay.u_flit_port_gate.u_icg/ENA (ICGx2_ASAP7_75t_R) 1208.55 1255.93  -47.37 (VIOLATED)

Neither database went past the clock stage. The global route, the detailed route, the ECO stage and a sign-off of ``49f3e82`` have not been run.
