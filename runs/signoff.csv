name,figure,value
sju16_tile,bench_elements_per_tile_cycle,1.98
sju16_tile,bench_elements_per_tile_cycle_latency_12,1.529
sju16_tile,bench_elements_per_tile_cycle_latency_8,1.821
sju16_tile,cell_area_um2,5021.66
sju16_tile,core_area_um2,7029.19
sju16_tile,die_area_um2,7115.04
sju16_tile,excepted_endpoints,0
sju16_tile,exceptions,4
sju16_tile,hold_slack_ns,0.007835
sju16_tile,period_ns,0.68
sju16_tile,power_mw,21.5032
sju16_tile,setup_slack_ns,0.025173
sju16_tile,synth_cells,20561
sju16_tile,timed_endpoints,34400
sju16_tile,wire_length_um,181363
sju16_top,bench_elements_per_tile_cycle,1.98
sju16_top,bench_elements_per_tile_cycle_latency_12,1.529
sju16_top,bench_elements_per_tile_cycle_latency_8,1.821
sju16_top,block_elements_per_cycle,31.68
sju16_top,cell_area_um2,13127.1
sju16_top,core_area_um2,150415
sju16_top,die_area_um2,152120
sju16_top,excepted_endpoints,255
sju16_top,exceptions,10
sju16_top,hold_slack_ns,0.005508
sju16_top,max_delays_ns,13.4
sju16_top,period_ns,0.68
sju16_top,power_mw,390.662
sju16_top,setup_slack_ns,0.012529
sju16_top,synth_cells,52445
sju16_top,timed_endpoints,120829
sju16_top,wire_length_um,495657
sju_tile,bench_elements_per_tile_cycle,1.985
sju_tile,bench_elements_per_tile_cycle_latency_12,1.556
sju_tile,bench_elements_per_tile_cycle_latency_8,1.861
sju_tile,cell_area_um2,4999.42
sju_tile,core_area_um2,6987.2
sju_tile,die_area_um2,7069.55
sju_tile,excepted_endpoints,0
sju_tile,exceptions,4
sju_tile,hold_slack_ns,0.008629
sju_tile,period_ns,0.68
sju_tile,power_mw,19.3859
sju_tile,setup_slack_ns,0.025311
sju_tile,synth_cells,20561
sju_tile,timed_endpoints,34400
sju_tile,wire_length_um,189571
sju_top,bench_elements_per_tile_cycle,1.985
sju_top,bench_elements_per_tile_cycle_latency_12,1.556
sju_top,bench_elements_per_tile_cycle_latency_8,1.861
sju_top,cell_area_um2,9966.36
sju_top,core_area_um2,114242
sju_top,die_area_um2,115727
sju_top,excepted_endpoints,255
sju_top,exceptions,10
sju_top,hold_slack_ns,0.006386
sju_top,max_delays_ns,13.4
sju_top,period_ns,0.68
sju_top,power_mw,270.399
sju_top,setup_slack_ns,0.013329
sju_top,synth_cells,40529
sju_top,timed_endpoints,89501
sju_top,wire_length_um,386176
