name,figure,value
gusto_dpi,bench_literal_bytes_per_kcycle,969.1
gusto_dpi,bench_short_copy_bytes_per_kcycle,967.7
gusto_dpi,bench_skip_bytes_per_kcycle,8098.1
gusto_dpi,cell_area_um2,915.697
gusto_dpi,core_area_um2,55086.3
gusto_dpi,die_area_um2,57176.2
gusto_dpi,excepted_endpoints,380
gusto_dpi,exceptions,16
gusto_dpi,hold_slack_ns,0.003696
gusto_dpi,max_delays_ns,1
gusto_dpi,period_ns,1.111
gusto_dpi,power_mw,44.0306
gusto_dpi,setup_slack_ns,0.040624
gusto_dpi,synth_cells,4980
gusto_dpi,timed_endpoints,5496
gusto_dpi,wire_length_um,97236.9
gusto_dpi-revb,bench_literal_bytes_per_kcycle,969.1
gusto_dpi-revb,bench_short_copy_bytes_per_kcycle,967.7
gusto_dpi-revb,bench_skip_bytes_per_kcycle,8098.1
gusto_dpi-revb,cell_area_um2,915.697
gusto_dpi-revb,core_area_um2,55086.3
gusto_dpi-revb,die_area_um2,57176.2
gusto_dpi-revb,excepted_endpoints,380
gusto_dpi-revb,exceptions,16
gusto_dpi-revb,hold_slack_ns,0.003598
gusto_dpi-revb,max_delays_ns,1
gusto_dpi-revb,period_ns,1.111
gusto_dpi-revb,power_mw,44.0306
gusto_dpi-revb,setup_slack_ns,0.040992
gusto_dpi-revb,synth_cells,4980
gusto_dpi-revb,timed_endpoints,5496
gusto_dpi-revb,wire_length_um,97237.9
gusto_dpi-revc,bench_literal_bytes_per_kcycle,969.1
gusto_dpi-revc,bench_short_copy_bytes_per_kcycle,967.7
gusto_dpi-revc,bench_skip_bytes_per_kcycle,8098.1
gusto_dpi-revc,cell_area_um2,915.697
gusto_dpi-revc,core_area_um2,55086.3
gusto_dpi-revc,die_area_um2,57176.2
gusto_dpi-revc,excepted_endpoints,380
gusto_dpi-revc,exceptions,16
gusto_dpi-revc,hold_slack_ns,0.003601
gusto_dpi-revc,max_delays_ns,1
gusto_dpi-revc,period_ns,1.111
gusto_dpi-revc,power_mw,44.0309
gusto_dpi-revc,setup_slack_ns,0.040765
gusto_dpi-revc,synth_cells,4936
gusto_dpi-revc,timed_endpoints,5496
gusto_dpi-revc,wire_length_um,97716.3
gusto_dpi-revd,bench_literal_bytes_per_kcycle,969.1
gusto_dpi-revd,bench_short_copy_bytes_per_kcycle,967.7
gusto_dpi-revd,bench_skip_bytes_per_kcycle,8098.1
gusto_dpi-revd,cell_area_um2,899.805
gusto_dpi-revd,core_area_um2,55086.3
gusto_dpi-revd,die_area_um2,57176.2
gusto_dpi-revd,excepted_endpoints,380
gusto_dpi-revd,exceptions,16
gusto_dpi-revd,hold_slack_ns,0.013209
gusto_dpi-revd,max_delays_ns,1
gusto_dpi-revd,period_ns,1.111
gusto_dpi-revd,power_mw,36.1938
gusto_dpi-revd,setup_slack_ns,0.036629
gusto_dpi-revd,synth_cells,5091
gusto_dpi-revd,timed_endpoints,5496
gusto_dpi-revd,wire_length_um,97500.7
gusto_dpi-reve,bench_literal_bytes_per_kcycle,969.1
gusto_dpi-reve,bench_short_copy_bytes_per_kcycle,967.7
gusto_dpi-reve,bench_skip_bytes_per_kcycle,8098.1
gusto_dpi-reve,cell_area_um2,922.87
gusto_dpi-reve,core_area_um2,55086.3
gusto_dpi-reve,die_area_um2,57176.2
gusto_dpi-reve,excepted_endpoints,380
gusto_dpi-reve,exceptions,16
gusto_dpi-reve,hold_slack_ns,0.008367
gusto_dpi-reve,max_delays_ns,1
gusto_dpi-reve,period_ns,1
gusto_dpi-reve,power_mw,38.2229
gusto_dpi-reve,setup_slack_ns,0.02263
gusto_dpi-reve,synth_cells,5288
gusto_dpi-reve,timed_endpoints,5508
gusto_dpi-reve,wire_length_um,98473.1
gusto_engine,bench_literal_bytes_per_kcycle,969.1
gusto_engine,bench_short_copy_bytes_per_kcycle,967.7
gusto_engine,bench_skip_bytes_per_kcycle,8098.1
gusto_engine,cell_area_um2,6396.03
gusto_engine,core_area_um2,24205
gusto_engine,die_area_um2,24543.4
gusto_engine,excepted_endpoints,0
gusto_engine,exceptions,4
gusto_engine,hold_slack_ns,0.005093
gusto_engine,period_ns,1.111
gusto_engine,power_mw,20.9564
gusto_engine,setup_slack_ns,0.022396
gusto_engine,synth_cells,44031
gusto_engine,timed_endpoints,27010
gusto_engine,wire_length_um,277051
gusto_engine-revb,bench_literal_bytes_per_kcycle,969.1
gusto_engine-revb,bench_short_copy_bytes_per_kcycle,967.7
gusto_engine-revb,bench_skip_bytes_per_kcycle,8098.1
gusto_engine-revb,cell_area_um2,6396.03
gusto_engine-revb,core_area_um2,24205
gusto_engine-revb,die_area_um2,24543.4
gusto_engine-revb,excepted_endpoints,0
gusto_engine-revb,exceptions,4
gusto_engine-revb,hold_slack_ns,0.004574
gusto_engine-revb,period_ns,1.111
gusto_engine-revb,power_mw,20.9564
gusto_engine-revb,setup_slack_ns,0.022438
gusto_engine-revb,synth_cells,44031
gusto_engine-revb,timed_endpoints,27010
gusto_engine-revb,wire_length_um,277062
gusto_engine-revd,bench_literal_bytes_per_kcycle,969.1
gusto_engine-revd,bench_short_copy_bytes_per_kcycle,967.7
gusto_engine-revd,bench_skip_bytes_per_kcycle,8098.1
gusto_engine-revd,cell_area_um2,6231.2
gusto_engine-revd,core_area_um2,24205
gusto_engine-revd,die_area_um2,24543.4
gusto_engine-revd,excepted_endpoints,0
gusto_engine-revd,exceptions,4
gusto_engine-revd,hold_slack_ns,0.003435
gusto_engine-revd,period_ns,1.111
gusto_engine-revd,power_mw,17.1647
gusto_engine-revd,setup_slack_ns,0.014363
gusto_engine-revd,synth_cells,43876
gusto_engine-revd,timed_endpoints,27018
gusto_engine-revd,wire_length_um,271576
gusto_engine-reve,bench_literal_bytes_per_kcycle,969.1
gusto_engine-reve,bench_short_copy_bytes_per_kcycle,967.7
gusto_engine-reve,bench_skip_bytes_per_kcycle,8098.1
gusto_engine-reve,cell_area_um2,6522.95
gusto_engine-reve,core_area_um2,24205
gusto_engine-reve,die_area_um2,24543.4
gusto_engine-reve,excepted_endpoints,0
gusto_engine-reve,exceptions,4
gusto_engine-reve,hold_slack_ns,0.009069
gusto_engine-reve,period_ns,1
gusto_engine-reve,power_mw,18.0698
gusto_engine-reve,setup_slack_ns,0.006413
gusto_engine-reve,synth_cells,44285
gusto_engine-reve,timed_endpoints,28522
gusto_engine-reve,wire_length_um,306435
