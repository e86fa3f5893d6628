# target	RTL expression on the reference copy (rtl)	cycles judged	candidate nets	net the patch takes (~ complement, - none)
mac0_lane0_clamp	rtl.u_mac0.lane_total[0][31] ^ rtl.u_mac0.lane_total[0][30]	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(0|1|2|3|4|5|6|7|8|9|10|11|12|13|14)\]\$:12	-
mac0_lane0_mac4_not_positive	rtl.u_mac0.e2_mac4 && !(!rtl.u_mac0.lane_total[0][31] && rtl.u_mac0.lane_total[0][30])	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(0|1|2|3|4|5|6|7|8|9|10|11|12|13|14)\]\$:12	net7420
mac0_lane0_mac4_negative	rtl.u_mac0.e2_mac4 && rtl.u_mac0.lane_total[0][31] && !rtl.u_mac0.lane_total[0][30]	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(0|1|2|3|4|5|6|7|8|9|10|11|12|13|14)\]\$:12	net7421
mac0_lane1_clamp	rtl.u_mac0.lane_total[1][31] ^ rtl.u_mac0.lane_total[1][30]	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(16|17|18|19|20|21|22|23|24|25|26|27|28|29|30)\]\$:12	-
mac0_lane1_mac4_not_positive	rtl.u_mac0.e2_mac4 && !(!rtl.u_mac0.lane_total[1][31] && rtl.u_mac0.lane_total[1][30])	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(16|17|18|19|20|21|22|23|24|25|26|27|28|29|30)\]\$:12	net7412
mac0_lane1_mac4_negative	rtl.u_mac0.e2_mac4 && rtl.u_mac0.lane_total[1][31] && !rtl.u_mac0.lane_total[1][30]	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(16|17|18|19|20|21|22|23|24|25|26|27|28|29|30)\]\$:12	net7414
mac0_lane2_clamp	rtl.u_mac0.lane_total[2][31] ^ rtl.u_mac0.lane_total[2][30]	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(32|33|34|35|36|37|38|39|40|41|42|43|44|45|46)\]\$:12	-
mac0_lane2_mac4_not_positive	rtl.u_mac0.e2_mac4 && !(!rtl.u_mac0.lane_total[2][31] && rtl.u_mac0.lane_total[2][30])	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(32|33|34|35|36|37|38|39|40|41|42|43|44|45|46)\]\$:12	net5344
mac0_lane2_mac4_negative	rtl.u_mac0.e2_mac4 && rtl.u_mac0.lane_total[2][31] && !rtl.u_mac0.lane_total[2][30]	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(32|33|34|35|36|37|38|39|40|41|42|43|44|45|46)\]\$:12	~_032332_
mac0_lane3_clamp	rtl.u_mac0.lane_total[3][31] ^ rtl.u_mac0.lane_total[3][30]	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(48|49|50|51|52|53|54|55|56|57|58|59|60|61|62)\]\$:12	-
mac0_lane3_mac4_not_positive	rtl.u_mac0.e2_mac4 && !(!rtl.u_mac0.lane_total[3][31] && rtl.u_mac0.lane_total[3][30])	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(48|49|50|51|52|53|54|55|56|57|58|59|60|61|62)\]\$:12	net7415
mac0_lane3_mac4_negative	rtl.u_mac0.e2_mac4 && rtl.u_mac0.lane_total[3][31] && !rtl.u_mac0.lane_total[3][30]	rtl.u_mac0.e2_mac	D:^u_mac0\.gen_acc\[0\]\.value\[(48|49|50|51|52|53|54|55|56|57|58|59|60|61|62)\]\$:12	_032698_
mac0_low_clamp	positive((rtl.u_mac0.sum_low >>> rtl.u_mac0.e3_shift)) || negative((rtl.u_mac0.sum_low >>> rtl.u_mac0.e3_shift))	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[([0-9]|1[0-5])\]\$:12	-
mac0_low_form12_not_positive	(rtl.u_mac0.e3_form == 2'd1 || rtl.u_mac0.e3_form == 2'd2) && !positive((rtl.u_mac0.sum_low >>> rtl.u_mac0.e3_shift))	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[([0-9]|1[0-5])\]\$:12	~_026914_
mac0_low_form12_negative	(rtl.u_mac0.e3_form == 2'd1 || rtl.u_mac0.e3_form == 2'd2) && negative((rtl.u_mac0.sum_low >>> rtl.u_mac0.e3_shift))	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[([0-9]|1[0-5])\]\$:12	~_026938_
mac0_high_clamp	positive((rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)) || negative((rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift))	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_form1_not_positive	rtl.u_mac0.e3_form == 2'd1 && !positive((rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift))	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	~_027114_
mac0_high_form1_negative	rtl.u_mac0.e3_form == 2'd1 && negative((rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift))	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_form1_not_negative	rtl.u_mac0.e3_form == 2'd1 && !negative((rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift))	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_negative	negative((rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift))	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_all_ones	&(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[32:15]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted15	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[15]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted16	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[16]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted17	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[17]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted18	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[18]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted19	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[19]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted20	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[20]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted21	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[21]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted22	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[22]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted23	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[23]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted24	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[24]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted25	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[25]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted26	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[26]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted27	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[27]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted28	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[28]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted29	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[29]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted30	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[30]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted31	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[31]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted32	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[32]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_high_shifted33	(rtl.u_mac0.sum_high >>> rtl.u_mac0.e3_shift)[33]	rtl.u_mac0.e3_valid	D:^u_mac0\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac0_acc_write0	(rtl.u_mac0.e2_mac && rtl.u_mac0.e2_thread == 3'd0) || !rtl.core_rst_n	1'b1	PIN:^u_mac0\.gen_acc\[0\]\.u_clock_gate:ENA	_011966_
mac0_acc_write1	(rtl.u_mac0.e2_mac && rtl.u_mac0.e2_thread == 3'd1) || !rtl.core_rst_n	1'b1	PIN:^u_mac0\.gen_acc\[1\]\.u_clock_gate:ENA	_011965_
mac0_acc_write2	(rtl.u_mac0.e2_mac && rtl.u_mac0.e2_thread == 3'd2) || !rtl.core_rst_n	1'b1	PIN:^u_mac0\.gen_acc\[2\]\.u_clock_gate:ENA	_011963_
mac0_acc_write3	(rtl.u_mac0.e2_mac && rtl.u_mac0.e2_thread == 3'd3) || !rtl.core_rst_n	1'b1	PIN:^u_mac0\.gen_acc\[3\]\.u_clock_gate:ENA	_011962_
mac0_wb_select0	rtl.u_mac0.wb_valid && rtl.u_mac0.wb_thread == 3'd0	1'b1	Q:^u_mac0\.(wb_thread\[|wb_valid\$):4	_011835_
mac0_wb_select1	rtl.u_mac0.wb_valid && rtl.u_mac0.wb_thread == 3'd1	1'b1	Q:^u_mac0\.(wb_thread\[|wb_valid\$):4	_011759_
mac0_wb_select2	rtl.u_mac0.wb_valid && rtl.u_mac0.wb_thread == 3'd2	1'b1	Q:^u_mac0\.(wb_thread\[|wb_valid\$):4	~_011681_
mac0_wb_select3	rtl.u_mac0.wb_valid && rtl.u_mac0.wb_thread == 3'd3	1'b1	Q:^u_mac0\.(wb_thread\[|wb_valid\$):4	_011641_
mac1_lane0_clamp	rtl.u_mac1.lane_total[0][31] ^ rtl.u_mac1.lane_total[0][30]	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(0|1|2|3|4|5|6|7|8|9|10|11|12|13|14)\]\$:12	-
mac1_lane0_mac4_not_positive	rtl.u_mac1.e2_mac4 && !(!rtl.u_mac1.lane_total[0][31] && rtl.u_mac1.lane_total[0][30])	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(0|1|2|3|4|5|6|7|8|9|10|11|12|13|14)\]\$:12	net7422
mac1_lane0_mac4_negative	rtl.u_mac1.e2_mac4 && rtl.u_mac1.lane_total[0][31] && !rtl.u_mac1.lane_total[0][30]	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(0|1|2|3|4|5|6|7|8|9|10|11|12|13|14)\]\$:12	net7424
mac1_lane1_clamp	rtl.u_mac1.lane_total[1][31] ^ rtl.u_mac1.lane_total[1][30]	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(16|17|18|19|20|21|22|23|24|25|26|27|28|29|30)\]\$:12	-
mac1_lane1_mac4_not_positive	rtl.u_mac1.e2_mac4 && !(!rtl.u_mac1.lane_total[1][31] && rtl.u_mac1.lane_total[1][30])	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(16|17|18|19|20|21|22|23|24|25|26|27|28|29|30)\]\$:12	_033877_
mac1_lane1_mac4_negative	rtl.u_mac1.e2_mac4 && rtl.u_mac1.lane_total[1][31] && !rtl.u_mac1.lane_total[1][30]	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(16|17|18|19|20|21|22|23|24|25|26|27|28|29|30)\]\$:12	_033894_
mac1_lane2_clamp	rtl.u_mac1.lane_total[2][31] ^ rtl.u_mac1.lane_total[2][30]	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(32|33|34|35|36|37|38|39|40|41|42|43|44|45|46)\]\$:12	-
mac1_lane2_mac4_not_positive	rtl.u_mac1.e2_mac4 && !(!rtl.u_mac1.lane_total[2][31] && rtl.u_mac1.lane_total[2][30])	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(32|33|34|35|36|37|38|39|40|41|42|43|44|45|46)\]\$:12	_034175_
mac1_lane2_mac4_negative	rtl.u_mac1.e2_mac4 && rtl.u_mac1.lane_total[2][31] && !rtl.u_mac1.lane_total[2][30]	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(32|33|34|35|36|37|38|39|40|41|42|43|44|45|46)\]\$:12	_034178_
mac1_lane3_clamp	rtl.u_mac1.lane_total[3][31] ^ rtl.u_mac1.lane_total[3][30]	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(48|49|50|51|52|53|54|55|56|57|58|59|60|61|62)\]\$:12	-
mac1_lane3_mac4_not_positive	rtl.u_mac1.e2_mac4 && !(!rtl.u_mac1.lane_total[3][31] && rtl.u_mac1.lane_total[3][30])	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(48|49|50|51|52|53|54|55|56|57|58|59|60|61|62)\]\$:12	net7404
mac1_lane3_mac4_negative	rtl.u_mac1.e2_mac4 && rtl.u_mac1.lane_total[3][31] && !rtl.u_mac1.lane_total[3][30]	rtl.u_mac1.e2_mac	D:^u_mac1\.gen_acc\[0\]\.value\[(48|49|50|51|52|53|54|55|56|57|58|59|60|61|62)\]\$:12	_034394_
mac1_low_clamp	positive((rtl.u_mac1.sum_low >>> rtl.u_mac1.e3_shift)) || negative((rtl.u_mac1.sum_low >>> rtl.u_mac1.e3_shift))	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[([0-9]|1[0-5])\]\$:12	-
mac1_low_form12_not_positive	(rtl.u_mac1.e3_form == 2'd1 || rtl.u_mac1.e3_form == 2'd2) && !positive((rtl.u_mac1.sum_low >>> rtl.u_mac1.e3_shift))	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[([0-9]|1[0-5])\]\$:12	~_027574_
mac1_low_form12_negative	(rtl.u_mac1.e3_form == 2'd1 || rtl.u_mac1.e3_form == 2'd2) && negative((rtl.u_mac1.sum_low >>> rtl.u_mac1.e3_shift))	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[([0-9]|1[0-5])\]\$:12	~_027631_
mac1_high_clamp	positive((rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)) || negative((rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift))	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_form1_not_positive	rtl.u_mac1.e3_form == 2'd1 && !positive((rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift))	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	~_027744_
mac1_high_form1_negative	rtl.u_mac1.e3_form == 2'd1 && negative((rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift))	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_form1_not_negative	rtl.u_mac1.e3_form == 2'd1 && !negative((rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift))	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_negative	negative((rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift))	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_all_ones	&(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[32:15]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted15	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[15]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted16	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[16]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted17	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[17]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted18	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[18]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted19	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[19]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted20	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[20]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted21	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[21]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted22	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[22]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted23	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[23]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted24	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[24]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted25	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[25]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted26	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[26]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted27	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[27]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted28	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[28]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted29	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[29]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted30	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[30]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted31	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[31]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted32	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[32]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_high_shifted33	(rtl.u_mac1.sum_high >>> rtl.u_mac1.e3_shift)[33]	rtl.u_mac1.e3_valid	D:^u_mac1\.wb_data\[(1[6-9]|2[0-9]|3[01])\]\$:12	-
mac1_acc_write0	(rtl.u_mac1.e2_mac && rtl.u_mac1.e2_thread == 3'd0) || !rtl.core_rst_n	1'b1	PIN:^u_mac1\.gen_acc\[0\]\.u_clock_gate:ENA	_011975_
mac1_acc_write1	(rtl.u_mac1.e2_mac && rtl.u_mac1.e2_thread == 3'd1) || !rtl.core_rst_n	1'b1	PIN:^u_mac1\.gen_acc\[1\]\.u_clock_gate:ENA	_011974_
mac1_acc_write2	(rtl.u_mac1.e2_mac && rtl.u_mac1.e2_thread == 3'd2) || !rtl.core_rst_n	1'b1	PIN:^u_mac1\.gen_acc\[2\]\.u_clock_gate:ENA	_011972_
mac1_acc_write3	(rtl.u_mac1.e2_mac && rtl.u_mac1.e2_thread == 3'd3) || !rtl.core_rst_n	1'b1	PIN:^u_mac1\.gen_acc\[3\]\.u_clock_gate:ENA	_011971_
mac1_wb_select0	rtl.u_mac1.wb_valid && rtl.u_mac1.wb_thread == 3'd0	1'b1	Q:^u_mac1\.(wb_thread\[|wb_valid\$):4	-
mac1_wb_select1	rtl.u_mac1.wb_valid && rtl.u_mac1.wb_thread == 3'd1	1'b1	Q:^u_mac1\.(wb_thread\[|wb_valid\$):4	~_011762_
mac1_wb_select2	rtl.u_mac1.wb_valid && rtl.u_mac1.wb_thread == 3'd2	1'b1	Q:^u_mac1\.(wb_thread\[|wb_valid\$):4	-
mac1_wb_select3	rtl.u_mac1.wb_valid && rtl.u_mac1.wb_thread == 3'd3	1'b1	Q:^u_mac1\.(wb_thread\[|wb_valid\$):4	-
launched_now0	rtl.u_dispatch.launched_now[0]	1'b1	D:^u_dispatch\.launched_before\[0\]:3	_012607_
launched_now1	rtl.u_dispatch.launched_now[1]	1'b1	D:^u_dispatch\.launched_before\[1\]:3	_012685_
launched_now2	rtl.u_dispatch.launched_now[2]	1'b1	D:^u_dispatch\.launched_before\[2\]:3	_012702_
launched_now3	rtl.u_dispatch.launched_now[3]	1'b1	D:^u_dispatch\.launched_before\[3\]:3	_012754_
pick0	rtl.u_dispatch.pick[0]	1'b1	D:^u_dispatch\.owner\[0\]:4	_044122_
pick1	rtl.u_dispatch.pick[1]	1'b1	D:^u_dispatch\.owner\[1\]:4	_044126_
pick2	rtl.u_dispatch.pick[2]	1'b1	D:^u_dispatch\.owner\[2\]:4	_044120_
pick3	rtl.u_dispatch.pick[3]	1'b1	D:^u_dispatch\.owner\[3\]:4	_044118_
output_load	rtl.u_dispatch.output_load	1'b1	D:^u_dispatch\.disp_retire_data\[3\]:3	_044102_
core_reset	rtl.core_rst_n	1'b1	D:^u_dispatch\.owner\[0\]:4	net5260
