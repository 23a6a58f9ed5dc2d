name,figure,value
grd_kernel,bench_cycles_per_vis,8
grd_kernel,bench_cycles_per_vis_random_order,23.28
grd_kernel,bench_cycles_per_vis_tile_sorted,32.14
grd_kernel,cell_area_um2,5541.33
grd_kernel,core_area_um2,11583.3
grd_kernel,die_area_um2,11917.8
grd_kernel,excepted_endpoints,8
grd_kernel,exceptions,3
grd_kernel,hold_slack_ns,0.007757
grd_kernel,period_ns,0.943
grd_kernel,power_mw,7.42064
grd_kernel,setup_slack_ns,0.033507
grd_kernel,synth_cells,34923
grd_kernel,timed_endpoints,28632
grd_kernel,wire_length_um,159174
grd_kernel-narrowed,bench_cycles_per_vis,8
grd_kernel-narrowed,bench_cycles_per_vis_random_order,23.28
grd_kernel-narrowed,bench_cycles_per_vis_tile_sorted,32.14
grd_kernel-narrowed,cell_area_um2,5555.65
grd_kernel-narrowed,core_area_um2,11084.8
grd_kernel-narrowed,die_area_um2,11413.2
grd_kernel-narrowed,excepted_endpoints,8
grd_kernel-narrowed,exceptions,3
grd_kernel-narrowed,hold_slack_ns,0.005396
grd_kernel-narrowed,period_ns,0.943
grd_kernel-narrowed,power_mw,7.4598
grd_kernel-narrowed,setup_slack_ns,0.04072
grd_kernel-narrowed,synth_cells,34119
grd_kernel-narrowed,timed_endpoints,28632
grd_kernel-narrowed,wire_length_um,174872
grd_lane,bench_cycles_per_vis,8
grd_lane,bench_cycles_per_vis_random_order,23.28
grd_lane,bench_cycles_per_vis_tile_sorted,32.14
grd_lane,cell_area_um2,3024.07
grd_lane,core_area_um2,21345.1
grd_lane,die_area_um2,21839.7
grd_lane,excepted_endpoints,8
grd_lane,exceptions,5
grd_lane,hold_slack_ns,0.009307
grd_lane,period_ns,0.943
grd_lane,power_mw,90.821
grd_lane,setup_slack_ns,0.058288
grd_lane,synth_cells,18592
grd_lane,timed_endpoints,15172
grd_lane,wire_length_um,211103
grd_lane-narrowed,bench_cycles_per_vis,8
grd_lane-narrowed,bench_cycles_per_vis_random_order,23.28
grd_lane-narrowed,bench_cycles_per_vis_tile_sorted,32.14
grd_lane-narrowed,cell_area_um2,3119.19
grd_lane-narrowed,core_area_um2,20426.6
grd_lane-narrowed,die_area_um2,20915
grd_lane-narrowed,excepted_endpoints,8
grd_lane-narrowed,exceptions,5
grd_lane-narrowed,hold_slack_ns,0.008598
grd_lane-narrowed,period_ns,0.943
grd_lane-narrowed,power_mw,90.9646
grd_lane-narrowed,setup_slack_ns,0.015655
grd_lane-narrowed,synth_cells,19058
grd_lane-narrowed,timed_endpoints,15172
grd_lane-narrowed,wire_length_um,239735
gyantse_grd,bench_cycles_per_vis,8
gyantse_grd,bench_cycles_per_vis_random_order,23.28
gyantse_grd,bench_cycles_per_vis_tile_sorted,32.14
gyantse_grd,cell_area_um2,3187.13
gyantse_grd,core_area_um2,126475
gyantse_grd,die_area_um2,126719
gyantse_grd,excepted_endpoints,8502
gyantse_grd,exceptions,17
gyantse_grd,hold_slack_ns,0.000803
gyantse_grd,max_delays_ns,10.943
gyantse_grd,period_ns,0.943
gyantse_grd,power_mw,383.258
gyantse_grd,setup_slack_ns,0.005074
gyantse_grd,synth_cells,16024
gyantse_grd,timed_endpoints,22454
gyantse_grd,wire_length_um,384030
gyantse_grd-narrowed,bench_cycles_per_vis,8
gyantse_grd-narrowed,bench_cycles_per_vis_random_order,23.28
gyantse_grd-narrowed,bench_cycles_per_vis_tile_sorted,32.14
gyantse_grd-narrowed,cell_area_um2,3190.4
gyantse_grd-narrowed,core_area_um2,121358
gyantse_grd-narrowed,die_area_um2,121601
gyantse_grd-narrowed,excepted_endpoints,8502
gyantse_grd-narrowed,exceptions,17
gyantse_grd-narrowed,hold_slack_ns,0.000988
gyantse_grd-narrowed,max_delays_ns,10.943
gyantse_grd-narrowed,period_ns,0.943
gyantse_grd-narrowed,power_mw,383.851
gyantse_grd-narrowed,setup_slack_ns,0.005632
gyantse_grd-narrowed,synth_cells,17049
gyantse_grd-narrowed,timed_endpoints,22454
gyantse_grd-narrowed,wire_length_um,383516
