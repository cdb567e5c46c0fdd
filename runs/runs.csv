run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,commit
place_a_168x269,3_place,-779.9,-1455252.9,17.9,,,,52.6,94509,uncommitted
place_b_169x270,3_place,-716.1,-1882717.1,26.3,,,,52.3,95606,uncommitted
place_c_169x270,3_place,-527.8,-1230472.6,26.0,,,14225.0,52.7,95622,uncommitted
cts_c_169x270_tree,4_1_cts_tree,-656.0,-1648052.0,-151.4,,,,54.0,98259,uncommitted
place_d_170x272,3_place,-343.7,-215418.9,34.8,,,,51.0,88126,uncommitted
cts_d_170x272_tree,4_1_cts_tree,-407.5,-413909.4,-173.5,,,,52.6,91373,uncommitted
cts_d_170x272_func,4_2_cts_func,-232.9,-325796.1,-66.7,,,,55.5,109560,uncommitted
cts_d_170x272_shift,4_3_cts_shift,464.7,0.0,10.0,,,,55.6,109637,uncommitted
