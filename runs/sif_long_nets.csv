signal,driver,loads (unit count),repeaters,length_um,layers,reason
scan_en,port scan_en,core_reset 2; ring_reset 2; u_bist 38; u_combiner 1488; u_config 224; u_distributor 344; u_image_out 270; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1; u_ring 195,455,62077,Metal2 38%; Metal3 45%; Metal4 12%; Metal5 5%,scan control from the west edge to every lane and the east strip
core_reset.rst_sync_n,sif,u_bist 38; u_combiner 3; u_config 146; u_distributor 344; u_image_out 3; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,102,18431,Metal2 35%; Metal3 45%; Metal4 12%; Metal5 9%,core reset from the synchronizer at the west edge
scan_mode,port scan_mode,sif 4; u_combiner 22; u_config 2; u_distributor 2; u_image_out 4; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1; u_ring 2,16,12747,Metal2 6%; Metal3 49%; Metal4 31%; Metal5 15%,scan control from the west edge to every lane and the east strip
done_view_number[11],u_combiner,u_combiner 2; u_config 1,6,8602,Metal2 1%; Metal3 6%; Metal4 28%; Metal5 65%,combiner status for the ring
done_view_number[12],u_combiner,u_combiner 2; u_config 1,6,8543,Metal2 1%; Metal3 4%; Metal4 28%; Metal5 67%,combiner status for the ring
done_view_number[9],u_combiner,u_combiner 2; u_config 1,6,8533,Metal2 1%; Metal3 21%; Metal4 28%; Metal5 50%,combiner status for the ring
view_number[11],u_distributor,u_combiner 1; u_config 1; u_distributor 1,6,8530,Metal2 2%; Metal3 59%; Metal4 28%; Metal5 11%,"view header from the echo stream, which the combiner applies at view end"
view_number[12],u_distributor,u_combiner 1; u_config 1; u_distributor 1,6,8507,Metal2 15%; Metal3 25%; Metal4 15%; Metal5 45%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[8],u_combiner,u_combiner 2; u_config 1,6,8504,Metal2 3%; Metal3 64%; Metal4 26%; Metal5 7%,combiner status for the ring
done_view_number[13],u_combiner,u_combiner 2; u_config 1,6,8499,Metal2 1%; Metal3 20%; Metal4 28%; Metal5 51%,combiner status for the ring
done_view_number[10],u_combiner,u_combiner 2; u_config 1,6,8492,Metal2 1%; Metal3 1%; Metal4 28%; Metal5 70%,combiner status for the ring
view_number[10],u_distributor,u_combiner 1; u_config 1; u_distributor 1,6,8491,Metal2 3%; Metal3 45%; Metal4 27%; Metal5 25%,"view header from the echo stream, which the combiner applies at view end"
view_weight[15],u_distributor,u_combiner 1; u_distributor 2,6,8468,Metal2 2%; Metal3 59%; Metal4 27%; Metal5 12%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[14],u_combiner,u_combiner 2; u_config 1,6,8451,Metal2 2%; Metal3 65%; Metal4 27%; Metal5 6%,combiner status for the ring
done_view_number[7],u_combiner,u_combiner 2; u_config 1,6,8434,Metal2 2%; Metal3 45%; Metal4 27%; Metal5 26%,combiner status for the ring
view_number[9],u_distributor,u_combiner 1; u_config 1; u_distributor 1,6,8430,Metal2 2%; Metal3 60%; Metal4 27%; Metal5 12%,"view header from the echo stream, which the combiner applies at view end"
view_number[8],u_distributor,u_combiner 1; u_distributor 2,5,8426,Metal2 16%; Metal3 12%; Metal4 13%; Metal5 59%,"view header from the echo stream, which the combiner applies at view end"
view_weight[12],u_distributor,u_combiner 1; u_distributor 2,5,8420,Metal2 2%; Metal3 51%; Metal4 27%; Metal5 19%,"view header from the echo stream, which the combiner applies at view end"
view_number[13],u_distributor,u_combiner 1; u_config 1; u_distributor 1,6,8414,Metal2 2%; Metal3 47%; Metal4 27%; Metal5 24%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[15],u_combiner,u_combiner 2; u_config 1,5,8362,Metal2 1%; Metal3 21%; Metal4 27%; Metal5 51%,combiner status for the ring
view_number[7],u_distributor,u_combiner 1; u_distributor 2,6,8347,Metal2 2%; Metal3 52%; Metal4 26%; Metal5 20%,"view header from the echo stream, which the combiner applies at view end"
view_number[14],u_distributor,u_combiner 1; u_distributor 2,5,8329,Metal2 1%; Metal3 65%; Metal4 27%; Metal5 6%,"view header from the echo stream, which the combiner applies at view end"
view_weight[11],u_distributor,u_combiner 1; u_distributor 2,5,8308,Metal2 10%; Metal3 67%; Metal4 19%; Metal5 5%,"view header from the echo stream, which the combiner applies at view end"
view_number[15],u_distributor,u_combiner 1; u_distributor 2,5,8303,Metal2 2%; Metal3 47%; Metal4 26%; Metal5 25%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[6],u_combiner,u_combiner 2; u_config 1,5,8300,Metal2 1%; Metal3 53%; Metal4 26%; Metal5 20%,combiner status for the ring
view_weight[13],u_distributor,u_combiner 1; u_distributor 2,6,8266,Metal2 2%; Metal3 41%; Metal4 26%; Metal5 32%,"view header from the echo stream, which the combiner applies at view end"
view_number[5],u_distributor,u_combiner 1; u_distributor 2,6,8263,Metal2 2%; Metal3 61%; Metal4 25%; Metal5 12%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[5],u_combiner,u_combiner 2; u_config 1,5,8261,Metal2 1%; Metal3 47%; Metal4 26%; Metal5 26%,combiner status for the ring
view_number[6],u_distributor,u_combiner 1; u_distributor 2,6,8245,Metal2 1%; Metal3 46%; Metal4 26%; Metal5 27%,"view header from the echo stream, which the combiner applies at view end"
view_weight[14],u_distributor,u_combiner 1; u_config 1; u_distributor 1,5,8245,Metal2 1%; Metal3 52%; Metal4 27%; Metal5 20%,"view header from the echo stream, which the combiner applies at view end"
view_weight[9],u_distributor,u_combiner 1; u_distributor 2,6,8231,Metal2 14%; Metal3 46%; Metal4 14%; Metal5 26%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[4],u_combiner,u_combiner 2; u_config 1,6,8225,Metal2 1%; Metal3 42%; Metal4 26%; Metal5 32%,combiner status for the ring
view_number[4],u_distributor,u_combiner 1; u_distributor 2,6,8205,Metal2 1%; Metal3 25%; Metal4 26%; Metal5 48%,"view header from the echo stream, which the combiner applies at view end"
view_weight[10],u_distributor,u_combiner 1; u_distributor 2,6,8193,Metal2 14%; Metal3 53%; Metal4 13%; Metal5 20%,"view header from the echo stream, which the combiner applies at view end"
view_weight[5],u_distributor,u_combiner 1; u_distributor 2,6,8185,Metal2 2%; Metal3 69%; Metal4 25%; Metal5 4%,"view header from the echo stream, which the combiner applies at view end"
view_weight[2],u_distributor,u_combiner 1; u_distributor 2,6,8143,Metal2 14%; Metal3 33%; Metal4 12%; Metal5 40%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[1],u_combiner,u_combiner 2; u_config 1,5,8142,Metal3 1%; Metal4 25%; Metal5 73%,combiner status for the ring
view_number[3],u_distributor,u_combiner 1; u_distributor 2,6,8103,Metal2 14%; Metal3 74%; Metal4 12%,"view header from the echo stream, which the combiner applies at view end"
view_weight[6],u_distributor,u_combiner 1; u_distributor 2,6,8094,Metal2 1%; Metal3 38%; Metal4 25%; Metal5 35%,"view header from the echo stream, which the combiner applies at view end"
view_number[1],u_distributor,u_combiner 1; u_distributor 2,6,8065,Metal2 2%; Metal3 42%; Metal4 24%; Metal5 32%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[3],u_combiner,u_combiner 2; u_config 1,5,8057,Metal2 1%; Metal3 22%; Metal4 25%; Metal5 53%,combiner status for the ring
view_weight[8],u_distributor,u_combiner 1; u_distributor 2,5,8021,Metal2 1%; Metal3 37%; Metal4 24%; Metal5 37%,"view header from the echo stream, which the combiner applies at view end"
view_weight[7],u_distributor,u_combiner 1; u_distributor 2,6,7998,Metal2 14%; Metal3 75%; Metal4 11%,"view header from the echo stream, which the combiner applies at view end"
view_weight[0],u_distributor,u_combiner 1; u_distributor 2,5,7992,Metal2 10%; Metal3 45%; Metal4 16%; Metal5 29%,"view header from the echo stream, which the combiner applies at view end"
view_number[2],u_distributor,u_combiner 1; u_distributor 2,6,7979,Metal2 1%; Metal3 46%; Metal4 24%; Metal5 29%,"view header from the echo stream, which the combiner applies at view end"
view_weight[1],u_distributor,u_combiner 1; u_distributor 2,6,7975,Metal2 2%; Metal3 54%; Metal4 23%; Metal5 21%,"view header from the echo stream, which the combiner applies at view end"
view_number[0],u_distributor,u_combiner 1; u_distributor 2,6,7955,Metal2 14%; Metal3 75%; Metal4 11%,"view header from the echo stream, which the combiner applies at view end"
view_weight[3],u_distributor,u_combiner 1; u_distributor 2,6,7955,Metal2 1%; Metal3 34%; Metal4 24%; Metal5 41%,"view header from the echo stream, which the combiner applies at view end"
view_weight[4],u_distributor,u_combiner 1; u_distributor 2,6,7953,Metal2 1%; Metal3 51%; Metal4 24%; Metal5 24%,"view header from the echo stream, which the combiner applies at view end"
done_view_number[0],u_combiner,u_combiner 2; u_config 1,6,7929,Metal2 3%; Metal3 25%; Metal4 21%; Metal5 51%,combiner status for the ring
done_view_number[2],u_combiner,u_combiner 2; u_config 1,5,7927,Metal2 1%; Metal3 5%; Metal4 23%; Metal5 71%,combiner status for the ring
view_done,u_combiner,u_combiner 1; u_config 1,6,7919,Metal2 2%; Metal3 63%; Metal4 22%; Metal5 12%,combiner status for the ring
view_popped,u_combiner,u_combiner 1; u_distributor 1,6,7653,Metal2 2%; Metal3 45%; Metal4 19%; Metal5 34%,"view slot freed, so that the distributor takes the next header"
view_image_last,u_distributor,u_combiner 1; u_distributor 2,6,7566,Metal2 9%; Metal3 3%; Metal4 12%; Metal5 76%,"view header from the echo stream, which the combiner applies at view end"
view_write,u_distributor,u_combiner 1; u_distributor 1,5,7534,Metal2 11%; Metal3 47%; Metal4 10%; Metal5 32%,"view header from the echo stream, which the combiner applies at view end"
image_done,u_image_out,u_combiner 1; u_config 1,6,7511,Metal2 10%; Metal3 11%; Metal4 10%; Metal5 69%,image status and image memory BIST results for the ring
combiner_idle,u_combiner,u_combiner 1; u_config 1,6,7483,Metal2 2%; Metal3 67%; Metal4 18%; Metal5 13%,combiner status for the ring
image_bist_fail[1],u_image_out,u_config 1; u_image_out 2,6,7483,Metal2 2%; Metal3 24%; Metal4 17%; Metal5 57%,image status and image memory BIST results for the ring
image_bist_fail[0],u_image_out,u_combiner 1; u_config 1; u_image_out 1,7,7463,Metal2 1%; Metal3 24%; Metal4 18%; Metal5 57%,image status and image memory BIST results for the ring
bist_running,u_bist,u_bist 1; u_combiner 1; u_config 3; u_distributor 2,7,7375,Metal2 10%; Metal3 47%; Metal4 8%; Metal5 34%,"BIST running, which holds the combiner and the stream"
bist_clear,u_bist,u_bist 4; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,6,6966,Metal2 6%; Metal3 65%; Metal4 8%; Metal5 22%,BIST command bus to every memory
bist_en,u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,5,6785,Metal2 9%; Metal3 77%; Metal4 3%; Metal5 12%,BIST command bus to every memory
bist_addr[1],u_bist,u_bist 1; u_config 1; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,5,6744,Metal2 2%; Metal3 80%; Metal4 9%; Metal5 10%,BIST command bus to every memory
bist_rd,u_bist,u_config 1; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,5,6701,Metal2 9%; Metal3 77%; Metal4 1%; Metal5 13%,BIST command bus to every memory
bist_wr,u_bist,u_bist 1; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6691,Metal2 10%; Metal3 90%; Metal4 1%,BIST command bus to every memory
bist_addr[0],u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,5,6690,Metal2 4%; Metal3 76%; Metal4 5%; Metal5 14%,BIST command bus to every memory
bist_expect,u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6549,Metal2 5%; Metal3 92%; Metal4 4%,BIST command bus to every memory
bist_addr[3],u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6523,Metal2 3%; Metal3 80%; Metal4 5%; Metal5 11%,BIST command bus to every memory
bist_addr[5],u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6523,Metal2 9%; Metal3 91%,BIST command bus to every memory
bist_addr[7],u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6522,Metal2 9%; Metal3 91%,BIST command bus to every memory
bist_addr[8],u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6500,Metal2 8%; Metal3 77%; Metal4 1%; Metal5 14%,BIST command bus to every memory
bist_addr[6],u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6495,Metal2 3%; Metal3 72%; Metal4 5%; Metal5 20%,BIST command bus to every memory
bist_addr[2],u_bist,u_bist 1; u_config 1; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,5,6484,Metal2 7%; Metal3 80%; Metal4 1%; Metal5 12%,BIST command bus to every memory
bist_addr[4],u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6477,Metal2 3%; Metal3 72%; Metal4 5%; Metal5 20%,BIST command bus to every memory
bist_wdata,u_bist,u_bist 2; u_image_out 1; u_lane0 1; u_lane1 1; u_lane2 1; u_lane3 1,4,6365,Metal2 4%; Metal3 68%; Metal4 2%; Metal5 25%,BIST command bus to every memory
ping_done[3],u_lane3,u_distributor 3,4,5601,Metal2 1%; Metal3 36%; Metal4 5%; Metal5 57%,"ping done, which returns the lane's credit to the distributor"
lane_bist_fail[15],u_lane3,u_config 1,4,5522,Metal2 1%; Metal3 8%; Metal4 4%; Metal5 87%,lane memory BIST results for the ring
lane_bist_fail[14],u_lane3,u_config 1,4,5496,Metal2 2%; Metal3 68%; Metal4 2%; Metal5 27%,lane memory BIST results for the ring
lane_bist_fail[13],u_lane3,u_config 1,4,5474,Metal2 1%; Metal3 52%; Metal4 3%; Metal5 44%,lane memory BIST results for the ring
lane_bist_fail[12],u_lane3,u_config 1,4,5455,Metal2 2%; Metal3 38%; Metal4 2%; Metal5 58%,lane memory BIST results for the ring
drn_hold[0],u_combiner,u_combiner 1; u_lane0 1,4,5452,Metal2 4%; Metal3 96%,"drain hold, one for each lane"
ping_done[2],u_lane2,u_distributor 3,3,4168,Metal2 9%; Metal3 51%; Metal4 1%; Metal5 40%,"ping done, which returns the lane's credit to the distributor"
lane_bist_fail[8],u_lane2,u_config 1,3,4004,Metal2 1%; Metal3 15%; Metal4 5%; Metal5 78%,lane memory BIST results for the ring
lane_bist_fail[9],u_lane2,u_config 1,3,3975,Metal2 1%; Metal3 15%; Metal4 4%; Metal5 79%,lane memory BIST results for the ring
lane_bist_fail[10],u_lane2,u_config 1,3,3974,Metal2 2%; Metal3 79%; Metal4 3%; Metal5 16%,lane memory BIST results for the ring
drn_hold[1],u_combiner,u_combiner 1; u_lane1 1,3,3942,Metal2 5%; Metal3 53%; Metal5 42%,"drain hold, one for each lane"
lane_bist_fail[11],u_lane2,u_config 1,3,3933,Metal2 1%; Metal3 57%; Metal4 3%; Metal5 39%,lane memory BIST results for the ring
ping_done[1],u_lane1,u_distributor 3,2,2641,Metal2 3%; Metal3 86%; Metal4 11%,"ping done, which returns the lane's credit to the distributor"
lane_bist_fail[6],u_lane1,u_config 1,2,2528,Metal2 2%; Metal3 33%; Metal4 8%; Metal5 57%,lane memory BIST results for the ring
lane_bist_fail[7],u_lane1,u_config 1,2,2518,Metal2 2%; Metal3 32%; Metal4 8%; Metal5 58%,lane memory BIST results for the ring
lane_bist_fail[5],u_lane1,u_config 1,2,2506,Metal2 2%; Metal3 32%; Metal4 7%; Metal5 58%,lane memory BIST results for the ring
lane_bist_fail[4],u_lane1,u_config 1,2,2487,Metal2 2%; Metal3 32%; Metal4 7%; Metal5 59%,lane memory BIST results for the ring
drn_hold[2],u_combiner,u_combiner 1; u_lane2 1,2,2447,Metal2 2%; Metal3 62%; Metal4 6%; Metal5 30%,"drain hold, one for each lane"
ping_done[0],u_lane0,u_distributor 3,1,1087,Metal2 24%; Metal3 74%; Metal4 3%,"ping done, which returns the lane's credit to the distributor"
lane_bist_fail[0],u_lane0,u_config 1,1,998,Metal2 4%; Metal3 78%; Metal4 17%,lane memory BIST results for the ring
lane_bist_fail[1],u_lane0,u_config 1,1,965,Metal2 3%; Metal3 81%; Metal4 16%,lane memory BIST results for the ring
lane_bist_fail[2],u_lane0,u_config 1,1,962,Metal2 18%; Metal3 82%,lane memory BIST results for the ring
lane_bist_fail[3],u_lane0,u_config 1,1,956,Metal2 6%; Metal3 83%; Metal4 11%,lane memory BIST results for the ring
drn_hold[3],u_combiner,u_image_out 1; u_lane3 1,1,923,Metal2 3%; Metal3 84%; Metal4 13%,"drain hold, one for each lane"
