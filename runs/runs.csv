run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,date_commit
tracker-01,tracker,place,0.030,0.000,-0.001,,,4785.3,30893,2026-12-23 d0a4810-dirty
tracker-02,tracker,route,0.022,0.000,0.008,0,0,4871.5,31720,2026-12-23 d0a4810-dirty
tracker-03,tracker,route,0.015,0.000,0.007,0,0,4776.3,30784,2026-12-23 a9cae7b-dirty
cpr_top-01,cpr_top,place,-0.734,-78.889,0.020,21134,,4192.0,31302,2026-12-23 cf6c234-dirty
cpr_top-02,cpr_top,place,0.036,0.000,0.022,0,,3806.0,27077,2026-12-23 cf6c234-dirty
tracker-04,tracker,route,0.021,0.000,0.007,0,0,4826.7,31427,2026-12-23 38e1457-dirty
cpr_top-03,cpr_top,route,0.031,0.000,0.005,0,2,4649.0,32054,2026-12-23 4952592-dirty
cpr_top-04,cpr_top,route,0.015,0.000,0.010,0,0,4810.0,34605,2026-12-23 f7ac216-dirty
cpr_top-05,cpr_top,route,0.050,0.000,0.012,0,0,4935.0,35886,2026-12-23 c932aa5-dirty
cpr_top-06,cpr_top,eco,0.017,0.000,0.012,0,0,4937.9,35909,2026-12-23 c932aa5-dirty
tracker-05,tracker,route,0.021,0.000,0.010,1,0,4622.6,29994,2026-12-23 d14f39d
cpr_top-07,cpr_top,eco,0.075,0.000,0.011,1,0,4893.0,35617,2026-12-23 dc986eb
signoff-clean-01,tracker,route,0.021,0.000,0.010,1,0,4622.6,29994,2026-12-23 f53da2e
signoff-clean-01,cpr_top,eco,0.075,0.000,0.011,1,0,4893.0,35617,2026-12-23 f53da2e
eco-tracker-01,tracker,eco,-0.094,-6.884,0.009,20,0,4451.2,32812,2026-12-23 0c45b93-dirty
eco-tracker-02,tracker,eco,0.021,0.000,0.008,84,0,4642.5,35564,2026-12-23 16b1130
signoff-clean-02,tracker,route,0.021,0.000,0.010,1,0,4622.6,29994,2026-12-24 03cfb63
signoff-clean-02,tracker_eco,eco,0.021,0.000,0.008,84,0,4642.5,35564,2026-12-24 03cfb63
eco-top-02-A,cpr_top_eco,eco,-0.159,,,331,2505,,,2026-12-24 8d25497-dirty
eco-top-02-C,cpr_top_eco,eco,-0.182,,,628,2448,,,2026-12-24 8d25497-dirty
eco-top-02-G,cpr_top_eco,eco,-0.070,,,460,2323,,,2026-12-24 8d25497-dirty
eco-top-02-I,cpr_top_eco,eco,-0.122,-9.451,0.012,248,0,,,2026-12-24 3e125db
eco-top-02-J,cpr_top_eco,eco,-0.119,,,374,736,,,2026-12-24 3e125db-dirty
eco-top-02-K3,cpr_top_eco,eco,0.000,0.000,0.007,362,0,,,2026-12-24 78e3de7-dirty
eco-top-02-K4,cpr_top_eco,eco,0.019,,,364,675,,,2026-12-24 78e3de7-dirty
eco-top-02,cpr_top_eco,eco,0.006,0.000,0.001,362,0,,,2026-12-24 2d16dcc
eco-top-03-L,cpr_top_eco,eco,0.000,0.000,-0.000,362,0,,,2026-12-24 60f95fd
signoff-clean-03,tracker,route,0.021,0.000,0.010,1,0,4622.6,29994,2026-12-24 cac6f0a
signoff-clean-03,cpr_top,eco,0.075,0.000,0.011,1,0,4893.0,35617,2026-12-24 cac6f0a
signoff-clean-03,tracker_eco,eco,0.021,0.000,0.008,84,0,4642.5,35564,2026-12-24 cac6f0a
signoff-clean-03,cpr_top_eco,eco,0.001,0.000,0.005,362,0,5516.6,40407,2026-12-24 cac6f0a
signoff-clean-04,tracker,route,0.021,0.000,0.010,1,0,4622.6,29994,2026-12-24 d3bc36a
signoff-clean-04,cpr_top,eco,0.075,0.000,0.011,1,0,4893.0,35617,2026-12-24 d3bc36a
signoff-clean-04,tracker_eco,eco,0.021,0.000,0.008,84,0,4642.5,35564,2026-12-24 d3bc36a
signoff-clean-04,cpr_top_eco,eco,0.001,0.000,0.005,362,0,5516.6,40407,2026-12-24 d3bc36a
signoff-clean-05,tracker,route,0.021,0.000,0.010,1,0,4622.6,29994,2026-12-24 805f4ba
signoff-clean-05,cpr_top,eco,0.075,0.000,0.011,1,0,4893.0,35617,2026-12-24 805f4ba
signoff-clean-05,tracker_eco,eco,0.021,0.000,0.008,84,0,4642.5,35564,2026-12-24 805f4ba
signoff-clean-05,cpr_top_eco,eco,0.001,0.000,0.005,362,0,5516.6,40407,2026-12-24 805f4ba
fold-01,tracker,route,0.019,0.000,0.009,,0,4925.6,32207,2026-12-24 ec5d25e
fold-01,cpr_top,eco,0.062,0.000,0.013,,0,5561.0,40977,2026-12-24 ec5d25e
gating-01,tracker,route,0.021,0.000,0.010,,0,4938.2,32250,2026-12-24 4f56a8d
gating-01,cpr_top,eco,0.042,0.000,0.007,,0,5859.0,43732,2026-12-24 6a5e6a5
signoff-clean-06,tracker,route,0.028,0.000,0.010,,0,4451.2,32597,2026-12-25 003771a
signoff-clean-06,cpr_top,eco,0.022,0.000,0.005,,0,5843.3,43635,2026-12-25 003771a
signoff-clean-07,tracker,route,0.024,0.000,0.010,,0,4458.9,32713,2026-12-25 1f68c2b
signoff-clean-07,cpr_top,eco,0.034,0.000,0.008,,0,5493.4,39945,2026-12-25 1f68c2b
area-02,tracker,route,0.020,0.000,0.008,,0,4122.1,29859,2026-12-25 8c086be
area-02,tracker,route,0.018,0.000,0.008,,0,4123.4,29872,2026-12-25 d0a1d20
signoff-clean-08,tracker,route,0.023,0.000,0.012,,0,4142.9,30156,2026-12-25 6365f2c
signoff-clean-08,cpr_top,eco,0.048,0.000,0.011,,0,5600.3,40951,2026-12-25 6365f2c
signoff-clean-09,tracker,route,0.019,0.000,0.014,,0,4159.6,30340,2026-12-25 d432be3
signoff-clean-09,cpr_top,eco,0.063,0.000,0.007,,0,5566.2,40521,2026-12-25 d432be3
