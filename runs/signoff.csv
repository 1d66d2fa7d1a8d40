name,figure,value
tbr,bench_egress_bytes_per_cycle,16
tbr,bench_egress_payload_bytes_per_cycle,15.783
tbr,bench_feedback_latency_cycles,18
tbr,bench_ingress_beats_per_cycle,0.079
tbr,cell_area_um2,18104.6
tbr,core_area_um2,59257.1
tbr,die_area_um2,62002.4
tbr,excepted_endpoints,0
tbr,exceptions,2
tbr,hold_slack_ns,0.001422
tbr,period_ns,0.90422
tbr,power_mw,90.9858
tbr,setup_slack_ns,-0.02707
tbr,synth_cells,97243
tbr,timed_endpoints,82490
tbr,wire_length_um,986360
