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
pushkar_tdb_eco,bench_frame_cycles,4152
pushkar_tdb_eco,cell_area_um2,587978
pushkar_tdb_eco,core_area_um2,2.75167e+06
pushkar_tdb_eco,die_area_um2,2.81488e+06
pushkar_tdb_eco,excepted_endpoints,9690
pushkar_tdb_eco,exceptions,15
pushkar_tdb_eco,hold_slack_ns,0.073923
pushkar_tdb_eco,max_delays_ns,126.635
pushkar_tdb_eco,period_ns,8.51
pushkar_tdb_eco,power_mw,15.9083
pushkar_tdb_eco,setup_slack_ns,0.285031
pushkar_tdb_eco,synth_cells,32008
pushkar_tdb_eco,timed_endpoints,28962
pushkar_tdb_eco,wire_length_um,1.88154e+06
