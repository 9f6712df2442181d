name,figure,value
cdm_top,bench_cycles,36864
cdm_top,bench_full_list_match_cycles,16869
cdm_top,bench_match_rate_pct,18
cdm_top,bench_votes_per_cycle,8
cdm_top,bench_workload_end_ns,566337
cdm_top,bench_workload_start_ns,245805
cdm_top,cell_area_um2,621840
cdm_top,core_area_um2,8.18885e+06
cdm_top,die_area_um2,8.32192e+06
cdm_top,excepted_endpoints,976
cdm_top,exceptions,14
cdm_top,hold_slack_ns,0.054909
cdm_top,max_delays_ns,8.695
cdm_top,period_ns,8.695
cdm_top,power_mw,113.59
cdm_top,setup_slack_ns,0.45882
cdm_top,synth_cells,25879
cdm_top,timed_endpoints,29050
cdm_top,wire_length_um,3.6556e+06
cdm_top_3bin,bench_catalog_loss_pct,1.2
cdm_top_3bin,bench_cycles,36864
cdm_top_3bin,bench_full_list_match_cycles,156993
cdm_top_3bin,bench_match_rate_pct,68.8
cdm_top_3bin,bench_votes_per_cycle,12
cdm_top_3bin,bench_workload_end_ns,601917
cdm_top_3bin,bench_workload_start_ns,281385
cdm_top_3bin,bench_wrong_record_pct,5.8
cdm_top_3bin,cell_area_um2,705265
cdm_top_3bin,core_area_um2,1.08889e+07
cdm_top_3bin,die_area_um2,1.10423e+07
cdm_top_3bin,excepted_endpoints,1564
cdm_top_3bin,exceptions,14
cdm_top_3bin,hold_slack_ns,0.058195
cdm_top_3bin,max_delays_ns,8.695
cdm_top_3bin,period_ns,8.695
cdm_top_3bin,power_mw,141.279
cdm_top_3bin,setup_slack_ns,0.091513
cdm_top_3bin,synth_cells,27986
cdm_top_3bin,timed_endpoints,31037
cdm_top_3bin,wire_length_um,5.73046e+06
cdm_top_eco,bench_catalog_loss_pct,2.7
cdm_top_eco,bench_cycles,36864
cdm_top_eco,bench_full_list_match_cycles,156993
cdm_top_eco,bench_match_rate_pct,68.8
cdm_top_eco,bench_votes_per_cycle,8
cdm_top_eco,bench_workload_end_ns,562737
cdm_top_eco,bench_workload_start_ns,242205
cdm_top_eco,bench_wrong_record_pct,5.6
cdm_top_eco,cell_area_um2,645159
cdm_top_eco,core_area_um2,8.18885e+06
cdm_top_eco,die_area_um2,8.32192e+06
cdm_top_eco,excepted_endpoints,976
cdm_top_eco,exceptions,14
cdm_top_eco,hold_slack_ns,0.054077
cdm_top_eco,max_delays_ns,8.695
cdm_top_eco,period_ns,8.695
cdm_top_eco,power_mw,114.807
cdm_top_eco,setup_slack_ns,0.084305
cdm_top_eco,synth_cells,34383
cdm_top_eco,timed_endpoints,29775
cdm_top_eco,wire_length_um,3.91153e+06
cdm_voter,bench_bist_cycles,10760
cdm_voter,bench_flush_cycles,689
cdm_voter,bench_pass_cycles,82
cdm_voter,bench_sweep_cycles,515
cdm_voter,bench_virus_end_ns,652439
cdm_voter,bench_virus_start_ns,331870
cdm_voter,bench_votes_per_cycle,2
cdm_voter,cell_area_um2,316651
cdm_voter,core_area_um2,1.21257e+06
cdm_voter,die_area_um2,1.24173e+06
cdm_voter,excepted_endpoints,0
cdm_voter,exceptions,3
cdm_voter,hold_slack_ns,0.056402
cdm_voter,period_ns,8.695
cdm_voter,power_mw,19.083
cdm_voter,setup_slack_ns,1.22358
cdm_voter,synth_cells,8810
cdm_voter,timed_endpoints,22024
cdm_voter,wire_length_um,793410
cdm_voter_3bin,bench_bist_cycles,10760
cdm_voter_3bin,bench_flush_cycles,689
cdm_voter_3bin,bench_pass_cycles,82
cdm_voter_3bin,bench_sweep_cycles,515
cdm_voter_3bin,bench_virus_end_ns,659118
cdm_voter_3bin,bench_virus_start_ns,338548
cdm_voter_3bin,bench_votes_per_cycle,3
cdm_voter_3bin,cell_area_um2,450719
cdm_voter_3bin,core_area_um2,1.76372e+06
cdm_voter_3bin,die_area_um2,1.79886e+06
cdm_voter_3bin,excepted_endpoints,0
cdm_voter_3bin,exceptions,3
cdm_voter_3bin,hold_slack_ns,0.068657
cdm_voter_3bin,period_ns,8.695
cdm_voter_3bin,power_mw,25.2486
cdm_voter_3bin,setup_slack_ns,1.18826
cdm_voter_3bin,synth_cells,12337
cdm_voter_3bin,timed_endpoints,30790
cdm_voter_3bin,wire_length_um,1.05681e+06
