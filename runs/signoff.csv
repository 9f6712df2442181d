name,figure,value
cdm_voter,bench_bist_cycles,10762
cdm_voter,bench_flush_cycles,689
cdm_voter,bench_pass_cycles,82
cdm_voter,bench_sweep_cycles,515
cdm_voter,bench_virus_end_ns,652439
cdm_voter,bench_virus_start_ns,331870
cdm_voter,bench_votes_per_cycle,2
cdm_voter,cell_area_um2,310068
cdm_voter,core_area_um2,1.21257e+06
cdm_voter,die_area_um2,1.24173e+06
cdm_voter,excepted_endpoints,0
cdm_voter,exceptions,3
cdm_voter,hold_slack_ns,0.0647
cdm_voter,period_ns,8.695
cdm_voter,power_mw,19.07
cdm_voter,setup_slack_ns,0.945706
cdm_voter,synth_cells,8854
cdm_voter,timed_endpoints,22024
cdm_voter,wire_length_um,766591
