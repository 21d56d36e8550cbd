name,figure,value
pushkar_tdb,bench_frame_cycles,4164
pushkar_tdb,cell_area_um2,741491
pushkar_tdb,core_area_um2,3.02969e+06
pushkar_tdb,die_area_um2,3.09596e+06
pushkar_tdb,excepted_endpoints,11244
pushkar_tdb,exceptions,15
pushkar_tdb,hold_slack_ns,0.070543
pushkar_tdb,max_delays_ns,125.817
pushkar_tdb,period_ns,7.692
pushkar_tdb,power_mw,23.7958
pushkar_tdb,setup_slack_ns,0.282254
pushkar_tdb,synth_cells,42068
pushkar_tdb,timed_endpoints,33628
pushkar_tdb,wire_length_um,2.37957e+06
