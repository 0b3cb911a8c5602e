name,figure,value
tonatiuh_ibc,bench_cycles_per_block,116
tonatiuh_ibc,bench_update_visible_cycles,14
tonatiuh_ibc,cell_area_um2,10185.8
tonatiuh_ibc,core_area_um2,36044.6
tonatiuh_ibc,die_area_um2,37727.9
tonatiuh_ibc,excepted_endpoints,0
tonatiuh_ibc,exceptions,6
tonatiuh_ibc,hold_slack_ns,0.003669
tonatiuh_ibc,ir_drop_virus_pct,1.49901
tonatiuh_ibc,period_ns,0.943
tonatiuh_ibc,power_mw,75.3436
tonatiuh_ibc,setup_slack_ns,0.005866
tonatiuh_ibc,synth_cells,70913
tonatiuh_ibc,timed_endpoints,57009
tonatiuh_ibc,wire_length_um,535619
tonatiuh_ibc_geometry,bench_cycles_per_block,116
tonatiuh_ibc_geometry,bench_update_visible_cycles,14
tonatiuh_ibc_geometry,cell_area_um2,10239.7
tonatiuh_ibc_geometry,core_area_um2,36044.6
tonatiuh_ibc_geometry,die_area_um2,37727.9
tonatiuh_ibc_geometry,excepted_endpoints,0
tonatiuh_ibc_geometry,exceptions,6
tonatiuh_ibc_geometry,hold_slack_ns,0.003674
tonatiuh_ibc_geometry,ir_drop_virus_pct,1.49921
tonatiuh_ibc_geometry,period_ns,0.943
tonatiuh_ibc_geometry,power_mw,75.4065
tonatiuh_ibc_geometry,setup_slack_ns,0.00521
tonatiuh_ibc_geometry,synth_cells,70400
tonatiuh_ibc_geometry,timed_endpoints,57057
tonatiuh_ibc_geometry,wire_length_um,547825
tonatiuh_ibc_spares,bench_cycles_per_block,116
tonatiuh_ibc_spares,bench_update_visible_cycles,14
tonatiuh_ibc_spares,cell_area_um2,10403.4
tonatiuh_ibc_spares,core_area_um2,36044.6
tonatiuh_ibc_spares,die_area_um2,37727.9
tonatiuh_ibc_spares,excepted_endpoints,0
tonatiuh_ibc_spares,exceptions,6
tonatiuh_ibc_spares,hold_slack_ns,0.003695
tonatiuh_ibc_spares,ir_drop_virus_pct,1.49921
tonatiuh_ibc_spares,period_ns,0.943
tonatiuh_ibc_spares,power_mw,75.4202
tonatiuh_ibc_spares,setup_slack_ns,0.004798
tonatiuh_ibc_spares,synth_cells,70400
tonatiuh_ibc_spares,timed_endpoints,57057
tonatiuh_ibc_spares,wire_length_um,549501
