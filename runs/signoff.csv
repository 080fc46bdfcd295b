name,figure,value
im2col_slice,bench_cycles,3494
im2col_slice,bench_longest_write_refusal,8
im2col_slice,bench_mbist_cycles,3990
im2col_slice,bench_net_writes_per_kcycle,998
im2col_slice,bench_padded_vectors_per_kcycle,4000
im2col_slice,bench_peak_end_ns,1537
im2col_slice,bench_peak_start_ns,1282
im2col_slice,bench_rate_bank0_k4,1000
im2col_slice,bench_rate_bank0_k4_s0,1000
im2col_slice,bench_rate_bank0_k4_s1,1000
im2col_slice,bench_rate_bank0_k4_s2,1000
im2col_slice,bench_rate_bank0_k4_s3,1000
im2col_slice,bench_rate_bank0_next,1000
im2col_slice,bench_rate_bank0_next_s0,1000
im2col_slice,bench_rate_bank0_next_s1,1000
im2col_slice,bench_rate_bank0_next_s2,1000
im2col_slice,bench_rate_bank0_next_s3,1000
im2col_slice,bench_rate_bp_k2_s2_d3,431
im2col_slice,bench_rate_bp_k2_s2_d3_s0,499
im2col_slice,bench_rate_bp_k2_s2_d3_s1,895
im2col_slice,bench_rate_bp_k2_s2_d3_s2,434
im2col_slice,bench_rate_bp_k2_s2_d3_s3,260
im2col_slice,bench_rate_bp_k3,483
im2col_slice,bench_rate_bp_k3_s0,503
im2col_slice,bench_rate_bp_k3_s1,870
im2col_slice,bench_rate_bp_k3_s2,446
im2col_slice,bench_rate_bp_k3_s3,256
im2col_slice,bench_rate_bp_k4_s2,437
im2col_slice,bench_rate_bp_k4_s2_s0,496
im2col_slice,bench_rate_bp_k4_s2_s1,877
im2col_slice,bench_rate_bp_k4_s2_s2,459
im2col_slice,bench_rate_bp_k4_s2_s3,244
im2col_slice,bench_rate_ctl_k3,1000
im2col_slice,bench_rate_ctl_k3_s0,1000
im2col_slice,bench_rate_ctl_k3_s1,1000
im2col_slice,bench_rate_ctl_k3_s2,1000
im2col_slice,bench_rate_ctl_k3_s3,1000
im2col_slice,bench_rate_g16_k1,1000
im2col_slice,bench_rate_g16_k1_s0,1000
im2col_slice,bench_rate_g16_k1_s1,1000
im2col_slice,bench_rate_k1_g11_s0,843
im2col_slice,bench_rate_k1_g11_s0_s0,843
im2col_slice,bench_rate_k1_g14_s0,1000
im2col_slice,bench_rate_k1_g14_s0_s0,1000
im2col_slice,bench_rate_k1_h70,1000
im2col_slice,bench_rate_k1_h70_s0,1000
im2col_slice,bench_rate_k1_h70_s1,1000
im2col_slice,bench_rate_k1_h70_s2,1000
im2col_slice,bench_rate_k1_h70_s3,1000
im2col_slice,bench_rate_k1_s2,881
im2col_slice,bench_rate_k1_s2_s0,881
im2col_slice,bench_rate_k1_s2_s1,881
im2col_slice,bench_rate_k1_s2_s2,881
im2col_slice,bench_rate_k1_s2_s3,881
im2col_slice,bench_rate_k1_s3_g16_s0,771
im2col_slice,bench_rate_k1_s3_g16_s0_s0,771
im2col_slice,bench_rate_k1_s3_s0,899
im2col_slice,bench_rate_k1_s3_s0_s0,899
im2col_slice,bench_rate_k1_s4_g16_s0,1000
im2col_slice,bench_rate_k1_s4_g16_s0_s0,1000
im2col_slice,bench_rate_k1_w18_s0,1000
im2col_slice,bench_rate_k1_w18_s0_s0,1000
im2col_slice,bench_rate_k2_d2,1000
im2col_slice,bench_rate_k2_d2_s0,1000
im2col_slice,bench_rate_k2_s2_g3,1000
im2col_slice,bench_rate_k2_s2_g3_s0,1000
im2col_slice,bench_rate_k2_s2_g3_s0_s0,1000
im2col_slice,bench_rate_k2_s2_g3_s1,1000
im2col_slice,bench_rate_k2_s2_g3_s2,1000
im2col_slice,bench_rate_k2_s3_d2,982
im2col_slice,bench_rate_k2_s3_d2_s0,982
im2col_slice,bench_rate_k2_s4_p10,1000
im2col_slice,bench_rate_k2_s4_p10_s0,1000
im2col_slice,bench_rate_k2_s4_p10_s1,1000
im2col_slice,bench_rate_k2_s4_p10_s2,1000
im2col_slice,bench_rate_k2_s4_p10_s3,1000
im2col_slice,bench_rate_k3_d4,1000
im2col_slice,bench_rate_k3_d4_s0,1000
im2col_slice,bench_rate_k3_d4_s1,1000
im2col_slice,bench_rate_k3_g4,1000
im2col_slice,bench_rate_k3_g4_s0,1000
im2col_slice,bench_rate_k3_g4_s1,1000
im2col_slice,bench_rate_k3_g4_s2,1000
im2col_slice,bench_rate_k3_s2_d3,1000
im2col_slice,bench_rate_k3_s2_d3_s0,1000
im2col_slice,bench_rate_k3_s2_w20,1000
im2col_slice,bench_rate_k3_s2_w20_s0,1000
im2col_slice,bench_rate_k3_s2_w20_s1,1000
im2col_slice,bench_rate_k3_s2_w20_s2,1000
im2col_slice,bench_rate_k3_s2_w20_s3,1000
im2col_slice,bench_rate_k3_s3_d4_s0,941
im2col_slice,bench_rate_k3_s3_d4_s0_s0,941
im2col_slice,bench_rate_k3_s3_g10_s0,1000
im2col_slice,bench_rate_k3_s3_g10_s0_s0,1000
im2col_slice,bench_rate_k3_s3_g2_l13_s0,1000
im2col_slice,bench_rate_k3_s3_g2_l13_s0_s0,1000
im2col_slice,bench_rate_k3_s3_l13_s0,1000
im2col_slice,bench_rate_k3_s3_l13_s0_s0,1000
im2col_slice,bench_rate_k3_s3_w34,1000
im2col_slice,bench_rate_k3_s3_w34_s0,1000
im2col_slice,bench_rate_k3_s3_w34_s1,1000
im2col_slice,bench_rate_k3_s3_w34_s2,1000
im2col_slice,bench_rate_k3_s3_w34_s3,1000
im2col_slice,bench_rate_k3_s4_g11_s0,1000
im2col_slice,bench_rate_k3_s4_g11_s0_s0,1000
im2col_slice,bench_rate_k3_s4_s0,1000
im2col_slice,bench_rate_k3_s4_s0_s0,1000
im2col_slice,bench_rate_k3_s4_w24,1000
im2col_slice,bench_rate_k3_s4_w24_s0,1000
im2col_slice,bench_rate_k3_s4_w24_s1,1000
im2col_slice,bench_rate_k3_w20,1000
im2col_slice,bench_rate_k3_w20_s0,1000
im2col_slice,bench_rate_k3_w20_s1,1000
im2col_slice,bench_rate_k3_w20_s2,1000
im2col_slice,bench_rate_k3_w20_s3,1000
im2col_slice,bench_rate_k4_s3_d2_s0,1000
im2col_slice,bench_rate_k4_s3_d2_s0_s0,1000
im2col_slice,bench_rate_k4_s3_d4,1000
im2col_slice,bench_rate_k4_s3_d4_s0,1000
im2col_slice,bench_rate_k4_s4_d3_r3_s0,1000
im2col_slice,bench_rate_k4_s4_d3_r3_s0_s0,1000
im2col_slice,bench_rate_k4_s4_d3_s0,955
im2col_slice,bench_rate_k4_s4_d3_s0_s0,955
im2col_slice,bench_rate_k4_s4_g13_s0,1000
im2col_slice,bench_rate_k4_s4_g13_s0_s0,1000
im2col_slice,bench_rate_k4_s4_w48,1000
im2col_slice,bench_rate_k4_s4_w48_s0,1000
im2col_slice,bench_rate_k4_s4_w48_s1,1000
im2col_slice,bench_rate_k5_d2,1000
im2col_slice,bench_rate_k5_d2_r3,1000
im2col_slice,bench_rate_k5_d2_r3_s0,1000
im2col_slice,bench_rate_k5_d2_r3_s1,1000
im2col_slice,bench_rate_k5_d2_r3_s2,1000
im2col_slice,bench_rate_k5_d2_r3_s3,1000
im2col_slice,bench_rate_k5_d2_r5,1000
im2col_slice,bench_rate_k5_d2_r5_s0,1000
im2col_slice,bench_rate_k5_d2_r5_s1,1000
im2col_slice,bench_rate_k5_d2_s0,1000
im2col_slice,bench_rate_k5_d2_s1,1000
im2col_slice,bench_rate_k5_d2_s2,1000
im2col_slice,bench_rate_k5_d3,1000
im2col_slice,bench_rate_k5_d3_s0,1000
im2col_slice,bench_rate_k5_d3_s1,1000
im2col_slice,bench_rate_k5_g4,1000
im2col_slice,bench_rate_k5_g4_s0,1000
im2col_slice,bench_rate_k5_g4_s1,1000
im2col_slice,bench_rate_k5_g4_s2,1000
im2col_slice,bench_rate_k5_s2_g2,1000
im2col_slice,bench_rate_k5_s2_g2_s0,1000
im2col_slice,bench_rate_k5_s2_g2_s1,1000
im2col_slice,bench_rate_k5_s2_g2_s2,1000
im2col_slice,bench_rate_k5_s2_g2_s3,1000
im2col_slice,bench_rate_k5_s2_g4,1000
im2col_slice,bench_rate_k5_s2_g4_s0,1000
im2col_slice,bench_rate_k5_s2_g4_s1,1000
im2col_slice,bench_rate_k5_s2_g4_s2,1000
im2col_slice,bench_rate_k5_s2_g4_s3,1000
im2col_slice,bench_rate_k5_s3_d2_s0,1000
im2col_slice,bench_rate_k5_s3_d2_s0_s0,1000
im2col_slice,bench_rate_k5_s3_tail_s0,1000
im2col_slice,bench_rate_k5_s3_tail_s0_s0,1000
im2col_slice,bench_rate_k5_s4_g10_top,1000
im2col_slice,bench_rate_k5_s4_g10_top_s0,1000
im2col_slice,bench_rate_k5_s4_g10_top_s1,1000
im2col_slice,bench_rate_k5_s4_g3_top,980
im2col_slice,bench_rate_k5_s4_g3_top_s0,991
im2col_slice,bench_rate_k5_s4_g3_top_s1,946
im2col_slice,bench_rate_k5_w10,1000
im2col_slice,bench_rate_k5_w10_s0,1000
im2col_slice,bench_rate_k5_w10_s1,1000
im2col_slice,bench_rate_k5_w10_s2,1000
im2col_slice,bench_rate_k5_w10_s3,1000
im2col_slice,bench_rate_k6_s2,1000
im2col_slice,bench_rate_k6_s2_s0,1000
im2col_slice,bench_rate_k6_s2_s1,1000
im2col_slice,bench_rate_k6_s2_s2,1000
im2col_slice,bench_rate_k6_s2_s3,1000
im2col_slice,bench_rate_k7_d2_r3,1000
im2col_slice,bench_rate_k7_d2_r3_s0,1000
im2col_slice,bench_rate_k7_d2_r3_s1,1000
im2col_slice,bench_rate_k7_d2_r3_s2,1000
im2col_slice,bench_rate_k7_d2_r5,1000
im2col_slice,bench_rate_k7_d2_r5_s0,1000
im2col_slice,bench_rate_k7_d2_r5_s1,1000
im2col_slice,bench_rate_k7_g2,1000
im2col_slice,bench_rate_k7_g2_h13,1000
im2col_slice,bench_rate_k7_g2_h13_s0,1000
im2col_slice,bench_rate_k7_g2_h13_s1,1000
im2col_slice,bench_rate_k7_g2_h13_s2,1000
im2col_slice,bench_rate_k7_g2_s0,1000
im2col_slice,bench_rate_k7_g2_s1,1000
im2col_slice,bench_rate_k7_g3,1000
im2col_slice,bench_rate_k7_g3_s0,1000
im2col_slice,bench_rate_k7_g3_s1,1000
im2col_slice,bench_rate_k7_g3_s2,1000
im2col_slice,bench_rate_k7_r3,1000
im2col_slice,bench_rate_k7_r3_s0,1000
im2col_slice,bench_rate_k7_r3_s1,1000
im2col_slice,bench_rate_k7_r3_s2,1000
im2col_slice,bench_rate_k7_r3_s3,1000
im2col_slice,bench_rate_k7_s3_d2_s0,1000
im2col_slice,bench_rate_k7_s3_d2_s0_s0,1000
im2col_slice,bench_rate_left_k5_s2,1000
im2col_slice,bench_rate_left_k5_s2_s0,1000
im2col_slice,bench_rate_left_k5_s2_s1,1000
im2col_slice,bench_rate_left_k5_s2_s2,1000
im2col_slice,bench_rate_left_k5_s2_s3,1000
im2col_slice,bench_rate_left_k7_s2,1000
im2col_slice,bench_rate_left_k7_s2_s0,1000
im2col_slice,bench_rate_left_k7_s2_s1,1000
im2col_slice,bench_rate_left_k7_s2_s2,1000
im2col_slice,bench_rate_left_k7_s2_s3,1000
im2col_slice,bench_rate_left_k7_s4_d2,1000
im2col_slice,bench_rate_left_k7_s4_d2_s0,1000
im2col_slice,bench_rate_left_k7_s4_d2_s1,1000
im2col_slice,bench_rate_left_k7_s4_d2_s2,1000
im2col_slice,bench_rate_left_k7_s4_d2_s3,1000
im2col_slice,bench_rate_next_k1,803
im2col_slice,bench_rate_next_k1_s0,803
im2col_slice,bench_rate_next_k1_s1,803
im2col_slice,bench_rate_next_k1_s2,803
im2col_slice,bench_rate_next_k1_s3,803
im2col_slice,bench_rate_rand_00,935
im2col_slice,bench_rate_rand_00_s0,923
im2col_slice,bench_rate_rand_00_s1,946
im2col_slice,bench_rate_rand_00_s2,936
im2col_slice,bench_rate_rand_00_s3,936
im2col_slice,bench_rate_rand_01,1000
im2col_slice,bench_rate_rand_01_s0,1000
im2col_slice,bench_rate_rand_01_s1,1000
im2col_slice,bench_rate_rand_02,1000
im2col_slice,bench_rate_rand_02_s0,1000
im2col_slice,bench_rate_rand_03,1000
im2col_slice,bench_rate_rand_03_s0,1000
im2col_slice,bench_rate_rand_03_s1,1000
im2col_slice,bench_rate_rand_04,1000
im2col_slice,bench_rate_rand_04_s0,1000
im2col_slice,bench_rate_rand_05,1000
im2col_slice,bench_rate_rand_05_s0,1000
im2col_slice,bench_rate_rand_06,1000
im2col_slice,bench_rate_rand_06_s0,1000
im2col_slice,bench_rate_rand_07,1000
im2col_slice,bench_rate_rand_07_s0,1000
im2col_slice,bench_rate_rand_08,1000
im2col_slice,bench_rate_rand_08_s0,1000
im2col_slice,bench_rate_rand_09,1000
im2col_slice,bench_rate_rand_09_s0,1000
im2col_slice,bench_rate_rand_10,1000
im2col_slice,bench_rate_rand_10_s0,1000
im2col_slice,bench_rate_rand_10_s1,1000
im2col_slice,bench_rate_rand_10_s2,1000
im2col_slice,bench_rate_rand_11,1000
im2col_slice,bench_rate_rand_11_s0,1000
im2col_slice,bench_rate_s4_d4_p15,1000
im2col_slice,bench_rate_s4_d4_p15_s0,1000
im2col_slice,bench_rate_s4_d4_p15_s1,1000
im2col_slice,bench_rate_s4_d4_p15_s2,1000
im2col_slice,bench_rate_s4_d4_p15_s3,1000
im2col_slice,bench_rate_tall_k1,1000
im2col_slice,bench_rate_tall_k1_s0,1000
im2col_slice,bench_rate_tall_k1_s1,1000
im2col_slice,bench_rate_tall_k1_s2,1000
im2col_slice,bench_rate_tall_k1_s3,1000
im2col_slice,bench_rate_workload,1000
im2col_slice,bench_rate_workload_padded,1000
im2col_slice,bench_rate_workload_padded_s0,1000
im2col_slice,bench_rate_workload_padded_s1,1000
im2col_slice,bench_rate_workload_padded_s2,1000
im2col_slice,bench_rate_workload_padded_s3,1000
im2col_slice,bench_rate_workload_s0,1000
im2col_slice,bench_rate_workload_s1,1000
im2col_slice,bench_rate_workload_s2,1000
im2col_slice,bench_rate_workload_s3,1000
im2col_slice,bench_vectors_per_kcycle,4000
im2col_slice,cell_area_um2,6698.31
im2col_slice,core_area_um2,14358.3
im2col_slice,die_area_um2,14422.9
im2col_slice,excepted_endpoints,0
im2col_slice,exceptions,9
im2col_slice,hold_slack_ns,0.003981
im2col_slice,period_ns,1
im2col_slice,power_mw,37.0798
im2col_slice,setup_slack_ns,0.01576
im2col_slice,synth_cells,31220
im2col_slice,timed_endpoints,83871
im2col_slice,wire_length_um,206473
im2col_slice_16,bench_cycles,2934
im2col_slice_16,bench_longest_write_refusal,8
im2col_slice_16,bench_mbist_cycles,3990
im2col_slice_16,bench_net_writes_per_kcycle,998
im2col_slice_16,bench_padded_vectors_per_kcycle,4000
im2col_slice_16,bench_peak_end_ns,1553
im2col_slice_16,bench_peak_start_ns,1298
im2col_slice_16,bench_rate_bank0_k4,1000
im2col_slice_16,bench_rate_bank0_k4_s0,1000
im2col_slice_16,bench_rate_bank0_k4_s1,1000
im2col_slice_16,bench_rate_bank0_k4_s2,1000
im2col_slice_16,bench_rate_bank0_k4_s3,1000
im2col_slice_16,bench_rate_bank0_next,1000
im2col_slice_16,bench_rate_bank0_next_s0,1000
im2col_slice_16,bench_rate_bank0_next_s1,1000
im2col_slice_16,bench_rate_bank0_next_s2,1000
im2col_slice_16,bench_rate_bank0_next_s3,1000
im2col_slice_16,bench_rate_bp_k2_s2_d3,435
im2col_slice_16,bench_rate_bp_k2_s2_d3_s0,485
im2col_slice_16,bench_rate_bp_k2_s2_d3_s1,800
im2col_slice_16,bench_rate_bp_k2_s2_d3_s2,500
im2col_slice_16,bench_rate_bp_k2_s2_d3_s3,257
im2col_slice_16,bench_rate_bp_k3,476
im2col_slice_16,bench_rate_bp_k3_s0,499
im2col_slice_16,bench_rate_bp_k3_s1,869
im2col_slice_16,bench_rate_bp_k3_s2,417
im2col_slice_16,bench_rate_bp_k3_s3,257
im2col_slice_16,bench_rate_bp_k4_s2,413
im2col_slice_16,bench_rate_bp_k4_s2_s0,504
im2col_slice_16,bench_rate_bp_k4_s2_s1,850
im2col_slice_16,bench_rate_bp_k4_s2_s2,422
im2col_slice_16,bench_rate_bp_k4_s2_s3,218
im2col_slice_16,bench_rate_ctl_k3,1000
im2col_slice_16,bench_rate_ctl_k3_s0,1000
im2col_slice_16,bench_rate_ctl_k3_s1,1000
im2col_slice_16,bench_rate_ctl_k3_s2,1000
im2col_slice_16,bench_rate_ctl_k3_s3,1000
im2col_slice_16,bench_rate_g16_k1,1000
im2col_slice_16,bench_rate_g16_k1_s0,1000
im2col_slice_16,bench_rate_g16_k1_s1,1000
im2col_slice_16,bench_rate_k1_g11_s0,843
im2col_slice_16,bench_rate_k1_g11_s0_s0,843
im2col_slice_16,bench_rate_k1_h70,1000
im2col_slice_16,bench_rate_k1_h70_s0,1000
im2col_slice_16,bench_rate_k1_h70_s1,1000
im2col_slice_16,bench_rate_k1_h70_s2,1000
im2col_slice_16,bench_rate_k1_h70_s3,1000
im2col_slice_16,bench_rate_k2_d2,1000
im2col_slice_16,bench_rate_k2_d2_s0,1000
im2col_slice_16,bench_rate_k2_s0,1000
im2col_slice_16,bench_rate_k2_s0_s0,1000
im2col_slice_16,bench_rate_k2_s3_d2,982
im2col_slice_16,bench_rate_k2_s3_d2_s0,982
im2col_slice_16,bench_rate_k3_d4,1000
im2col_slice_16,bench_rate_k3_d4_s0,1000
im2col_slice_16,bench_rate_k3_d4_s1,1000
im2col_slice_16,bench_rate_k3_g4,1000
im2col_slice_16,bench_rate_k3_g4_s0,1000
im2col_slice_16,bench_rate_k3_g4_s1,1000
im2col_slice_16,bench_rate_k3_g4_s2,1000
im2col_slice_16,bench_rate_k3_s2_d3,1000
im2col_slice_16,bench_rate_k3_s2_d3_s0,1000
im2col_slice_16,bench_rate_k4_s3_d4,1000
im2col_slice_16,bench_rate_k4_s3_d4_s0,1000
im2col_slice_16,bench_rate_k5_d2,1000
im2col_slice_16,bench_rate_k5_d2_r3,1000
im2col_slice_16,bench_rate_k5_d2_r3_s0,1000
im2col_slice_16,bench_rate_k5_d2_r3_s1,1000
im2col_slice_16,bench_rate_k5_d2_r3_s2,1000
im2col_slice_16,bench_rate_k5_d2_r3_s3,1000
im2col_slice_16,bench_rate_k5_d2_r5,1000
im2col_slice_16,bench_rate_k5_d2_r5_s0,1000
im2col_slice_16,bench_rate_k5_d2_r5_s1,1000
im2col_slice_16,bench_rate_k5_d2_s0,1000
im2col_slice_16,bench_rate_k5_d2_s1,1000
im2col_slice_16,bench_rate_k5_d2_s2,1000
im2col_slice_16,bench_rate_k5_d3,1000
im2col_slice_16,bench_rate_k5_d3_s0,1000
im2col_slice_16,bench_rate_k5_d3_s1,1000
im2col_slice_16,bench_rate_k5_g4,1000
im2col_slice_16,bench_rate_k5_g4_s0,1000
im2col_slice_16,bench_rate_k5_g4_s1,1000
im2col_slice_16,bench_rate_k5_g4_s2,1000
im2col_slice_16,bench_rate_k7_d2_r3,1000
im2col_slice_16,bench_rate_k7_d2_r3_s0,1000
im2col_slice_16,bench_rate_k7_d2_r3_s1,1000
im2col_slice_16,bench_rate_k7_d2_r3_s2,1000
im2col_slice_16,bench_rate_k7_d2_r5,1000
im2col_slice_16,bench_rate_k7_d2_r5_s0,1000
im2col_slice_16,bench_rate_k7_d2_r5_s1,1000
im2col_slice_16,bench_rate_k7_g2,1000
im2col_slice_16,bench_rate_k7_g2_h13,1000
im2col_slice_16,bench_rate_k7_g2_h13_s0,1000
im2col_slice_16,bench_rate_k7_g2_h13_s1,1000
im2col_slice_16,bench_rate_k7_g2_h13_s2,1000
im2col_slice_16,bench_rate_k7_g2_s0,1000
im2col_slice_16,bench_rate_k7_g2_s1,1000
im2col_slice_16,bench_rate_k7_g3,1000
im2col_slice_16,bench_rate_k7_g3_s0,1000
im2col_slice_16,bench_rate_k7_g3_s1,1000
im2col_slice_16,bench_rate_k7_g3_s2,1000
im2col_slice_16,bench_rate_k7_r3,1000
im2col_slice_16,bench_rate_k7_r3_s0,1000
im2col_slice_16,bench_rate_k7_r3_s1,1000
im2col_slice_16,bench_rate_k7_r3_s2,1000
im2col_slice_16,bench_rate_k7_r3_s3,1000
im2col_slice_16,bench_rate_left_k5_s2,1000
im2col_slice_16,bench_rate_left_k5_s2_s0,1000
im2col_slice_16,bench_rate_left_k5_s2_s1,1000
im2col_slice_16,bench_rate_left_k5_s2_s2,1000
im2col_slice_16,bench_rate_left_k5_s2_s3,1000
im2col_slice_16,bench_rate_left_k7_s2,1000
im2col_slice_16,bench_rate_left_k7_s2_s0,1000
im2col_slice_16,bench_rate_left_k7_s2_s1,1000
im2col_slice_16,bench_rate_left_k7_s2_s2,1000
im2col_slice_16,bench_rate_left_k7_s2_s3,1000
im2col_slice_16,bench_rate_left_k7_s4_d2,1000
im2col_slice_16,bench_rate_left_k7_s4_d2_s0,1000
im2col_slice_16,bench_rate_left_k7_s4_d2_s1,1000
im2col_slice_16,bench_rate_left_k7_s4_d2_s2,1000
im2col_slice_16,bench_rate_left_k7_s4_d2_s3,1000
im2col_slice_16,bench_rate_next_k1,564
im2col_slice_16,bench_rate_next_k1_s0,564
im2col_slice_16,bench_rate_next_k1_s1,564
im2col_slice_16,bench_rate_next_k1_s2,564
im2col_slice_16,bench_rate_next_k1_s3,564
im2col_slice_16,bench_rate_rand_00,758
im2col_slice_16,bench_rate_rand_00_s0,735
im2col_slice_16,bench_rate_rand_00_s1,787
im2col_slice_16,bench_rate_rand_00_s2,755
im2col_slice_16,bench_rate_rand_00_s3,755
im2col_slice_16,bench_rate_rand_01,1000
im2col_slice_16,bench_rate_rand_01_s0,1000
im2col_slice_16,bench_rate_rand_01_s1,1000
im2col_slice_16,bench_rate_rand_02,1000
im2col_slice_16,bench_rate_rand_02_s0,1000
im2col_slice_16,bench_rate_rand_03,1000
im2col_slice_16,bench_rate_rand_03_s0,1000
im2col_slice_16,bench_rate_rand_03_s1,1000
im2col_slice_16,bench_rate_rand_04,1000
im2col_slice_16,bench_rate_rand_04_s0,1000
im2col_slice_16,bench_rate_rand_05,1000
im2col_slice_16,bench_rate_rand_05_s0,1000
im2col_slice_16,bench_rate_rand_06,1000
im2col_slice_16,bench_rate_rand_06_s0,1000
im2col_slice_16,bench_rate_rand_07,1000
im2col_slice_16,bench_rate_rand_07_s0,1000
im2col_slice_16,bench_rate_rand_08,1000
im2col_slice_16,bench_rate_rand_08_s0,1000
im2col_slice_16,bench_rate_rand_09,1000
im2col_slice_16,bench_rate_rand_09_s0,1000
im2col_slice_16,bench_rate_rand_10,1000
im2col_slice_16,bench_rate_rand_10_s0,1000
im2col_slice_16,bench_rate_rand_10_s1,1000
im2col_slice_16,bench_rate_rand_10_s2,1000
im2col_slice_16,bench_rate_rand_11,960
im2col_slice_16,bench_rate_rand_11_s0,960
im2col_slice_16,bench_rate_tall_k1,1000
im2col_slice_16,bench_rate_tall_k1_s0,1000
im2col_slice_16,bench_rate_tall_k1_s1,1000
im2col_slice_16,bench_rate_tall_k1_s2,1000
im2col_slice_16,bench_rate_tall_k1_s3,1000
im2col_slice_16,bench_rate_workload,1000
im2col_slice_16,bench_rate_workload_padded,1000
im2col_slice_16,bench_rate_workload_padded_s0,1000
im2col_slice_16,bench_rate_workload_padded_s1,1000
im2col_slice_16,bench_rate_workload_padded_s2,1000
im2col_slice_16,bench_rate_workload_padded_s3,1000
im2col_slice_16,bench_rate_workload_s0,1000
im2col_slice_16,bench_rate_workload_s1,1000
im2col_slice_16,bench_rate_workload_s2,1000
im2col_slice_16,bench_rate_workload_s3,1000
im2col_slice_16,bench_vectors_per_kcycle,4000
im2col_slice_16,cell_area_um2,7490.94
im2col_slice_16,core_area_um2,15695.1
im2col_slice_16,die_area_um2,15762.7
im2col_slice_16,excepted_endpoints,0
im2col_slice_16,exceptions,9
im2col_slice_16,hold_slack_ns,0.004061
im2col_slice_16,period_ns,1
im2col_slice_16,power_mw,38.1945
im2col_slice_16,setup_slack_ns,0.027421
im2col_slice_16,synth_cells,34843
im2col_slice_16,timed_endpoints,94039
im2col_slice_16,wire_length_um,233348
im2col_top,bench_cycles,3494
im2col_top,bench_longest_write_refusal,8
im2col_top,bench_mbist_cycles,3990
im2col_top,bench_net_writes_per_kcycle,998
im2col_top,bench_padded_vectors_per_kcycle,4000
im2col_top,bench_peak_end_ns,1537
im2col_top,bench_peak_start_ns,1282
im2col_top,bench_rate_bank0_k4,1000
im2col_top,bench_rate_bank0_k4_s0,1000
im2col_top,bench_rate_bank0_k4_s1,1000
im2col_top,bench_rate_bank0_k4_s2,1000
im2col_top,bench_rate_bank0_k4_s3,1000
im2col_top,bench_rate_bank0_next,1000
im2col_top,bench_rate_bank0_next_s0,1000
im2col_top,bench_rate_bank0_next_s1,1000
im2col_top,bench_rate_bank0_next_s2,1000
im2col_top,bench_rate_bank0_next_s3,1000
im2col_top,bench_rate_bp_k2_s2_d3,431
im2col_top,bench_rate_bp_k2_s2_d3_s0,499
im2col_top,bench_rate_bp_k2_s2_d3_s1,895
im2col_top,bench_rate_bp_k2_s2_d3_s2,434
im2col_top,bench_rate_bp_k2_s2_d3_s3,260
im2col_top,bench_rate_bp_k3,483
im2col_top,bench_rate_bp_k3_s0,503
im2col_top,bench_rate_bp_k3_s1,870
im2col_top,bench_rate_bp_k3_s2,446
im2col_top,bench_rate_bp_k3_s3,256
im2col_top,bench_rate_bp_k4_s2,437
im2col_top,bench_rate_bp_k4_s2_s0,496
im2col_top,bench_rate_bp_k4_s2_s1,877
im2col_top,bench_rate_bp_k4_s2_s2,459
im2col_top,bench_rate_bp_k4_s2_s3,244
im2col_top,bench_rate_ctl_k3,1000
im2col_top,bench_rate_ctl_k3_s0,1000
im2col_top,bench_rate_ctl_k3_s1,1000
im2col_top,bench_rate_ctl_k3_s2,1000
im2col_top,bench_rate_ctl_k3_s3,1000
im2col_top,bench_rate_g16_k1,1000
im2col_top,bench_rate_g16_k1_s0,1000
im2col_top,bench_rate_g16_k1_s1,1000
im2col_top,bench_rate_k1_g11_s0,843
im2col_top,bench_rate_k1_g11_s0_s0,843
im2col_top,bench_rate_k1_g14_s0,1000
im2col_top,bench_rate_k1_g14_s0_s0,1000
im2col_top,bench_rate_k1_h70,1000
im2col_top,bench_rate_k1_h70_s0,1000
im2col_top,bench_rate_k1_h70_s1,1000
im2col_top,bench_rate_k1_h70_s2,1000
im2col_top,bench_rate_k1_h70_s3,1000
im2col_top,bench_rate_k1_s2,881
im2col_top,bench_rate_k1_s2_s0,881
im2col_top,bench_rate_k1_s2_s1,881
im2col_top,bench_rate_k1_s2_s2,881
im2col_top,bench_rate_k1_s2_s3,881
im2col_top,bench_rate_k1_s3_g16_s0,771
im2col_top,bench_rate_k1_s3_g16_s0_s0,771
im2col_top,bench_rate_k1_s3_s0,899
im2col_top,bench_rate_k1_s3_s0_s0,899
im2col_top,bench_rate_k1_s4_g16_s0,1000
im2col_top,bench_rate_k1_s4_g16_s0_s0,1000
im2col_top,bench_rate_k1_w18_s0,1000
im2col_top,bench_rate_k1_w18_s0_s0,1000
im2col_top,bench_rate_k2_d2,1000
im2col_top,bench_rate_k2_d2_s0,1000
im2col_top,bench_rate_k2_s2_g3,1000
im2col_top,bench_rate_k2_s2_g3_s0,1000
im2col_top,bench_rate_k2_s2_g3_s0_s0,1000
im2col_top,bench_rate_k2_s2_g3_s1,1000
im2col_top,bench_rate_k2_s2_g3_s2,1000
im2col_top,bench_rate_k2_s3_d2,982
im2col_top,bench_rate_k2_s3_d2_s0,982
im2col_top,bench_rate_k2_s4_p10,1000
im2col_top,bench_rate_k2_s4_p10_s0,1000
im2col_top,bench_rate_k2_s4_p10_s1,1000
im2col_top,bench_rate_k2_s4_p10_s2,1000
im2col_top,bench_rate_k2_s4_p10_s3,1000
im2col_top,bench_rate_k3_d4,1000
im2col_top,bench_rate_k3_d4_s0,1000
im2col_top,bench_rate_k3_d4_s1,1000
im2col_top,bench_rate_k3_g4,1000
im2col_top,bench_rate_k3_g4_s0,1000
im2col_top,bench_rate_k3_g4_s1,1000
im2col_top,bench_rate_k3_g4_s2,1000
im2col_top,bench_rate_k3_s2_d3,1000
im2col_top,bench_rate_k3_s2_d3_s0,1000
im2col_top,bench_rate_k3_s2_w20,1000
im2col_top,bench_rate_k3_s2_w20_s0,1000
im2col_top,bench_rate_k3_s2_w20_s1,1000
im2col_top,bench_rate_k3_s2_w20_s2,1000
im2col_top,bench_rate_k3_s2_w20_s3,1000
im2col_top,bench_rate_k3_s3_d4_s0,941
im2col_top,bench_rate_k3_s3_d4_s0_s0,941
im2col_top,bench_rate_k3_s3_g10_s0,1000
im2col_top,bench_rate_k3_s3_g10_s0_s0,1000
im2col_top,bench_rate_k3_s3_g2_l13_s0,1000
im2col_top,bench_rate_k3_s3_g2_l13_s0_s0,1000
im2col_top,bench_rate_k3_s3_l13_s0,1000
im2col_top,bench_rate_k3_s3_l13_s0_s0,1000
im2col_top,bench_rate_k3_s3_w34,1000
im2col_top,bench_rate_k3_s3_w34_s0,1000
im2col_top,bench_rate_k3_s3_w34_s1,1000
im2col_top,bench_rate_k3_s3_w34_s2,1000
im2col_top,bench_rate_k3_s3_w34_s3,1000
im2col_top,bench_rate_k3_s4_g11_s0,1000
im2col_top,bench_rate_k3_s4_g11_s0_s0,1000
im2col_top,bench_rate_k3_s4_s0,1000
im2col_top,bench_rate_k3_s4_s0_s0,1000
im2col_top,bench_rate_k3_s4_w24,1000
im2col_top,bench_rate_k3_s4_w24_s0,1000
im2col_top,bench_rate_k3_s4_w24_s1,1000
im2col_top,bench_rate_k3_w20,1000
im2col_top,bench_rate_k3_w20_s0,1000
im2col_top,bench_rate_k3_w20_s1,1000
im2col_top,bench_rate_k3_w20_s2,1000
im2col_top,bench_rate_k3_w20_s3,1000
im2col_top,bench_rate_k4_s3_d2_s0,1000
im2col_top,bench_rate_k4_s3_d2_s0_s0,1000
im2col_top,bench_rate_k4_s3_d4,1000
im2col_top,bench_rate_k4_s3_d4_s0,1000
im2col_top,bench_rate_k4_s4_d3_r3_s0,1000
im2col_top,bench_rate_k4_s4_d3_r3_s0_s0,1000
im2col_top,bench_rate_k4_s4_d3_s0,955
im2col_top,bench_rate_k4_s4_d3_s0_s0,955
im2col_top,bench_rate_k4_s4_g13_s0,1000
im2col_top,bench_rate_k4_s4_g13_s0_s0,1000
im2col_top,bench_rate_k4_s4_w48,1000
im2col_top,bench_rate_k4_s4_w48_s0,1000
im2col_top,bench_rate_k4_s4_w48_s1,1000
im2col_top,bench_rate_k5_d2,1000
im2col_top,bench_rate_k5_d2_r3,1000
im2col_top,bench_rate_k5_d2_r3_s0,1000
im2col_top,bench_rate_k5_d2_r3_s1,1000
im2col_top,bench_rate_k5_d2_r3_s2,1000
im2col_top,bench_rate_k5_d2_r3_s3,1000
im2col_top,bench_rate_k5_d2_r5,1000
im2col_top,bench_rate_k5_d2_r5_s0,1000
im2col_top,bench_rate_k5_d2_r5_s1,1000
im2col_top,bench_rate_k5_d2_s0,1000
im2col_top,bench_rate_k5_d2_s1,1000
im2col_top,bench_rate_k5_d2_s2,1000
im2col_top,bench_rate_k5_d3,1000
im2col_top,bench_rate_k5_d3_s0,1000
im2col_top,bench_rate_k5_d3_s1,1000
im2col_top,bench_rate_k5_g4,1000
im2col_top,bench_rate_k5_g4_s0,1000
im2col_top,bench_rate_k5_g4_s1,1000
im2col_top,bench_rate_k5_g4_s2,1000
im2col_top,bench_rate_k5_s2_g2,1000
im2col_top,bench_rate_k5_s2_g2_s0,1000
im2col_top,bench_rate_k5_s2_g2_s1,1000
im2col_top,bench_rate_k5_s2_g2_s2,1000
im2col_top,bench_rate_k5_s2_g2_s3,1000
im2col_top,bench_rate_k5_s2_g4,1000
im2col_top,bench_rate_k5_s2_g4_s0,1000
im2col_top,bench_rate_k5_s2_g4_s1,1000
im2col_top,bench_rate_k5_s2_g4_s2,1000
im2col_top,bench_rate_k5_s2_g4_s3,1000
im2col_top,bench_rate_k5_s3_d2_s0,1000
im2col_top,bench_rate_k5_s3_d2_s0_s0,1000
im2col_top,bench_rate_k5_s3_tail_s0,1000
im2col_top,bench_rate_k5_s3_tail_s0_s0,1000
im2col_top,bench_rate_k5_s4_g10_top,1000
im2col_top,bench_rate_k5_s4_g10_top_s0,1000
im2col_top,bench_rate_k5_s4_g10_top_s1,1000
im2col_top,bench_rate_k5_s4_g3_top,980
im2col_top,bench_rate_k5_s4_g3_top_s0,991
im2col_top,bench_rate_k5_s4_g3_top_s1,946
im2col_top,bench_rate_k5_w10,1000
im2col_top,bench_rate_k5_w10_s0,1000
im2col_top,bench_rate_k5_w10_s1,1000
im2col_top,bench_rate_k5_w10_s2,1000
im2col_top,bench_rate_k5_w10_s3,1000
im2col_top,bench_rate_k6_s2,1000
im2col_top,bench_rate_k6_s2_s0,1000
im2col_top,bench_rate_k6_s2_s1,1000
im2col_top,bench_rate_k6_s2_s2,1000
im2col_top,bench_rate_k6_s2_s3,1000
im2col_top,bench_rate_k7_d2_r3,1000
im2col_top,bench_rate_k7_d2_r3_s0,1000
im2col_top,bench_rate_k7_d2_r3_s1,1000
im2col_top,bench_rate_k7_d2_r3_s2,1000
im2col_top,bench_rate_k7_d2_r5,1000
im2col_top,bench_rate_k7_d2_r5_s0,1000
im2col_top,bench_rate_k7_d2_r5_s1,1000
im2col_top,bench_rate_k7_g2,1000
im2col_top,bench_rate_k7_g2_h13,1000
im2col_top,bench_rate_k7_g2_h13_s0,1000
im2col_top,bench_rate_k7_g2_h13_s1,1000
im2col_top,bench_rate_k7_g2_h13_s2,1000
im2col_top,bench_rate_k7_g2_s0,1000
im2col_top,bench_rate_k7_g2_s1,1000
im2col_top,bench_rate_k7_g3,1000
im2col_top,bench_rate_k7_g3_s0,1000
im2col_top,bench_rate_k7_g3_s1,1000
im2col_top,bench_rate_k7_g3_s2,1000
im2col_top,bench_rate_k7_r3,1000
im2col_top,bench_rate_k7_r3_s0,1000
im2col_top,bench_rate_k7_r3_s1,1000
im2col_top,bench_rate_k7_r3_s2,1000
im2col_top,bench_rate_k7_r3_s3,1000
im2col_top,bench_rate_k7_s3_d2_s0,1000
im2col_top,bench_rate_k7_s3_d2_s0_s0,1000
im2col_top,bench_rate_left_k5_s2,1000
im2col_top,bench_rate_left_k5_s2_s0,1000
im2col_top,bench_rate_left_k5_s2_s1,1000
im2col_top,bench_rate_left_k5_s2_s2,1000
im2col_top,bench_rate_left_k5_s2_s3,1000
im2col_top,bench_rate_left_k7_s2,1000
im2col_top,bench_rate_left_k7_s2_s0,1000
im2col_top,bench_rate_left_k7_s2_s1,1000
im2col_top,bench_rate_left_k7_s2_s2,1000
im2col_top,bench_rate_left_k7_s2_s3,1000
im2col_top,bench_rate_left_k7_s4_d2,1000
im2col_top,bench_rate_left_k7_s4_d2_s0,1000
im2col_top,bench_rate_left_k7_s4_d2_s1,1000
im2col_top,bench_rate_left_k7_s4_d2_s2,1000
im2col_top,bench_rate_left_k7_s4_d2_s3,1000
im2col_top,bench_rate_next_k1,803
im2col_top,bench_rate_next_k1_s0,803
im2col_top,bench_rate_next_k1_s1,803
im2col_top,bench_rate_next_k1_s2,803
im2col_top,bench_rate_next_k1_s3,803
im2col_top,bench_rate_rand_00,935
im2col_top,bench_rate_rand_00_s0,923
im2col_top,bench_rate_rand_00_s1,946
im2col_top,bench_rate_rand_00_s2,936
im2col_top,bench_rate_rand_00_s3,936
im2col_top,bench_rate_rand_01,1000
im2col_top,bench_rate_rand_01_s0,1000
im2col_top,bench_rate_rand_01_s1,1000
im2col_top,bench_rate_rand_02,1000
im2col_top,bench_rate_rand_02_s0,1000
im2col_top,bench_rate_rand_03,1000
im2col_top,bench_rate_rand_03_s0,1000
im2col_top,bench_rate_rand_03_s1,1000
im2col_top,bench_rate_rand_04,1000
im2col_top,bench_rate_rand_04_s0,1000
im2col_top,bench_rate_rand_05,1000
im2col_top,bench_rate_rand_05_s0,1000
im2col_top,bench_rate_rand_06,1000
im2col_top,bench_rate_rand_06_s0,1000
im2col_top,bench_rate_rand_07,1000
im2col_top,bench_rate_rand_07_s0,1000
im2col_top,bench_rate_rand_08,1000
im2col_top,bench_rate_rand_08_s0,1000
im2col_top,bench_rate_rand_09,1000
im2col_top,bench_rate_rand_09_s0,1000
im2col_top,bench_rate_rand_10,1000
im2col_top,bench_rate_rand_10_s0,1000
im2col_top,bench_rate_rand_10_s1,1000
im2col_top,bench_rate_rand_10_s2,1000
im2col_top,bench_rate_rand_11,1000
im2col_top,bench_rate_rand_11_s0,1000
im2col_top,bench_rate_s4_d4_p15,1000
im2col_top,bench_rate_s4_d4_p15_s0,1000
im2col_top,bench_rate_s4_d4_p15_s1,1000
im2col_top,bench_rate_s4_d4_p15_s2,1000
im2col_top,bench_rate_s4_d4_p15_s3,1000
im2col_top,bench_rate_tall_k1,1000
im2col_top,bench_rate_tall_k1_s0,1000
im2col_top,bench_rate_tall_k1_s1,1000
im2col_top,bench_rate_tall_k1_s2,1000
im2col_top,bench_rate_tall_k1_s3,1000
im2col_top,bench_rate_workload,1000
im2col_top,bench_rate_workload_padded,1000
im2col_top,bench_rate_workload_padded_s0,1000
im2col_top,bench_rate_workload_padded_s1,1000
im2col_top,bench_rate_workload_padded_s2,1000
im2col_top,bench_rate_workload_padded_s3,1000
im2col_top,bench_rate_workload_s0,1000
im2col_top,bench_rate_workload_s1,1000
im2col_top,bench_rate_workload_s2,1000
im2col_top,bench_rate_workload_s3,1000
im2col_top,bench_vectors_per_kcycle,4000
im2col_top,cell_area_um2,3298.52
im2col_top,core_area_um2,122294
im2col_top,die_area_um2,122582
im2col_top,excepted_endpoints,3372
im2col_top,exceptions,26
im2col_top,hold_slack_ns,0.004053
im2col_top,max_delays_ns,36.5
im2col_top,period_ns,1
im2col_top,power_mw,228.19
im2col_top,setup_slack_ns,0.048889
im2col_top,synth_cells,11459
im2col_top,timed_endpoints,37947
im2col_top,wire_length_um,471449
im2col_top_16,bench_cycles,2934
im2col_top_16,bench_longest_write_refusal,8
im2col_top_16,bench_mbist_cycles,3990
im2col_top_16,bench_net_writes_per_kcycle,998
im2col_top_16,bench_padded_vectors_per_kcycle,4000
im2col_top_16,bench_peak_end_ns,1553
im2col_top_16,bench_peak_start_ns,1298
im2col_top_16,bench_rate_bank0_k4,1000
im2col_top_16,bench_rate_bank0_k4_s0,1000
im2col_top_16,bench_rate_bank0_k4_s1,1000
im2col_top_16,bench_rate_bank0_k4_s2,1000
im2col_top_16,bench_rate_bank0_k4_s3,1000
im2col_top_16,bench_rate_bank0_next,1000
im2col_top_16,bench_rate_bank0_next_s0,1000
im2col_top_16,bench_rate_bank0_next_s1,1000
im2col_top_16,bench_rate_bank0_next_s2,1000
im2col_top_16,bench_rate_bank0_next_s3,1000
im2col_top_16,bench_rate_bp_k2_s2_d3,435
im2col_top_16,bench_rate_bp_k2_s2_d3_s0,485
im2col_top_16,bench_rate_bp_k2_s2_d3_s1,800
im2col_top_16,bench_rate_bp_k2_s2_d3_s2,500
im2col_top_16,bench_rate_bp_k2_s2_d3_s3,257
im2col_top_16,bench_rate_bp_k3,476
im2col_top_16,bench_rate_bp_k3_s0,499
im2col_top_16,bench_rate_bp_k3_s1,869
im2col_top_16,bench_rate_bp_k3_s2,417
im2col_top_16,bench_rate_bp_k3_s3,257
im2col_top_16,bench_rate_bp_k4_s2,413
im2col_top_16,bench_rate_bp_k4_s2_s0,504
im2col_top_16,bench_rate_bp_k4_s2_s1,850
im2col_top_16,bench_rate_bp_k4_s2_s2,422
im2col_top_16,bench_rate_bp_k4_s2_s3,218
im2col_top_16,bench_rate_ctl_k3,1000
im2col_top_16,bench_rate_ctl_k3_s0,1000
im2col_top_16,bench_rate_ctl_k3_s1,1000
im2col_top_16,bench_rate_ctl_k3_s2,1000
im2col_top_16,bench_rate_ctl_k3_s3,1000
im2col_top_16,bench_rate_g16_k1,1000
im2col_top_16,bench_rate_g16_k1_s0,1000
im2col_top_16,bench_rate_g16_k1_s1,1000
im2col_top_16,bench_rate_k1_g11_s0,843
im2col_top_16,bench_rate_k1_g11_s0_s0,843
im2col_top_16,bench_rate_k1_h70,1000
im2col_top_16,bench_rate_k1_h70_s0,1000
im2col_top_16,bench_rate_k1_h70_s1,1000
im2col_top_16,bench_rate_k1_h70_s2,1000
im2col_top_16,bench_rate_k1_h70_s3,1000
im2col_top_16,bench_rate_k2_d2,1000
im2col_top_16,bench_rate_k2_d2_s0,1000
im2col_top_16,bench_rate_k2_s0,1000
im2col_top_16,bench_rate_k2_s0_s0,1000
im2col_top_16,bench_rate_k2_s3_d2,982
im2col_top_16,bench_rate_k2_s3_d2_s0,982
im2col_top_16,bench_rate_k3_d4,1000
im2col_top_16,bench_rate_k3_d4_s0,1000
im2col_top_16,bench_rate_k3_d4_s1,1000
im2col_top_16,bench_rate_k3_g4,1000
im2col_top_16,bench_rate_k3_g4_s0,1000
im2col_top_16,bench_rate_k3_g4_s1,1000
im2col_top_16,bench_rate_k3_g4_s2,1000
im2col_top_16,bench_rate_k3_s2_d3,1000
im2col_top_16,bench_rate_k3_s2_d3_s0,1000
im2col_top_16,bench_rate_k4_s3_d4,1000
im2col_top_16,bench_rate_k4_s3_d4_s0,1000
im2col_top_16,bench_rate_k5_d2,1000
im2col_top_16,bench_rate_k5_d2_r3,1000
im2col_top_16,bench_rate_k5_d2_r3_s0,1000
im2col_top_16,bench_rate_k5_d2_r3_s1,1000
im2col_top_16,bench_rate_k5_d2_r3_s2,1000
im2col_top_16,bench_rate_k5_d2_r3_s3,1000
im2col_top_16,bench_rate_k5_d2_r5,1000
im2col_top_16,bench_rate_k5_d2_r5_s0,1000
im2col_top_16,bench_rate_k5_d2_r5_s1,1000
im2col_top_16,bench_rate_k5_d2_s0,1000
im2col_top_16,bench_rate_k5_d2_s1,1000
im2col_top_16,bench_rate_k5_d2_s2,1000
im2col_top_16,bench_rate_k5_d3,1000
im2col_top_16,bench_rate_k5_d3_s0,1000
im2col_top_16,bench_rate_k5_d3_s1,1000
im2col_top_16,bench_rate_k5_g4,1000
im2col_top_16,bench_rate_k5_g4_s0,1000
im2col_top_16,bench_rate_k5_g4_s1,1000
im2col_top_16,bench_rate_k5_g4_s2,1000
im2col_top_16,bench_rate_k7_d2_r3,1000
im2col_top_16,bench_rate_k7_d2_r3_s0,1000
im2col_top_16,bench_rate_k7_d2_r3_s1,1000
im2col_top_16,bench_rate_k7_d2_r3_s2,1000
im2col_top_16,bench_rate_k7_d2_r5,1000
im2col_top_16,bench_rate_k7_d2_r5_s0,1000
im2col_top_16,bench_rate_k7_d2_r5_s1,1000
im2col_top_16,bench_rate_k7_g2,1000
im2col_top_16,bench_rate_k7_g2_h13,1000
im2col_top_16,bench_rate_k7_g2_h13_s0,1000
im2col_top_16,bench_rate_k7_g2_h13_s1,1000
im2col_top_16,bench_rate_k7_g2_h13_s2,1000
im2col_top_16,bench_rate_k7_g2_s0,1000
im2col_top_16,bench_rate_k7_g2_s1,1000
im2col_top_16,bench_rate_k7_g3,1000
im2col_top_16,bench_rate_k7_g3_s0,1000
im2col_top_16,bench_rate_k7_g3_s1,1000
im2col_top_16,bench_rate_k7_g3_s2,1000
im2col_top_16,bench_rate_k7_r3,1000
im2col_top_16,bench_rate_k7_r3_s0,1000
im2col_top_16,bench_rate_k7_r3_s1,1000
im2col_top_16,bench_rate_k7_r3_s2,1000
im2col_top_16,bench_rate_k7_r3_s3,1000
im2col_top_16,bench_rate_left_k5_s2,1000
im2col_top_16,bench_rate_left_k5_s2_s0,1000
im2col_top_16,bench_rate_left_k5_s2_s1,1000
im2col_top_16,bench_rate_left_k5_s2_s2,1000
im2col_top_16,bench_rate_left_k5_s2_s3,1000
im2col_top_16,bench_rate_left_k7_s2,1000
im2col_top_16,bench_rate_left_k7_s2_s0,1000
im2col_top_16,bench_rate_left_k7_s2_s1,1000
im2col_top_16,bench_rate_left_k7_s2_s2,1000
im2col_top_16,bench_rate_left_k7_s2_s3,1000
im2col_top_16,bench_rate_left_k7_s4_d2,1000
im2col_top_16,bench_rate_left_k7_s4_d2_s0,1000
im2col_top_16,bench_rate_left_k7_s4_d2_s1,1000
im2col_top_16,bench_rate_left_k7_s4_d2_s2,1000
im2col_top_16,bench_rate_left_k7_s4_d2_s3,1000
im2col_top_16,bench_rate_next_k1,564
im2col_top_16,bench_rate_next_k1_s0,564
im2col_top_16,bench_rate_next_k1_s1,564
im2col_top_16,bench_rate_next_k1_s2,564
im2col_top_16,bench_rate_next_k1_s3,564
im2col_top_16,bench_rate_rand_00,758
im2col_top_16,bench_rate_rand_00_s0,735
im2col_top_16,bench_rate_rand_00_s1,787
im2col_top_16,bench_rate_rand_00_s2,755
im2col_top_16,bench_rate_rand_00_s3,755
im2col_top_16,bench_rate_rand_01,1000
im2col_top_16,bench_rate_rand_01_s0,1000
im2col_top_16,bench_rate_rand_01_s1,1000
im2col_top_16,bench_rate_rand_02,1000
im2col_top_16,bench_rate_rand_02_s0,1000
im2col_top_16,bench_rate_rand_03,1000
im2col_top_16,bench_rate_rand_03_s0,1000
im2col_top_16,bench_rate_rand_03_s1,1000
im2col_top_16,bench_rate_rand_04,1000
im2col_top_16,bench_rate_rand_04_s0,1000
im2col_top_16,bench_rate_rand_05,1000
im2col_top_16,bench_rate_rand_05_s0,1000
im2col_top_16,bench_rate_rand_06,1000
im2col_top_16,bench_rate_rand_06_s0,1000
im2col_top_16,bench_rate_rand_07,1000
im2col_top_16,bench_rate_rand_07_s0,1000
im2col_top_16,bench_rate_rand_08,1000
im2col_top_16,bench_rate_rand_08_s0,1000
im2col_top_16,bench_rate_rand_09,1000
im2col_top_16,bench_rate_rand_09_s0,1000
im2col_top_16,bench_rate_rand_10,1000
im2col_top_16,bench_rate_rand_10_s0,1000
im2col_top_16,bench_rate_rand_10_s1,1000
im2col_top_16,bench_rate_rand_10_s2,1000
im2col_top_16,bench_rate_rand_11,960
im2col_top_16,bench_rate_rand_11_s0,960
im2col_top_16,bench_rate_tall_k1,1000
im2col_top_16,bench_rate_tall_k1_s0,1000
im2col_top_16,bench_rate_tall_k1_s1,1000
im2col_top_16,bench_rate_tall_k1_s2,1000
im2col_top_16,bench_rate_tall_k1_s3,1000
im2col_top_16,bench_rate_workload,1000
im2col_top_16,bench_rate_workload_padded,1000
im2col_top_16,bench_rate_workload_padded_s0,1000
im2col_top_16,bench_rate_workload_padded_s1,1000
im2col_top_16,bench_rate_workload_padded_s2,1000
im2col_top_16,bench_rate_workload_padded_s3,1000
im2col_top_16,bench_rate_workload_s0,1000
im2col_top_16,bench_rate_workload_s1,1000
im2col_top_16,bench_rate_workload_s2,1000
im2col_top_16,bench_rate_workload_s3,1000
im2col_top_16,bench_vectors_per_kcycle,4000
im2col_top_16,cell_area_um2,3310.08
im2col_top_16,core_area_um2,127350
im2col_top_16,die_area_um2,127650
im2col_top_16,excepted_endpoints,3372
im2col_top_16,exceptions,26
im2col_top_16,hold_slack_ns,0.004082
im2col_top_16,max_delays_ns,36.5
im2col_top_16,period_ns,1
im2col_top_16,power_mw,233.372
im2col_top_16,setup_slack_ns,0.035644
im2col_top_16,synth_cells,11453
im2col_top_16,timed_endpoints,38971
im2col_top_16,wire_length_um,510737
im2col_top_eco,bench_cycles,3459
im2col_top_eco,bench_longest_write_refusal,8
im2col_top_eco,bench_mbist_cycles,3990
im2col_top_eco,bench_net_writes_per_kcycle,998
im2col_top_eco,bench_peak_end_ns,1498
im2col_top_eco,bench_peak_start_ns,1243
im2col_top_eco,bench_rate_bank0_k4,1000
im2col_top_eco,bench_rate_bank0_k4_s0,1000
im2col_top_eco,bench_rate_bank0_k4_s1,1000
im2col_top_eco,bench_rate_bank0_k4_s2,1000
im2col_top_eco,bench_rate_bank0_k4_s3,1000
im2col_top_eco,bench_rate_bank0_next,1000
im2col_top_eco,bench_rate_bank0_next_s0,1000
im2col_top_eco,bench_rate_bank0_next_s1,1000
im2col_top_eco,bench_rate_bank0_next_s2,1000
im2col_top_eco,bench_rate_bank0_next_s3,1000
im2col_top_eco,bench_rate_bp_k2_s2_d3,432
im2col_top_eco,bench_rate_bp_k2_s2_d3_s0,499
im2col_top_eco,bench_rate_bp_k2_s2_d3_s1,869
im2col_top_eco,bench_rate_bp_k2_s2_d3_s2,437
im2col_top_eco,bench_rate_bp_k2_s2_d3_s3,262
im2col_top_eco,bench_rate_bp_k3,484
im2col_top_eco,bench_rate_bp_k3_s0,503
im2col_top_eco,bench_rate_bp_k3_s1,870
im2col_top_eco,bench_rate_bp_k3_s2,444
im2col_top_eco,bench_rate_bp_k3_s3,258
im2col_top_eco,bench_rate_bp_k4_s2,432
im2col_top_eco,bench_rate_bp_k4_s2_s0,498
im2col_top_eco,bench_rate_bp_k4_s2_s1,874
im2col_top_eco,bench_rate_bp_k4_s2_s2,450
im2col_top_eco,bench_rate_bp_k4_s2_s3,239
im2col_top_eco,bench_rate_ctl_k3,1000
im2col_top_eco,bench_rate_ctl_k3_s0,1000
im2col_top_eco,bench_rate_ctl_k3_s1,1000
im2col_top_eco,bench_rate_ctl_k3_s2,1000
im2col_top_eco,bench_rate_ctl_k3_s3,1000
im2col_top_eco,bench_rate_g16_k1,1000
im2col_top_eco,bench_rate_g16_k1_s0,1000
im2col_top_eco,bench_rate_g16_k1_s1,1000
im2col_top_eco,bench_rate_k1_h70,1000
im2col_top_eco,bench_rate_k1_h70_s0,1000
im2col_top_eco,bench_rate_k1_h70_s1,1000
im2col_top_eco,bench_rate_k1_h70_s2,1000
im2col_top_eco,bench_rate_k1_h70_s3,1000
im2col_top_eco,bench_rate_k1_s2,762
im2col_top_eco,bench_rate_k1_s2_s0,762
im2col_top_eco,bench_rate_k1_s2_s1,762
im2col_top_eco,bench_rate_k1_s2_s2,762
im2col_top_eco,bench_rate_k1_s2_s3,762
im2col_top_eco,bench_rate_k2_d2,1000
im2col_top_eco,bench_rate_k2_d2_s0,1000
im2col_top_eco,bench_rate_k2_s2_g3,874
im2col_top_eco,bench_rate_k2_s2_g3_s0,988
im2col_top_eco,bench_rate_k2_s2_g3_s0_s0,988
im2col_top_eco,bench_rate_k2_s2_g3_s1,913
im2col_top_eco,bench_rate_k2_s2_g3_s2,850
im2col_top_eco,bench_rate_k2_s3_d2,874
im2col_top_eco,bench_rate_k2_s3_d2_s0,874
im2col_top_eco,bench_rate_k3_d4,1000
im2col_top_eco,bench_rate_k3_d4_s0,1000
im2col_top_eco,bench_rate_k3_d4_s1,1000
im2col_top_eco,bench_rate_k3_g4,1000
im2col_top_eco,bench_rate_k3_g4_s0,1000
im2col_top_eco,bench_rate_k3_g4_s1,1000
im2col_top_eco,bench_rate_k3_g4_s2,1000
im2col_top_eco,bench_rate_k3_s2_d3,990
im2col_top_eco,bench_rate_k3_s2_d3_s0,990
im2col_top_eco,bench_rate_k3_s2_w20,1000
im2col_top_eco,bench_rate_k3_s2_w20_s0,1000
im2col_top_eco,bench_rate_k3_s2_w20_s1,1000
im2col_top_eco,bench_rate_k3_s2_w20_s2,1000
im2col_top_eco,bench_rate_k3_s2_w20_s3,1000
im2col_top_eco,bench_rate_k3_s3_w34,800
im2col_top_eco,bench_rate_k3_s3_w34_s0,800
im2col_top_eco,bench_rate_k3_s3_w34_s1,800
im2col_top_eco,bench_rate_k3_s3_w34_s2,800
im2col_top_eco,bench_rate_k3_s3_w34_s3,800
im2col_top_eco,bench_rate_k3_s4_w24,1000
im2col_top_eco,bench_rate_k3_s4_w24_s0,1000
im2col_top_eco,bench_rate_k3_s4_w24_s1,1000
im2col_top_eco,bench_rate_k3_w20,1000
im2col_top_eco,bench_rate_k3_w20_s0,1000
im2col_top_eco,bench_rate_k3_w20_s1,1000
im2col_top_eco,bench_rate_k3_w20_s2,1000
im2col_top_eco,bench_rate_k3_w20_s3,1000
im2col_top_eco,bench_rate_k4_s3_d4,1000
im2col_top_eco,bench_rate_k4_s3_d4_s0,1000
im2col_top_eco,bench_rate_k4_s4_w48,731
im2col_top_eco,bench_rate_k4_s4_w48_s0,731
im2col_top_eco,bench_rate_k4_s4_w48_s1,731
im2col_top_eco,bench_rate_k5_d2,1000
im2col_top_eco,bench_rate_k5_d2_r3,1000
im2col_top_eco,bench_rate_k5_d2_r3_s0,1000
im2col_top_eco,bench_rate_k5_d2_r3_s1,1000
im2col_top_eco,bench_rate_k5_d2_r3_s2,1000
im2col_top_eco,bench_rate_k5_d2_r3_s3,1000
im2col_top_eco,bench_rate_k5_d2_r5,1000
im2col_top_eco,bench_rate_k5_d2_r5_s0,1000
im2col_top_eco,bench_rate_k5_d2_r5_s1,1000
im2col_top_eco,bench_rate_k5_d2_s0,1000
im2col_top_eco,bench_rate_k5_d2_s1,1000
im2col_top_eco,bench_rate_k5_d2_s2,1000
im2col_top_eco,bench_rate_k5_d3,1000
im2col_top_eco,bench_rate_k5_d3_s0,1000
im2col_top_eco,bench_rate_k5_d3_s1,1000
im2col_top_eco,bench_rate_k5_g4,1000
im2col_top_eco,bench_rate_k5_g4_s0,1000
im2col_top_eco,bench_rate_k5_g4_s1,1000
im2col_top_eco,bench_rate_k5_g4_s2,1000
im2col_top_eco,bench_rate_k5_s2_g2,997
im2col_top_eco,bench_rate_k5_s2_g2_s0,1000
im2col_top_eco,bench_rate_k5_s2_g2_s1,997
im2col_top_eco,bench_rate_k5_s2_g2_s2,994
im2col_top_eco,bench_rate_k5_s2_g2_s3,994
im2col_top_eco,bench_rate_k5_s2_g4,972
im2col_top_eco,bench_rate_k5_s2_g4_s0,994
im2col_top_eco,bench_rate_k5_s2_g4_s1,955
im2col_top_eco,bench_rate_k5_s2_g4_s2,974
im2col_top_eco,bench_rate_k5_s2_g4_s3,958
im2col_top_eco,bench_rate_k5_w10,1000
im2col_top_eco,bench_rate_k5_w10_s0,1000
im2col_top_eco,bench_rate_k5_w10_s1,1000
im2col_top_eco,bench_rate_k5_w10_s2,1000
im2col_top_eco,bench_rate_k5_w10_s3,1000
im2col_top_eco,bench_rate_k6_s2,1000
im2col_top_eco,bench_rate_k6_s2_s0,1000
im2col_top_eco,bench_rate_k6_s2_s1,1000
im2col_top_eco,bench_rate_k6_s2_s2,1000
im2col_top_eco,bench_rate_k6_s2_s3,1000
im2col_top_eco,bench_rate_k7_d2_r3,1000
im2col_top_eco,bench_rate_k7_d2_r3_s0,1000
im2col_top_eco,bench_rate_k7_d2_r3_s1,1000
im2col_top_eco,bench_rate_k7_d2_r3_s2,1000
im2col_top_eco,bench_rate_k7_d2_r5,1000
im2col_top_eco,bench_rate_k7_d2_r5_s0,1000
im2col_top_eco,bench_rate_k7_d2_r5_s1,1000
im2col_top_eco,bench_rate_k7_g2,1000
im2col_top_eco,bench_rate_k7_g2_h13,1000
im2col_top_eco,bench_rate_k7_g2_h13_s0,1000
im2col_top_eco,bench_rate_k7_g2_h13_s1,1000
im2col_top_eco,bench_rate_k7_g2_h13_s2,1000
im2col_top_eco,bench_rate_k7_g2_s0,1000
im2col_top_eco,bench_rate_k7_g2_s1,1000
im2col_top_eco,bench_rate_k7_g3,1000
im2col_top_eco,bench_rate_k7_g3_s0,1000
im2col_top_eco,bench_rate_k7_g3_s1,1000
im2col_top_eco,bench_rate_k7_g3_s2,1000
im2col_top_eco,bench_rate_k7_r3,1000
im2col_top_eco,bench_rate_k7_r3_s0,1000
im2col_top_eco,bench_rate_k7_r3_s1,1000
im2col_top_eco,bench_rate_k7_r3_s2,1000
im2col_top_eco,bench_rate_k7_r3_s3,1000
im2col_top_eco,bench_rate_next_k1,753
im2col_top_eco,bench_rate_next_k1_s0,753
im2col_top_eco,bench_rate_next_k1_s1,753
im2col_top_eco,bench_rate_next_k1_s2,753
im2col_top_eco,bench_rate_next_k1_s3,753
im2col_top_eco,bench_rate_rand_00,836
im2col_top_eco,bench_rate_rand_00_s0,831
im2col_top_eco,bench_rate_rand_00_s1,853
im2col_top_eco,bench_rate_rand_00_s2,829
im2col_top_eco,bench_rate_rand_00_s3,829
im2col_top_eco,bench_rate_rand_01,1000
im2col_top_eco,bench_rate_rand_01_s0,1000
im2col_top_eco,bench_rate_rand_01_s1,1000
im2col_top_eco,bench_rate_rand_02,1000
im2col_top_eco,bench_rate_rand_02_s0,1000
im2col_top_eco,bench_rate_rand_03,1000
im2col_top_eco,bench_rate_rand_03_s0,1000
im2col_top_eco,bench_rate_rand_03_s1,1000
im2col_top_eco,bench_rate_rand_04,1000
im2col_top_eco,bench_rate_rand_04_s0,1000
im2col_top_eco,bench_rate_rand_05,1000
im2col_top_eco,bench_rate_rand_05_s0,1000
im2col_top_eco,bench_rate_rand_06,1000
im2col_top_eco,bench_rate_rand_06_s0,1000
im2col_top_eco,bench_rate_rand_07,1000
im2col_top_eco,bench_rate_rand_07_s0,1000
im2col_top_eco,bench_rate_rand_08,1000
im2col_top_eco,bench_rate_rand_08_s0,1000
im2col_top_eco,bench_rate_rand_09,1000
im2col_top_eco,bench_rate_rand_09_s0,1000
im2col_top_eco,bench_rate_rand_10,996
im2col_top_eco,bench_rate_rand_10_s0,988
im2col_top_eco,bench_rate_rand_10_s1,1000
im2col_top_eco,bench_rate_rand_10_s2,1000
im2col_top_eco,bench_rate_rand_11,1000
im2col_top_eco,bench_rate_rand_11_s0,1000
im2col_top_eco,bench_rate_s4_d4_p15,1000
im2col_top_eco,bench_rate_s4_d4_p15_s0,1000
im2col_top_eco,bench_rate_s4_d4_p15_s1,1000
im2col_top_eco,bench_rate_s4_d4_p15_s2,1000
im2col_top_eco,bench_rate_s4_d4_p15_s3,1000
im2col_top_eco,bench_rate_tall_k1,1000
im2col_top_eco,bench_rate_tall_k1_s0,1000
im2col_top_eco,bench_rate_tall_k1_s1,1000
im2col_top_eco,bench_rate_tall_k1_s2,1000
im2col_top_eco,bench_rate_tall_k1_s3,1000
im2col_top_eco,bench_rate_workload,1000
im2col_top_eco,bench_rate_workload_s0,1000
im2col_top_eco,bench_rate_workload_s1,1000
im2col_top_eco,bench_rate_workload_s2,1000
im2col_top_eco,bench_rate_workload_s3,1000
im2col_top_eco,bench_vectors_per_kcycle,4000
im2col_top_eco,cell_area_um2,3327.33
im2col_top_eco,core_area_um2,117337
im2col_top_eco,die_area_um2,117613
im2col_top_eco,excepted_endpoints,3328
im2col_top_eco,exceptions,26
im2col_top_eco,hold_slack_ns,0.003941
im2col_top_eco,max_delays_ns,36.5
im2col_top_eco,period_ns,1
im2col_top_eco,power_mw,222.883
im2col_top_eco,setup_slack_ns,0.017381
im2col_top_eco,synth_cells,11444
im2col_top_eco,timed_endpoints,37899
im2col_top_eco,wire_length_um,456592
