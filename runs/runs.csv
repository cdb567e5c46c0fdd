run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,commit
place_a_168x269,3_place,-779.9,-1455252.9,17.9,,,,52.6,94509,uncommitted
place_b_169x270,3_place,-716.1,-1882717.1,26.3,,,,52.3,95606,uncommitted
place_c_169x270,3_place,-527.8,-1230472.6,26.0,,,14225.0,52.7,95622,uncommitted
cts_c_169x270_tree,4_1_cts_tree,-656.0,-1648052.0,-151.4,,,,54.0,98259,uncommitted
place_d_170x272,3_place,-343.7,-215418.9,34.8,,,,51.0,88126,uncommitted
cts_d_170x272_tree,4_1_cts_tree,-407.5,-413909.4,-173.5,,,,52.6,91373,uncommitted
cts_d_170x272_func,4_2_cts_func,-232.9,-325796.1,-66.7,,,,55.5,109560,uncommitted
cts_d_170x272_shift,4_3_cts_shift,464.7,0.0,10.0,,,,55.6,109637,uncommitted
place_e_170x272,3_place,-461.4,-138245.9,26.5,,,,51.0,88209,uncommitted
cts_e_170x272_tree,4_1_cts_tree,-490.2,-292563.9,-140.3,,,,52.6,91392,uncommitted
cts_e_170x272_func,4_2_cts_func,-259.4,-249033.8,0.3,,,,53.8,98635,uncommitted
cts_e_170x272_shift,4_3_cts_shift,409.6,0.0,10.2,,,,53.8,98652,uncommitted
place_f_170x272,3_place,-453.2,-127672.6,22.6,,,,51.2,87916,uncommitted
cts_f_170x272_tree,4_1_cts_tree,-461.6,-235449.2,-112.4,,,,52.8,91145,uncommitted
cts_f_170x272_func,4_2_cts_func,-278.0,-112355.8,8.3,,,,54.0,98829,uncommitted
cts_f_170x272_shift,4_3_cts_shift,482.3,0.0,10.2,,,,54.0,98851,uncommitted
place_g_170x272,3_place,-285.0,-82024.5,32.0,,,,51.4,87702,uncommitted
place_h_170x272,3_place,-220.9,-109498.6,34.5,,,,51.7,88045,uncommitted
cts_h_170x272_tree,4_1_cts_tree,-463.9,-213259.9,-153.6,,,,53.3,91367,uncommitted
cts_h_170x272_func,4_2_cts_func,-264.3,-63756.1,8.1,,,,54.5,98793,uncommitted
cts_h_170x272_shift,4_3_cts_shift,347.2,0.0,10.3,,,,54.5,98811,uncommitted
route_h_170x272_global,5_1_global_route,-294.5,-80976.4,-19.6,0,,,54.5,98811,uncommitted
route_h_170x272_repaired,5_2_global_route,-30.7,-54.6,4.5,0,,,54.6,99291,uncommitted
route_h_170x272_detail,5_3_route (stopped: DRT-0255),,,,0,,,,99291,uncommitted
place_i_170x272,3_place,-232.2,-61990.6,30.2,,,,51.8,88307,uncommitted
cts_i_170x272_tree,4_1_cts_tree,-315.3,-120503.9,-146.4,,,,53.4,91598,uncommitted
cts_i_170x272_func,4_2_cts_func,-5.3,-14.3,9.2,,,,54.6,98812,uncommitted
cts_i_170x272_shift,4_3_cts_shift,467.6,0.0,10.1,,,,54.6,98830,uncommitted
route_i_170x272_global,5_1_global_route,-81.0,-1961.1,-2.1,0,,,54.6,98830,uncommitted
route_i_170x272_repaired,5_2_global_route,-0.5,-0.5,9.9,0,,,54.6,99175,uncommitted
route_i_170x272_detail,5_3_route (stopped: SRAM clocks behind gates),,,,0,,,,99175,6153507
cts_j_170x272_tree,4_1_cts_tree,-315.3,-119876.2,-146.4,,,,53.4,91598,c30c7c8
cts_j_170x272_func,4_2_cts_func,-69.3,-787.3,9.2,,,,54.9,100673,c30c7c8
cts_j_170x272_shift,4_3_cts_shift,464.9,0.0,10.1,,,,54.9,100691,c30c7c8
route_j_170x272_global,5_1_global_route,-160.4,-5204.7,-31.2,0,,,54.9,100691,c30c7c8
route_j_170x272_repaired,5_2_global_route,-17.8,-18.2,9.5,0,,,55.0,101196,c30c7c8
route_j_170x272_detail,5_3_route (2 iterations: ROUTE_END_ITER=1),,,,0,7846,,55.0,101196,a0e1dda
eco_j_170x272_report,5_4_eco (extracted; routing not clean),-85.9,-445.0,-3.9,0,7846,,55.0,101196,e61383e
place_k_170x272,3_place,-346.3,-124555.6,26.6,,,,51.8,88306,0bfb80f
cts_k_170x272_tree,4_1_cts_tree,-457.8,-244435.1,-91.4,,,,53.4,91644,0bfb80f
cts_k_170x272_func,4_2_cts_func,-87.0,-1238.6,8.6,,,,54.4,97400,0bfb80f
cts_k_170x272_shift,4_3_cts_shift,388.5,0.0,10.3,,,,54.4,97427,0bfb80f
route_k_170x272_global,5_1_global_route,-123.1,-15176.0,-2.8,0,,,54.4,97427,0bfb80f
route_k_170x272_repaired,5_2_global_route,-14.4,-18.8,4.7,0,,,54.4,97740,0bfb80f
route_k_170x272_detail,5_3_route (9 iterations),,,,0,0,,54.4,97740,0bfb80f
eco_k_170x272_report,5_4_eco (extracted; no repair),-17.8,-142.5,-0.6,0,0,,54.4,97740,246311f
eco_k2_170x272_repair,5_eco func and shift repair (repair's own figures; detailed route stopped at DRT-1231 in its first iteration),-12.6,-12.6,10.0,,5543,,,,af8c21d
eco_k3_170x272_report,5_4_eco (extracted; no repair; router patches kept),-17.8,-142.5,-0.6,0,0,,54.4,97740,af8c21d
signoff_k_170x272_stale,6_final whole sign-off run (drc and lvs failed only on pending rows that nothing failed under any more),-17.8,-142.5,-203.1,0,0,15312,54.4,97740,c6e9724
signoff_k_170x272,6_final whole sign-off run (slack clocks electrical open; drc lvs routing pass),-17.8,-142.5,-203.1,0,0,15312,54.4,97740,c6e9724
place_l_170x272,3_place (AHB band; density 0.55; RTL of 784988a),-395.4,-197964.6,16.7,,,,51.7,88506,96360f7
cts_l1_170x272_func,4_2_cts_func (chains before early clock gates; AHB root chain),-146.0,-2922.3,7.5,,,,54.2,97130,uncommitted
cts_l1_170x272_shift,4_3_cts_shift (clock gates' fall arc without condition),401.0,0.0,10.0,,,,54.3,97225,uncommitted
cts_l2_170x272_tree,4_1_cts_tree (ungated chain check; no buffer out),-504.3,-368650.3,-107.7,,,,53.4,91831,uncommitted
cts_l2_170x272_func,4_2_cts_func,-146.0,-2548.1,7.3,,,,54.3,97710,uncommitted
cts_l2_170x272_shift,4_3_cts_shift,401.0,0.0,9.9,,,,54.4,97929,uncommitted
cts_l3_170x272_func,4_2_cts_func (SRAM taps with 75 ps; shift pass stopped),-164.5,-2913.1,7.1,,,,54.1,96335,uncommitted
cts_l4_170x272_tree,4_1_cts_tree (late leaves moved),-513.0,-396300.2,-109.6,,,,53.4,91831,1db3736
cts_l4_170x272_func,4_2_cts_func,-133.0,-2405.0,7.1,,,,54.1,96246,1db3736
cts_l4_170x272_shift,4_3_cts_shift,401.0,0.0,10.0,,,,54.1,96460,1db3736
place_m_170x272,3_place (RTL of 70c103a),-445.5,-282777.8,17.0,,,,51.8,88539,e2751ab
cts_m_170x272_tree,4_1_cts_tree (func repair then crashed in repair_design: segmentation fault),-521.1,-416650.4,-89.7,,,,53.5,91890,e2751ab
eco_k4_170x272_func,5_eco func pass on run K (2 delay buffers out; repair's own figures),2.8,0.0,10.0,,,,,,e2751ab
eco_k4_170x272_route,5_eco detailed route (stopped at DRT-1231 after 61 min of the first iteration; 44 GB),,,,,2824,,,,e2751ab
cts_m_170x272_func,4_2_cts_func (repairs in a session of their own),-152.1,-9105.7,9.6,,,,54.1,95647,08eb5dd
cts_m_170x272_shift,4_3_cts_shift,373.4,0.0,10.0,,,,54.1,95806,08eb5dd
route_m_170x272_global,5_1_global_route,-140.3,-14184.5,-3.7,0,,,54.1,95806,08eb5dd
route_m_170x272_repaired,5_2_global_route,-17.7,-35.8,9.4,0,,,54.2,96140,08eb5dd
route_m_170x272_detail,5_3_route iteration 0 of 12 threads (stopped in iteration 1 to land; 58 min; 38.0 GB),,,,0,29639,,54.2,96140,08eb5dd
cts_m_trial_a_func,4_2_cts_func on run M's placement (late leaves to the whole ungated tree; tree held in repair),-152.0,-1360.5,9.4,,,,54.0,95080,uncommitted
cts_m_trial_c_func,4_2_cts_func on run M's placement (A with isolating buffer; far sinks; leaves over 40 ps split),-157.4,-7041.1,7.4,,,,54.0,95181,uncommitted
cts_m_trial_d_func,4_2_cts_func on run M's placement (C with split buffers re-centred; three rounds),-168.9,-7706.9,6.4,,,,54.1,95290,576eac7
cts_m_trial_d_shift,4_3_cts_shift on run M's placement,337.4,0.0,10.0,,,,54.1,95382,576eac7
place_m_trial_e,3_place on run M's floorplan with every synthesis buffer removed (rejected),-828.1,-819193.7,31.5,,,,52.4,85470,uncommitted
cts_m_trial_e_func,4_2_cts_func setup repair of trial E (stopped before hold repair; rejected),-470.6,-24367.9,,,,,,,uncommitted
cts_m_trial_f_func,4_2_cts_func on D's tree with 212 buffers of the worst paths taken out before repair (not adopted),-156.4,-7935.3,6.4,,,,54.1,95218,uncommitted
route_m_170x272_detail_full,5_3_route (12 threads; 4 h 33 min; 43.0 GB peak; 0 markers after the 7th iteration),,,,0,0,,54.2,96140,08eb5dd
signoff_m,whole sign-off run of run M's final layout (SIGNOFF FAIL: slack and electrical failed; clocks open),-41.5,-398.3,-3.6,0,0,15201.7,54.2,96140,ce4f5d3
drx_m_base,5_3_route first iteration to 30% on run M's global route (7 threads; 11:05; 6269 markers; 27.5 GB),,,,0,6269,,,,uncommitted
drx_m_a1,5_3_route first iteration to 30% with M2/M3 adjustments 0.65/0.5 (7 threads; 10:31; 5215 markers; 27.7 GB),,,,0,5215,,,,uncommitted
drx_m_a3,5_3_route first iteration to 30% with A1 and V1 rail cuts every 0.54 um (7 threads; 8:31; 5215 markers; 18.1 GB),,,,0,5215,,,,4219d14
cts_m_trial_g1,4_2_cts_func with buffer trees on failing paths taken out (1068 buffers; core reset among them),-102.7,-626.3,6.4,,,,54.2,94731,uncommitted
cts_m_trial_g2,4_2_cts_func as G1 with trees over 150 buffers kept (861 buffers),-68.1,-329.0,6.4,,,,54.1,94867,uncommitted
cts_m_trial_g3,4_2_cts_func as G2 with ten paths per endpoint (474 buffers; adopted),-68.1,-258.2,6.4,,,,54.1,95025,d976e9e
cts_m_trial_g4,4_2_cts_func as G2 twice before repair (1258 buffers; rejected),-72.0,-1651.9,6.4,,,,54.1,94786,uncommitted
cts_n_170x272,4_2_cts_func (run N: flow of d976e9e from the floorplan; synthesis kept),-68.1,-258.2,6.4,,,,54.1,95025,d976e9e
route_n_170x272_global,5_1_global_route before repair (run N),-148.4,-4926.7,-9.7,0,,,54.1,95120,13d13da
route_n_170x272_global_repaired,5_2_global_route_repaired (run N),-9.3,-9.6,-10.1,0,,,54.2,95705,13d13da
route_n_170x272_detail_full,5_3_route (14 threads; 2 h 42 min; 30.8 GB peak; 0 markers after the 7th iteration),,,,0,0,,54.2,95705,13d13da
eco_n_170x272_before,5_4_eco_before on extracted wires of run N's routed layout (ECO_REPAIR=0; no repair),-31.8,-1981.7,-2.1,0,0,,54.2,95705,2742367
signoff_n,whole sign-off run of run N's final layout with no ECO pass (SIGNOFF FAIL: slack and clocks failed on pending rows with nothing under them; electrical open; port-register skew 33.3 ps; clock-pin slew 44.7 ps),-31.8,-1982,-2.1,0,0,15223.3,54.2,95705,cb32bb6
eco_n_a1,ECO with repair (cb32bb6): detailed route stopped by hand after 2 h 4 min (DRT-1231 in iteration 2; 3938 then 2191 markers),2.9,0,10.0,,,,,,cb32bb6
eco_n_a3,ECO with repair (238dbe7; route of the 206 changed nets alone: 2 rounds; 36 min 25 s on 8 threads; 15.2 GB; 0 router markers),2.1,0,3.7,,0,,54.3,95813,238dbe7
signoff_n3,whole sign-off run of run N's final layout after the ECO of 238dbe7 (SIGNOFF FAIL: routing and drc on 29 corner-spacing misses between ECO routes and held nets; slack on pending rows with nothing under them; electrical open with 26 pins over at SS),2.1,0,3.4,0,29,15232,54.3,95813,238dbe7
eco_n_a4,ECO with repair (c30171d; direct slew step on 9 drivers; route stopped in round 3: the corner-spacing test released 141 then 192 held nets; 1326 markers in round 2's first iteration; 21.3 GB),,,,,,,,,c30171d
eco_n_a5,ECO with repair (4e8ac0c/b95d142; rule-exact corner test; 224 nets; 4 rounds routing every net again: 27/11/6/3 corner pairs; stage failed after round 4; 19.5 GB),,,,,,,,,b95d142
eco_n_a6,ECO with repair (4e5649f; 224 nets; routes kept between rounds: 6 rounds; route 40 min 20 s on 14 threads; 18.2 GB; 0 markers; 0 corner pairs; stage 3592 s beside the clean rebuild),7.9,0,3.7,,0,,54.3,95814,4e5649f
signoff_n6,whole sign-off run of run N final layout after the ECO of 4e5649f (SIGNOFF PASS: 28 passed; setup SS +7.9 ps; hold FF +3.4 ps; worst slew 317.6 ps; port-register skew 32.8 ps),7.9,0,3.4,0,0,15232.8,54.3,95814,4e5649f
rebuild_4e5649f_global,5_1_global_route of the clean rebuild of 4e5649f (before repair),-172.6,-3593.7,-6.2,0,,,54.1,95120,4e5649f
rebuild_4e5649f_global_repaired,5_2_global_route_repaired of the clean rebuild of 4e5649f,-10.1,-10.1,-11.3,0,,,54.3,95994,4e5649f
rebuild_4e5649f_detail,5_3_route of the clean rebuild of 4e5649f (14 threads; 3 h 20 min; 31.6 GB peak; 0 markers after the 6th stubborn iteration; shared the machine for its first 2 hours),,,,0,0,,54.3,95994,4e5649f
release_ec974d9_global,5_1_global_route of the release build (clean clone of ec974d9; empty build; before repair; overflow 0),-161.4,-4218.7,-6.5,0,,,54.1,95120,ec974d9
release_ec974d9_global_repaired,5_2_global_route_repaired of the release build (clean clone of ec974d9),-24.7,-24.7,-9.3,0,,,54.2,95646,ec974d9
release_ec974d9_detail,5_3_route of the release build (14 threads on cores 0-13 with nothing beside it; 3 h 17 min 26 s; 30.7 GB peak; 0 markers after the 6th stubborn iteration; route stage 13310 s),98.7,0.0,-60.3,0,0,,54.2,95646,ec974d9
release_ec974d9_eco_before,5_4_eco_before of the release build (extracted wires before repair),-16.1,-51.5,-6.8,,,,54.2,95646,ec974d9
release_ec974d9_eco_failed,ECO stage of ec974d9 on the release build: FAILED in the slew step (a port net driven by a BUFx3 that repair_design had put there; the step took only a BUFx2); fixed in 48d049e,,,,,,,,,ec974d9
release_eco_48d049e,ECO stage of 48d049e on the release build: repair done (16 port drivers upsized; 356 nets to route); FAILED in the ECO route after 8 rounds on one corner pair (a cycle of two nets),,,,,,,,,48d049e
release_eco_676684d,ECO stage of 676684d on the release build: FAILED in the ECO route after 12 rounds on one corner pair (a cycle of five nets),,,,,,,,,676684d
release_eco_eca1801,ECO stage of eca1801 on the release build (356 nets routed in 7 rounds; 0 markers; 0 corner pairs; stage 4898 s on 14 threads),3.4,0.0,2.3,,0,,54.3,95823,eca1801
release_signoff_eca1801,make signoff of the release build with eca1801 (SIGNOFF PASS: 29 passed; setup SS +3.4 ps; hold FF +1.4 ps; port-register skew 29.8 ps; clock-pin slew 55.1 ps; views and own checks pass),3.4,0,1.4,0,0,15233.8,54.3,95823,eca1801
release_signoff_release_eca1801,signoff run --release on the release build's layout (SIGNOFF PASS: 29 passed; 1587 s; same figures),3.4,0,1.4,0,0,15233.8,54.3,95823,eca1801
dr_probe_place,first detailed-route iteration on the release build's placement after a fresh global route (10 min 52 s on 14 threads; 20348 markers),,,,0,20348,,,95575,b993547
dr_probe_place_nopad,placement of the same netlist without cell padding; first detailed-route iteration 10 min 28 s on 14 threads (22221 markers; pin access 4 min 51 s),,,,0,22221,,45.6,95575,uncommitted
dr_probe_cts_rules,first 30% of the detailed router's first iteration on the release build's clock stage: 5 min 12 s with 462 rules; 4 min 11 s with one rule (same 5188 markers); 3 min 56 s with none (3441),,,,0,,,,,b993547
cts_tree_one_rule,clock stage (tree; func; shift) with merge_clock_ndrs on the release build's placement: same reports as the release build's,,,,,,,,,b993547
gr_repaired_one_rule,route stage split and global passes on that clock stage (one core; 8 threads): differs from the release build's repaired global route,-21.4,-26.3,-12.7,0,,,54.3,96051,b993547
route_release_one_rule,detailed route of the release build's repaired global route with one rule (3 h 00 min 37 s on 14 threads against 3 h 17 min 26 s; same markers each iteration; same route),98.7,0.0,-60.3,0,0,,54.2,95646,b993547
eco_release_one_rule,ECO stage on the one-rule route (same 356 nets; 7 rounds; same report; 4552 s against 4898 s),3.4,0.0,2.3,,0,,54.3,95823,b993547
build_1e4ba58_route,clean build of 1e4ba58 to the detailed route (3 h 29 min; detailed route 2 h 36 min 45 s on 14 threads; 0 markers),98.7,,-60.3,0,0,,,95979,1e4ba58
build_1e4ba58_eco,ECO stage of that build: second setup repair stopped at -16.3 ps on u_replay.u_read_tags.bank_hit[5]_reg/D (4 passes; RSZ-0075); stopped in the second ECO route round,-16.3,,,,,,,,1e4ba58
build_4eb6db3_eco,ECO stage resumed at 4eb6db3 on that route: functional repair +2.9 ps; hold +3.1 ps (57 buffers); 373 nets to the ECO route; ended in its first round with the machine,2.9,0,3.1,,,,,,4eb6db3
trial_7e9f88e_place,3_place of the repaired RTL (fresh clone; make cts FLOW_THREADS=8),-474.5,-291051.5,27.7,,,,52.4,91050,7e9f88e
trial_7e9f88e_cts,4_2_cts_func of the repaired RTL: new paths from the flit_tx_ ports and in the framer; replay and sequence units miss setup,-152.0,-4079.5,8.8,,,,54.7,97596,7e9f88e
trial_49f3e82_place,3_place of the restructured RTL (fresh clone; make cts FLOW_THREADS=8),-310.1,-220708.3,30.7,,,,52.5,91086,49f3e82
trial_49f3e82_cts,4_2_cts_func of the restructured RTL: worst u_sequence.ack_exhausted_reg/D,-94.5,-1129.5,6.5,,,,54.7,97061,49f3e82
build_d9f8757_place,3_place of the clean build of d9f8757 (make signoff FLOW_THREADS=14): worst u_replay.close_peer[1]_reg/D,-520.8,-212148.9,34.3,,,,52.4,90997,d9f8757
build_d9f8757_cts,4_2_cts_func of the clean build of d9f8757: ack_exhausted left the list; worst u_replay.close_peer[1]_reg/D,-78.9,-564.5,9.7,,,,54.7,97902,d9f8757
build_d9f8757_grt,5_2 repaired global route of the clean build of d9f8757 (no overflow; before repair -108.1 ps): worst u_ring.inject_state[45]_reg/D,-18.8,-21.7,10.0,0,,,54.8,98559,d9f8757
build_d9f8757_route,5_3 detailed route of the clean build of d9f8757 (3 h 45 min 51 s; markers by iteration 25081 2543 1368 32 6 6 1 ... 0),,,,0,0,,54.8,98559,d9f8757
build_d9f8757_eco,5_5_eco of the clean build of d9f8757 (extracted before repair -46.4 ps TNS -593.0 hold -3.0; six ECO route rounds for 186 nets),4.8,0.0,0.3,,0,,54.8,98655,d9f8757
build_d9f8757_signoff,sign-off run of the clean build of d9f8757: SIGNOFF FAIL (hold -10.4 ps at SS on scan_in[2]; clk_core port skew 53.5 ps; clock pin slew 124.1 ps at TT; record),4.8,,-10.4,,0,15487,54.8,98655,d9f8757
trial_leafmove_d9f8757_cts,4_2_cts_func of the d9f8757 build's placement with the clock stage of 704bae6 (150 leaf buffers moved; worst clock slew 34.2 ps),-79.0,-1038.8,9.1,,,,54.7,97909,704bae6
trial_leafmove_d9f8757_grt,5_2 repaired global route of the same (5 leaves split in place of 17),-1.2,-1.2,9.6,0,,,54.8,98682,704bae6
trial_1eea48e_place,3_place of the RTL of 1eea48e (scratch clone; synthesis 90643 cells),-367.7,-311418.7,21.3,,,,53.1,93027,1eea48e
trial_1eea48e_cts,4_2_cts_func of the same with the clock stage of 704bae6 (111 leaf buffers moved): worst u_ring.u_inject_gate.u_icg/ENA,-76.6,-883.6,7.6,,,,55.3,99936,1eea48e
trial_1eea48e_grt,5_2 repaired global route of the same (3 leaves split; worst clock pin slew 60.2 ps at SS): worst u_ring.u_inject_gate.u_icg/ENA; hold u_deframer.write_data[11],-20.7,-21.3,-19.1,0,,,55.5,100602,1eea48e
trial_1eea48e_route,5_3 detailed route of the trial of 1eea48e (3 h 08 min 36 s beside other runs; markers 27039 2738 1295 63 9 8 8 0),,,,0,0,,55.5,100602,1eea48e
build_59bacd5_place,3_place of the clean build of 59bacd5 (RTL of 3e0cbac; synthesis 89022 cells),-391.1,-339454.0,34.1,,,,52.7,91415,59bacd5
build_59bacd5_cts,4_2 clock stage of the same,-82.1,-7873.0,9.9,,,,,98070,59bacd5
build_59bacd5_grt,5_2 repaired global route of the same,-20.3,-53.4,-17.1,0,,,,98941,59bacd5
build_59bacd5_route,5_3 detailed route of the same (1 h 28 min 20 s on fourteen threads; markers 16626 1949 1117 34 10 10 0),-63.5,-321.9,-22.9,0,0,,,98941,59bacd5
build_59bacd5_eco,5_5 after the ECO stage (116 nets routed in one round); sign-off FAIL on hold at FF (-6.0 ps) and VDD drop (2.72%) and the record,2.2,0.0,-6.0,0,0,15626.6,,98997,59bacd5
build_2df252e_grt,5_2 repaired global route of the clean build of 2df252e (grid with strap pairs at the rows' west ends; place and clock stage equal to build_59bacd5),-0.6,-0.6,-19.1,0,,,55.1,98996,2df252e
build_2df252e_route,5_4 extracted ECO input after the detailed route of the same (3 h 56 min 55 s on fourteen threads; markers 27484 2935 1549 42 then 6 to 1 and 0 at iteration 17); stopped in the ECO route,-45.0,-701.7,-22.9,0,0,,55.1,98996,2df252e
