# port of logic.sv	base reference: NET:name, ~ for a complement; REG:register (its QN net); FLOP:register of the revision on a spare flop; PINS:the data inputs of the load term of a register	note
lane_not_positive[0][0]	NET:net7420	tap mac0_lane0_mac4_not_positive
lane_negative[0][0]	NET:net7421	tap mac0_lane0_mac4_negative
lane_not_positive[0][1]	NET:net7412	tap mac0_lane1_mac4_not_positive
lane_negative[0][1]	NET:net7414	tap mac0_lane1_mac4_negative
lane_not_positive[0][2]	NET:net5344	tap mac0_lane2_mac4_not_positive
lane_negative[0][2]	NET:~_032332_	tap mac0_lane2_mac4_negative
lane_not_positive[0][3]	NET:net7415	tap mac0_lane3_mac4_not_positive
lane_negative[0][3]	NET:_032698_	tap mac0_lane3_mac4_negative
mac4_n[0]	REG:u_mac0.e2_mac4	register output
e2_mac_n[0]	REG:u_mac0.e2_mac	register output
acc_write[0][0]	NET:_011966_	tap mac0_acc_write0
acc_write[0][1]	NET:_011965_	tap mac0_acc_write1
acc_write[0][2]	NET:_011963_	tap mac0_acc_write2
acc_write[0][3]	NET:_011962_	tap mac0_acc_write3
low_not_positive_n[0]	NET:_026914_	tap mac0_low_form12_not_positive, complement
low_negative_n[0]	NET:_026938_	tap mac0_low_form12_negative, complement
high_not_positive_n[0]	NET:_027114_	tap mac0_high_form1_not_positive, complement
form_n[0][0]	REG:u_mac0.e3_form[0]	register output
form_n[0][1]	REG:u_mac0.e3_form[1]	register output
acc_high_n[0][0]	REG:u_mac0.e3_acc[32]	register output
acc_high_n[0][1]	REG:u_mac0.e3_acc[33]	register output
acc_high_n[0][2]	REG:u_mac0.e3_acc[34]	register output
acc_high_n[0][3]	REG:u_mac0.e3_acc[35]	register output
acc_high_n[0][4]	REG:u_mac0.e3_acc[36]	register output
acc_high_n[0][5]	REG:u_mac0.e3_acc[37]	register output
acc_high_n[0][6]	REG:u_mac0.e3_acc[38]	register output
acc_high_n[0][7]	REG:u_mac0.e3_acc[39]	register output
acc_high_n[0][8]	REG:u_mac0.e3_acc[40]	register output
acc_high_n[0][9]	REG:u_mac0.e3_acc[41]	register output
acc_high_n[0][10]	REG:u_mac0.e3_acc[42]	register output
acc_high_n[0][11]	REG:u_mac0.e3_acc[43]	register output
acc_high_n[0][12]	REG:u_mac0.e3_acc[44]	register output
acc_high_n[0][13]	REG:u_mac0.e3_acc[45]	register output
acc_high_n[0][14]	REG:u_mac0.e3_acc[46]	register output
acc_high_n[0][15]	REG:u_mac0.e3_acc[47]	register output
acc_high_n[0][16]	REG:u_mac0.e3_acc[48]	register output
acc_high_n[0][17]	REG:u_mac0.e3_acc[49]	register output
acc_high_n[0][18]	REG:u_mac0.e3_acc[50]	register output
acc_high_n[0][19]	REG:u_mac0.e3_acc[51]	register output
acc_high_n[0][20]	REG:u_mac0.e3_acc[52]	register output
acc_high_n[0][21]	REG:u_mac0.e3_acc[53]	register output
acc_high_n[0][22]	REG:u_mac0.e3_acc[54]	register output
acc_high_n[0][23]	REG:u_mac0.e3_acc[55]	register output
acc_high_n[0][24]	REG:u_mac0.e3_acc[56]	register output
acc_high_n[0][25]	REG:u_mac0.e3_acc[57]	register output
acc_high_n[0][26]	REG:u_mac0.e3_acc[58]	register output
acc_high_n[0][27]	REG:u_mac0.e3_acc[59]	register output
acc_high_n[0][28]	REG:u_mac0.e3_acc[60]	register output
acc_high_n[0][29]	REG:u_mac0.e3_acc[61]	register output
acc_high_n[0][30]	REG:u_mac0.e3_acc[62]	register output
acc_high_n[0][31]	REG:u_mac0.e3_acc[63]	register output
shift_n[0][0]	REG:u_mac0.e3_shift[0]	register output
shift_n[0][1]	REG:u_mac0.e3_shift[1]	register output
shift_n[0][2]	REG:u_mac0.e3_shift[2]	register output
shift_n[0][3]	REG:u_mac0.e3_shift[3]	register output
wb_valid_n[0]	REG:u_mac0.wb_valid	register output
wb_thread_n[0][0]	REG:u_mac0.wb_thread[0]	register output
wb_thread_n[0][1]	REG:u_mac0.wb_thread[1]	register output
wb_thread_n[0][2]	REG:u_mac0.wb_thread[2]	register output
lane_not_positive[1][0]	NET:net7422	tap mac1_lane0_mac4_not_positive
lane_negative[1][0]	NET:net7424	tap mac1_lane0_mac4_negative
lane_not_positive[1][1]	NET:_033877_	tap mac1_lane1_mac4_not_positive
lane_negative[1][1]	NET:_033894_	tap mac1_lane1_mac4_negative
lane_not_positive[1][2]	NET:_034175_	tap mac1_lane2_mac4_not_positive
lane_negative[1][2]	NET:_034178_	tap mac1_lane2_mac4_negative
lane_not_positive[1][3]	NET:net7404	tap mac1_lane3_mac4_not_positive
lane_negative[1][3]	NET:_034394_	tap mac1_lane3_mac4_negative
mac4_n[1]	REG:u_mac1.e2_mac4	register output
e2_mac_n[1]	REG:u_mac1.e2_mac	register output
acc_write[1][0]	NET:_011975_	tap mac1_acc_write0
acc_write[1][1]	NET:_011974_	tap mac1_acc_write1
acc_write[1][2]	NET:_011972_	tap mac1_acc_write2
acc_write[1][3]	NET:_011971_	tap mac1_acc_write3
low_not_positive_n[1]	NET:_027574_	tap mac1_low_form12_not_positive, complement
low_negative_n[1]	NET:_027631_	tap mac1_low_form12_negative, complement
high_not_positive_n[1]	NET:_027744_	tap mac1_high_form1_not_positive, complement
form_n[1][0]	REG:u_mac1.e3_form[0]	register output
form_n[1][1]	REG:u_mac1.e3_form[1]	register output
acc_high_n[1][0]	REG:u_mac1.e3_acc[32]	register output
acc_high_n[1][1]	REG:u_mac1.e3_acc[33]	register output
acc_high_n[1][2]	REG:u_mac1.e3_acc[34]	register output
acc_high_n[1][3]	REG:u_mac1.e3_acc[35]	register output
acc_high_n[1][4]	REG:u_mac1.e3_acc[36]	register output
acc_high_n[1][5]	REG:u_mac1.e3_acc[37]	register output
acc_high_n[1][6]	REG:u_mac1.e3_acc[38]	register output
acc_high_n[1][7]	REG:u_mac1.e3_acc[39]	register output
acc_high_n[1][8]	REG:u_mac1.e3_acc[40]	register output
acc_high_n[1][9]	REG:u_mac1.e3_acc[41]	register output
acc_high_n[1][10]	REG:u_mac1.e3_acc[42]	register output
acc_high_n[1][11]	REG:u_mac1.e3_acc[43]	register output
acc_high_n[1][12]	REG:u_mac1.e3_acc[44]	register output
acc_high_n[1][13]	REG:u_mac1.e3_acc[45]	register output
acc_high_n[1][14]	REG:u_mac1.e3_acc[46]	register output
acc_high_n[1][15]	REG:u_mac1.e3_acc[47]	register output
acc_high_n[1][16]	REG:u_mac1.e3_acc[48]	register output
acc_high_n[1][17]	REG:u_mac1.e3_acc[49]	register output
acc_high_n[1][18]	REG:u_mac1.e3_acc[50]	register output
acc_high_n[1][19]	REG:u_mac1.e3_acc[51]	register output
acc_high_n[1][20]	REG:u_mac1.e3_acc[52]	register output
acc_high_n[1][21]	REG:u_mac1.e3_acc[53]	register output
acc_high_n[1][22]	REG:u_mac1.e3_acc[54]	register output
acc_high_n[1][23]	REG:u_mac1.e3_acc[55]	register output
acc_high_n[1][24]	REG:u_mac1.e3_acc[56]	register output
acc_high_n[1][25]	REG:u_mac1.e3_acc[57]	register output
acc_high_n[1][26]	REG:u_mac1.e3_acc[58]	register output
acc_high_n[1][27]	REG:u_mac1.e3_acc[59]	register output
acc_high_n[1][28]	REG:u_mac1.e3_acc[60]	register output
acc_high_n[1][29]	REG:u_mac1.e3_acc[61]	register output
acc_high_n[1][30]	REG:u_mac1.e3_acc[62]	register output
acc_high_n[1][31]	REG:u_mac1.e3_acc[63]	register output
shift_n[1][0]	REG:u_mac1.e3_shift[0]	register output
shift_n[1][1]	REG:u_mac1.e3_shift[1]	register output
shift_n[1][2]	REG:u_mac1.e3_shift[2]	register output
shift_n[1][3]	REG:u_mac1.e3_shift[3]	register output
wb_valid_n[1]	REG:u_mac1.wb_valid	register output
wb_thread_n[1][0]	REG:u_mac1.wb_thread[0]	register output
wb_thread_n[1][1]	REG:u_mac1.wb_thread[1]	register output
wb_thread_n[1][2]	REG:u_mac1.wb_thread[2]	register output
launched[0]	NET:_012607_	tap launched_now0
launched[1]	NET:_012685_	tap launched_now1
launched[2]	NET:_012702_	tap launched_now2
launched[3]	NET:_012754_	tap launched_now3
pick[0]	NET:_044122_	tap pick0
pick[1]	NET:_044126_	tap pick1
pick[2]	NET:_044120_	tap pick2
pick[3]	NET:_044118_	tap pick3
reset_n	NET:net5260	tap core_reset
sat_flag_n[0]	FLOP:u_dispatch.sat_flag[0]	spare flop output
sat_flag_next[0]	FLOP:u_dispatch.sat_flag[0]	spare flop input
sat_flag_n[1]	FLOP:u_dispatch.sat_flag[1]	spare flop output
sat_flag_next[1]	FLOP:u_dispatch.sat_flag[1]	spare flop input
sat_flag_n[2]	FLOP:u_dispatch.sat_flag[2]	spare flop output
sat_flag_next[2]	FLOP:u_dispatch.sat_flag[2]	spare flop input
sat_flag_n[3]	FLOP:u_dispatch.sat_flag[3]	spare flop output
sat_flag_next[3]	FLOP:u_dispatch.sat_flag[3]	spare flop input
e2_lane_clamped_n[0][0]	FLOP:u_mac0.e2_lane_clamped[0]	spare flop output
e2_lane_clamped_next[0][0]	FLOP:u_mac0.e2_lane_clamped[0]	spare flop input
e2_lane_clamped_n[0][1]	FLOP:u_mac0.e2_lane_clamped[1]	spare flop output
e2_lane_clamped_next[0][1]	FLOP:u_mac0.e2_lane_clamped[1]	spare flop input
e2_lane_clamped_n[0][2]	FLOP:u_mac0.e2_lane_clamped[2]	spare flop output
e2_lane_clamped_next[0][2]	FLOP:u_mac0.e2_lane_clamped[2]	spare flop input
e2_lane_clamped_n[0][3]	FLOP:u_mac0.e2_lane_clamped[3]	spare flop output
e2_lane_clamped_next[0][3]	FLOP:u_mac0.e2_lane_clamped[3]	spare flop input
e2_written_n[0][0]	FLOP:u_mac0.e2_written[0]	spare flop output
e2_written_next[0][0]	FLOP:u_mac0.e2_written[0]	spare flop input
e2_written_n[0][1]	FLOP:u_mac0.e2_written[1]	spare flop output
e2_written_next[0][1]	FLOP:u_mac0.e2_written[1]	spare flop input
e2_written_n[0][2]	FLOP:u_mac0.e2_written[2]	spare flop output
e2_written_next[0][2]	FLOP:u_mac0.e2_written[2]	spare flop input
e2_written_n[0][3]	FLOP:u_mac0.e2_written[3]	spare flop output
e2_written_next[0][3]	FLOP:u_mac0.e2_written[3]	spare flop input
e3_clamped_n[0][0]	FLOP:u_mac0.e3_clamped[0]	spare flop output
e3_clamped_next[0][0]	FLOP:u_mac0.e3_clamped[0]	spare flop input
e3_clamped_n[0][1]	FLOP:u_mac0.e3_clamped[1]	spare flop output
e3_clamped_next[0][1]	FLOP:u_mac0.e3_clamped[1]	spare flop input
e2_lane_clamped_n[1][0]	FLOP:u_mac1.e2_lane_clamped[0]	spare flop output
e2_lane_clamped_next[1][0]	FLOP:u_mac1.e2_lane_clamped[0]	spare flop input
e2_lane_clamped_n[1][1]	FLOP:u_mac1.e2_lane_clamped[1]	spare flop output
e2_lane_clamped_next[1][1]	FLOP:u_mac1.e2_lane_clamped[1]	spare flop input
e2_lane_clamped_n[1][2]	FLOP:u_mac1.e2_lane_clamped[2]	spare flop output
e2_lane_clamped_next[1][2]	FLOP:u_mac1.e2_lane_clamped[2]	spare flop input
e2_lane_clamped_n[1][3]	FLOP:u_mac1.e2_lane_clamped[3]	spare flop output
e2_lane_clamped_next[1][3]	FLOP:u_mac1.e2_lane_clamped[3]	spare flop input
e2_written_n[1][0]	FLOP:u_mac1.e2_written[0]	spare flop output
e2_written_next[1][0]	FLOP:u_mac1.e2_written[0]	spare flop input
e2_written_n[1][1]	FLOP:u_mac1.e2_written[1]	spare flop output
e2_written_next[1][1]	FLOP:u_mac1.e2_written[1]	spare flop input
e2_written_n[1][2]	FLOP:u_mac1.e2_written[2]	spare flop output
e2_written_next[1][2]	FLOP:u_mac1.e2_written[2]	spare flop input
e2_written_n[1][3]	FLOP:u_mac1.e2_written[3]	spare flop output
e2_written_next[1][3]	FLOP:u_mac1.e2_written[3]	spare flop input
e3_clamped_n[1][0]	FLOP:u_mac1.e3_clamped[0]	spare flop output
e3_clamped_next[1][0]	FLOP:u_mac1.e3_clamped[0]	spare flop input
e3_clamped_n[1][1]	FLOP:u_mac1.e3_clamped[1]	spare flop output
e3_clamped_next[1][1]	FLOP:u_mac1.e3_clamped[1]	spare flop input
refusal_valid_n	REG:u_dispatch.refusal_valid	register output
refusal_bit_n	REG:u_dispatch.refusal_data[3]	register output
message_valid_term	PINS:u_dispatch.disp_retire_data[3]:A1	one data input of the load term of the message register
message_data_term	PINS:u_dispatch.disp_retire_data[3]:A3	the other
