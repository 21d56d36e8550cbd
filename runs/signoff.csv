name,figure,value
pushkar_tdb,bench_frame_cycles,4154
pushkar_tdb,cell_area_um2,591817
pushkar_tdb,core_area_um2,2.75167e+06
pushkar_tdb,die_area_um2,2.81488e+06
pushkar_tdb,excepted_endpoints,9690
pushkar_tdb,exceptions,15
pushkar_tdb,hold_slack_ns,0.063049
pushkar_tdb,max_delays_ns,125.817
pushkar_tdb,period_ns,7.692
pushkar_tdb,power_mw,16.9362
pushkar_tdb,setup_slack_ns,0.27757
pushkar_tdb,synth_cells,30837
pushkar_tdb,timed_endpoints,28962
pushkar_tdb,wire_length_um,1.86761e+06
