# ------------------------------------------------------------------
# pushkar_tdb.sources.toml
# Supply feed points, written by scripts/power_sources.tcl
# ------------------------------------------------------------------

# Generated from pushkar_tdb_placed.def with straps every 75.6 um from 13.6 um (VSS VDD).
[power]
sources.VSS = [
    ["TopMetal1",    21.280,   13.600],
    ["TopMetal1",    21.280,   89.200],
    ["TopMetal1",    21.280,  164.800],
    ["TopMetal1",    21.280,  240.400],
    ["TopMetal1",    21.280,  316.000],
    ["TopMetal1",    21.280,  391.600],
    ["TopMetal1",    21.280,  467.200],
    ["TopMetal1",    21.280,  542.800],
    ["TopMetal1",    21.280,  618.400],
    ["TopMetal1",    21.280,  694.000],
    ["TopMetal1",    21.280,  769.600],
    ["TopMetal1",    21.280,  845.200],
    ["TopMetal1",    96.880,   13.600],
    ["TopMetal1",    96.880,   89.200],
    ["TopMetal1",    96.880,  164.800],
    ["TopMetal1",    96.880,  240.400],
    ["TopMetal1",    96.880,  316.000],
    ["TopMetal1",    96.880,  391.600],
    ["TopMetal1",    96.880,  467.200],
    ["TopMetal1",    96.880,  542.800],
    ["TopMetal1",    96.880,  618.400],
    ["TopMetal1",    96.880,  694.000],
    ["TopMetal1",    96.880,  769.600],
    ["TopMetal1",    96.880,  845.200],
    ["TopMetal1",   172.480,   13.600],
    ["TopMetal1",   172.480,   89.200],
    ["TopMetal1",   172.480,  164.800],
    ["TopMetal1",   172.480,  240.400],
    ["TopMetal1",   172.480,  316.000],
    ["TopMetal1",   172.480,  391.600],
    ["TopMetal1",   172.480,  467.200],
    ["TopMetal1",   172.480,  542.800],
    ["TopMetal1",   172.480,  618.400],
    ["TopMetal1",   172.480,  694.000],
    ["TopMetal1",   172.480,  769.600],
    ["TopMetal1",   172.480,  845.200],
    ["TopMetal1",   248.080,   13.600],
    ["TopMetal1",   248.080,   89.200],
    ["TopMetal1",   248.080,  164.800],
    ["TopMetal1",   248.080,  240.400],
    ["TopMetal1",   248.080,  316.000],
    ["TopMetal1",   248.080,  391.600],
    ["TopMetal1",   248.080,  467.200],
    ["TopMetal1",   248.080,  542.800],
    ["TopMetal1",   248.080,  618.400],
    ["TopMetal1",   248.080,  694.000],
    ["TopMetal1",   248.080,  769.600],
    ["TopMetal1",   248.080,  845.200],
    ["TopMetal1",   323.680,   13.600],
    ["TopMetal1",   323.680,   89.200],
    ["TopMetal1",   323.680,  164.800],
    ["TopMetal1",   323.680,  240.400],
    ["TopMetal1",   323.680,  316.000],
    ["TopMetal1",   323.680,  391.600],
    ["TopMetal1",   323.680,  467.200],
    ["TopMetal1",   323.680,  542.800],
    ["TopMetal1",   323.680,  618.400],
    ["TopMetal1",   323.680,  694.000],
    ["TopMetal1",   323.680,  769.600],
    ["TopMetal1",   323.680,  845.200],
    ["TopMetal1",   399.280,   13.600],
    ["TopMetal1",   399.280,   89.200],
    ["TopMetal1",   399.280,  164.800],
    ["TopMetal1",   399.280,  240.400],
    ["TopMetal1",   399.280,  316.000],
    ["TopMetal1",   399.280,  391.600],
    ["TopMetal1",   399.280,  467.200],
    ["TopMetal1",   399.280,  542.800],
    ["TopMetal1",   399.280,  618.400],
    ["TopMetal1",   399.280,  694.000],
    ["TopMetal1",   399.280,  769.600],
    ["TopMetal1",   399.280,  845.200],
    ["TopMetal1",   474.880,   13.600],
    ["TopMetal1",   474.880,   89.200],
    ["TopMetal1",   474.880,  164.800],
    ["TopMetal1",   474.880,  240.400],
    ["TopMetal1",   474.880,  316.000],
    ["TopMetal1",   474.880,  391.600],
    ["TopMetal1",   474.880,  467.200],
    ["TopMetal1",   474.880,  542.800],
    ["TopMetal1",   474.880,  618.400],
    ["TopMetal1",   474.880,  694.000],
    ["TopMetal1",   474.880,  769.600],
    ["TopMetal1",   474.880,  845.200],
    ["TopMetal1",   550.480,   13.600],
    ["TopMetal1",   550.480,   89.200],
    ["TopMetal1",   550.480,  164.800],
    ["TopMetal1",   550.480,  240.400],
    ["TopMetal1",   550.480,  316.000],
    ["TopMetal1",   550.480,  391.600],
    ["TopMetal1",   550.480,  467.200],
    ["TopMetal1",   550.480,  542.800],
    ["TopMetal1",   550.480,  618.400],
    ["TopMetal1",   550.480,  694.000],
    ["TopMetal1",   550.480,  769.600],
    ["TopMetal1",   550.480,  845.200],
    ["TopMetal1",   626.080,   13.600],
    ["TopMetal1",   626.080,   89.200],
    ["TopMetal1",   626.080,  164.800],
    ["TopMetal1",   626.080,  240.400],
    ["TopMetal1",   626.080,  316.000],
    ["TopMetal1",   626.080,  391.600],
    ["TopMetal1",   626.080,  467.200],
    ["TopMetal1",   626.080,  542.800],
    ["TopMetal1",   626.080,  618.400],
    ["TopMetal1",   626.080,  694.000],
    ["TopMetal1",   626.080,  769.600],
    ["TopMetal1",   626.080,  845.200],
    ["TopMetal1",   701.680,   13.600],
    ["TopMetal1",   701.680,   89.200],
    ["TopMetal1",   701.680,  164.800],
    ["TopMetal1",   701.680,  240.400],
    ["TopMetal1",   701.680,  316.000],
    ["TopMetal1",   701.680,  391.600],
    ["TopMetal1",   701.680,  467.200],
    ["TopMetal1",   701.680,  542.800],
    ["TopMetal1",   701.680,  618.400],
    ["TopMetal1",   701.680,  694.000],
    ["TopMetal1",   701.680,  769.600],
    ["TopMetal1",   701.680,  845.200],
    ["TopMetal1",   777.280,   13.600],
    ["TopMetal1",   777.280,   89.200],
    ["TopMetal1",   777.280,  164.800],
    ["TopMetal1",   777.280,  240.400],
    ["TopMetal1",   777.280,  316.000],
    ["TopMetal1",   777.280,  391.600],
    ["TopMetal1",   777.280,  467.200],
    ["TopMetal1",   777.280,  542.800],
    ["TopMetal1",   777.280,  618.400],
    ["TopMetal1",   777.280,  694.000],
    ["TopMetal1",   777.280,  769.600],
    ["TopMetal1",   777.280,  845.200],
    ["TopMetal1",   852.880,   13.600],
    ["TopMetal1",   852.880,   89.200],
    ["TopMetal1",   852.880,  164.800],
    ["TopMetal1",   852.880,  240.400],
    ["TopMetal1",   852.880,  316.000],
    ["TopMetal1",   852.880,  391.600],
    ["TopMetal1",   852.880,  467.200],
    ["TopMetal1",   852.880,  542.800],
    ["TopMetal1",   852.880,  618.400],
    ["TopMetal1",   852.880,  694.000],
    ["TopMetal1",   852.880,  769.600],
    ["TopMetal1",   852.880,  845.200],
    ["TopMetal1",   928.480,   13.600],
    ["TopMetal1",   928.480,   89.200],
    ["TopMetal1",   928.480,  164.800],
    ["TopMetal1",   928.480,  240.400],
    ["TopMetal1",   928.480,  316.000],
    ["TopMetal1",   928.480,  391.600],
    ["TopMetal1",   928.480,  467.200],
    ["TopMetal1",   928.480,  542.800],
    ["TopMetal1",   928.480,  618.400],
    ["TopMetal1",   928.480,  694.000],
    ["TopMetal1",   928.480,  769.600],
    ["TopMetal1",   928.480,  845.200],
    ["TopMetal1",  1004.080,   13.600],
    ["TopMetal1",  1004.080,   89.200],
    ["TopMetal1",  1004.080,  164.800],
    ["TopMetal1",  1004.080,  240.400],
    ["TopMetal1",  1004.080,  316.000],
    ["TopMetal1",  1004.080,  391.600],
    ["TopMetal1",  1004.080,  467.200],
    ["TopMetal1",  1004.080,  542.800],
    ["TopMetal1",  1004.080,  618.400],
    ["TopMetal1",  1004.080,  694.000],
    ["TopMetal1",  1004.080,  769.600],
    ["TopMetal1",  1004.080,  845.200],
    ["TopMetal1",  1079.680,   13.600],
    ["TopMetal1",  1079.680,   89.200],
    ["TopMetal1",  1079.680,  164.800],
    ["TopMetal1",  1079.680,  240.400],
    ["TopMetal1",  1079.680,  316.000],
    ["TopMetal1",  1079.680,  391.600],
    ["TopMetal1",  1079.680,  467.200],
    ["TopMetal1",  1079.680,  542.800],
    ["TopMetal1",  1079.680,  618.400],
    ["TopMetal1",  1079.680,  694.000],
    ["TopMetal1",  1079.680,  769.600],
    ["TopMetal1",  1079.680,  845.200],
    ["TopMetal1",  1136.900,  769.600],
    ["TopMetal1",  1136.900,  845.200],
    ["TopMetal1",  1155.280,   13.600],
    ["TopMetal1",  1155.280,   89.200],
    ["TopMetal1",  1155.280,  164.800],
    ["TopMetal1",  1155.280,  240.400],
    ["TopMetal1",  1155.280,  316.000],
    ["TopMetal1",  1155.280,  391.600],
    ["TopMetal1",  1155.280,  467.200],
    ["TopMetal1",  1155.280,  542.800],
    ["TopMetal1",  1155.280,  618.400],
    ["TopMetal1",  1155.280,  694.000],
    ["TopMetal1",  1155.280,  769.600],
    ["TopMetal1",  1155.280,  845.200],
    ["TopMetal1",  1230.880,   13.600],
    ["TopMetal1",  1230.880,   89.200],
    ["TopMetal1",  1230.880,  164.800],
    ["TopMetal1",  1230.880,  240.400],
    ["TopMetal1",  1230.880,  316.000],
    ["TopMetal1",  1230.880,  391.600],
    ["TopMetal1",  1230.880,  467.200],
    ["TopMetal1",  1230.880,  542.800],
    ["TopMetal1",  1230.880,  618.400],
    ["TopMetal1",  1230.880,  694.000],
    ["TopMetal1",  1230.880,  769.600],
    ["TopMetal1",  1230.880,  845.200],
    ["TopMetal1",  1306.480,   13.600],
    ["TopMetal1",  1306.480,   89.200],
    ["TopMetal1",  1306.480,  164.800],
    ["TopMetal1",  1306.480,  240.400],
    ["TopMetal1",  1306.480,  316.000],
    ["TopMetal1",  1306.480,  391.600],
    ["TopMetal1",  1306.480,  467.200],
    ["TopMetal1",  1306.480,  542.800],
    ["TopMetal1",  1306.480,  618.400],
    ["TopMetal1",  1306.480,  694.000],
    ["TopMetal1",  1306.480,  769.600],
    ["TopMetal1",  1306.480,  845.200],
    ["TopMetal1",  1382.080,   13.600],
    ["TopMetal1",  1382.080,   89.200],
    ["TopMetal1",  1382.080,  164.800],
    ["TopMetal1",  1382.080,  240.400],
    ["TopMetal1",  1382.080,  316.000],
    ["TopMetal1",  1382.080,  391.600],
    ["TopMetal1",  1382.080,  467.200],
    ["TopMetal1",  1382.080,  542.800],
    ["TopMetal1",  1382.080,  618.400],
    ["TopMetal1",  1382.080,  694.000],
    ["TopMetal1",  1382.080,  769.600],
    ["TopMetal1",  1382.080,  845.200],
    ["TopMetal1",  1457.680,   13.600],
    ["TopMetal1",  1457.680,   89.200],
    ["TopMetal1",  1457.680,  164.800],
    ["TopMetal1",  1457.680,  240.400],
    ["TopMetal1",  1457.680,  316.000],
    ["TopMetal1",  1457.680,  391.600],
    ["TopMetal1",  1457.680,  467.200],
    ["TopMetal1",  1457.680,  542.800],
    ["TopMetal1",  1457.680,  618.400],
    ["TopMetal1",  1457.680,  694.000],
    ["TopMetal1",  1457.680,  769.600],
    ["TopMetal1",  1457.680,  845.200],
    ["TopMetal1",  1533.280,   13.600],
    ["TopMetal1",  1533.280,   89.200],
    ["TopMetal1",  1533.280,  164.800],
    ["TopMetal1",  1533.280,  240.400],
    ["TopMetal1",  1533.280,  316.000],
    ["TopMetal1",  1533.280,  391.600],
    ["TopMetal1",  1533.280,  467.200],
    ["TopMetal1",  1533.280,  542.800],
    ["TopMetal1",  1533.280,  618.400],
    ["TopMetal1",  1533.280,  694.000],
    ["TopMetal1",  1533.280,  769.600],
    ["TopMetal1",  1533.280,  845.200],
    ["TopMetal1",  1608.880,   13.600],
    ["TopMetal1",  1608.880,   89.200],
    ["TopMetal1",  1608.880,  164.800],
    ["TopMetal1",  1608.880,  240.400],
    ["TopMetal1",  1608.880,  316.000],
    ["TopMetal1",  1608.880,  391.600],
    ["TopMetal1",  1608.880,  467.200],
    ["TopMetal1",  1608.880,  542.800],
    ["TopMetal1",  1608.880,  618.400],
    ["TopMetal1",  1608.880,  694.000],
    ["TopMetal1",  1608.880,  769.600],
    ["TopMetal1",  1608.880,  845.200],
    ["TopMetal1",  1684.480,   13.600],
    ["TopMetal1",  1684.480,   89.200],
    ["TopMetal1",  1684.480,  164.800],
    ["TopMetal1",  1684.480,  240.400],
    ["TopMetal1",  1684.480,  316.000],
    ["TopMetal1",  1684.480,  391.600],
    ["TopMetal1",  1684.480,  467.200],
    ["TopMetal1",  1684.480,  542.800],
    ["TopMetal1",  1684.480,  618.400],
    ["TopMetal1",  1684.480,  694.000],
    ["TopMetal1",  1684.480,  769.600],
    ["TopMetal1",  1684.480,  845.200],
    ["TopMetal1",  1760.080,   13.600],
    ["TopMetal1",  1760.080,   89.200],
    ["TopMetal1",  1760.080,  164.800],
    ["TopMetal1",  1760.080,  240.400],
    ["TopMetal1",  1760.080,  316.000],
    ["TopMetal1",  1760.080,  391.600],
    ["TopMetal1",  1760.080,  467.200],
    ["TopMetal1",  1760.080,  542.800],
    ["TopMetal1",  1760.080,  618.400],
    ["TopMetal1",  1760.080,  694.000],
    ["TopMetal1",  1760.080,  769.600],
    ["TopMetal1",  1760.080,  845.200],
    ["TopMetal1",  1835.680,   13.600],
    ["TopMetal1",  1835.680,   89.200],
    ["TopMetal1",  1835.680,  164.800],
    ["TopMetal1",  1835.680,  240.400],
    ["TopMetal1",  1835.680,  316.000],
    ["TopMetal1",  1835.680,  391.600],
    ["TopMetal1",  1835.680,  467.200],
    ["TopMetal1",  1835.680,  542.800],
    ["TopMetal1",  1835.680,  618.400],
    ["TopMetal1",  1835.680,  694.000],
    ["TopMetal1",  1835.680,  769.600],
    ["TopMetal1",  1835.680,  845.200],
    ["TopMetal1",  1911.280,   13.600],
    ["TopMetal1",  1911.280,   89.200],
    ["TopMetal1",  1911.280,  164.800],
    ["TopMetal1",  1911.280,  240.400],
    ["TopMetal1",  1911.280,  316.000],
    ["TopMetal1",  1911.280,  391.600],
    ["TopMetal1",  1911.280,  467.200],
    ["TopMetal1",  1911.280,  542.800],
    ["TopMetal1",  1911.280,  618.400],
    ["TopMetal1",  1911.280,  694.000],
    ["TopMetal1",  1911.280,  769.600],
    ["TopMetal1",  1911.280,  845.200],
    ["TopMetal1",  1986.880,   13.600],
    ["TopMetal1",  1986.880,   89.200],
    ["TopMetal1",  1986.880,  164.800],
    ["TopMetal1",  1986.880,  240.400],
    ["TopMetal1",  1986.880,  316.000],
    ["TopMetal1",  1986.880,  391.600],
    ["TopMetal1",  1986.880,  467.200],
    ["TopMetal1",  1986.880,  542.800],
    ["TopMetal1",  1986.880,  618.400],
    ["TopMetal1",  1986.880,  694.000],
    ["TopMetal1",  1986.880,  769.600],
    ["TopMetal1",  1986.880,  845.200],
    ["TopMetal1",  2062.480,   13.600],
    ["TopMetal1",  2062.480,   89.200],
    ["TopMetal1",  2062.480,  164.800],
    ["TopMetal1",  2062.480,  240.400],
    ["TopMetal1",  2062.480,  316.000],
    ["TopMetal1",  2062.480,  391.600],
    ["TopMetal1",  2062.480,  467.200],
    ["TopMetal1",  2062.480,  542.800],
    ["TopMetal1",  2062.480,  618.400],
    ["TopMetal1",  2062.480,  694.000],
    ["TopMetal1",  2062.480,  769.600],
    ["TopMetal1",  2062.480,  845.200],
    ["TopMetal1",  2138.080,   13.600],
    ["TopMetal1",  2138.080,   89.200],
    ["TopMetal1",  2138.080,  164.800],
    ["TopMetal1",  2138.080,  240.400],
    ["TopMetal1",  2138.080,  316.000],
    ["TopMetal1",  2138.080,  391.600],
    ["TopMetal1",  2138.080,  467.200],
    ["TopMetal1",  2138.080,  542.800],
    ["TopMetal1",  2138.080,  618.400],
    ["TopMetal1",  2138.080,  694.000],
    ["TopMetal1",  2138.080,  769.600],
    ["TopMetal1",  2138.080,  845.200],
    ["TopMetal1",  2213.680,   13.600],
    ["TopMetal1",  2213.680,   89.200],
    ["TopMetal1",  2213.680,  164.800],
    ["TopMetal1",  2213.680,  240.400],
    ["TopMetal1",  2213.680,  316.000],
    ["TopMetal1",  2213.680,  391.600],
    ["TopMetal1",  2213.680,  467.200],
    ["TopMetal1",  2213.680,  542.800],
    ["TopMetal1",  2213.680,  618.400],
    ["TopMetal1",  2213.680,  694.000],
    ["TopMetal1",  2213.680,  769.600],
    ["TopMetal1",  2213.680,  845.200],
    ["TopMetal1",  2289.280,   13.600],
    ["TopMetal1",  2289.280,   89.200],
    ["TopMetal1",  2289.280,  164.800],
    ["TopMetal1",  2289.280,  240.400],
    ["TopMetal1",  2289.280,  316.000],
    ["TopMetal1",  2289.280,  391.600],
    ["TopMetal1",  2289.280,  467.200],
    ["TopMetal1",  2289.280,  542.800],
    ["TopMetal1",  2289.280,  618.400],
    ["TopMetal1",  2289.280,  694.000],
    ["TopMetal1",  2289.280,  769.600],
    ["TopMetal1",  2289.280,  845.200],
    ["TopMetal1",  2364.880,   13.600],
    ["TopMetal1",  2364.880,   89.200],
    ["TopMetal1",  2364.880,  164.800],
    ["TopMetal1",  2364.880,  240.400],
    ["TopMetal1",  2364.880,  316.000],
    ["TopMetal1",  2364.880,  391.600],
    ["TopMetal1",  2364.880,  467.200],
    ["TopMetal1",  2364.880,  542.800],
    ["TopMetal1",  2364.880,  618.400],
    ["TopMetal1",  2364.880,  694.000],
    ["TopMetal1",  2364.880,  769.600],
    ["TopMetal1",  2364.880,  845.200],
    ["TopMetal1",  2440.480,   13.600],
    ["TopMetal1",  2440.480,   89.200],
    ["TopMetal1",  2440.480,  164.800],
    ["TopMetal1",  2440.480,  240.400],
    ["TopMetal1",  2440.480,  316.000],
    ["TopMetal1",  2440.480,  391.600],
    ["TopMetal1",  2440.480,  467.200],
    ["TopMetal1",  2440.480,  542.800],
    ["TopMetal1",  2440.480,  618.400],
    ["TopMetal1",  2440.480,  694.000],
    ["TopMetal1",  2440.480,  769.600],
    ["TopMetal1",  2440.480,  845.200],
    ["TopMetal1",  2516.080,   13.600],
    ["TopMetal1",  2516.080,   89.200],
    ["TopMetal1",  2516.080,  164.800],
    ["TopMetal1",  2516.080,  240.400],
    ["TopMetal1",  2516.080,  316.000],
    ["TopMetal1",  2516.080,  391.600],
    ["TopMetal1",  2516.080,  467.200],
    ["TopMetal1",  2516.080,  542.800],
    ["TopMetal1",  2516.080,  618.400],
    ["TopMetal1",  2516.080,  694.000],
    ["TopMetal1",  2516.080,  769.600],
    ["TopMetal1",  2516.080,  845.200],
    ["TopMetal1",  2548.220,  769.600],
    ["TopMetal1",  2548.220,  845.200],
    ["TopMetal1",  2591.680,   13.600],
    ["TopMetal1",  2591.680,   89.200],
    ["TopMetal1",  2591.680,  164.800],
    ["TopMetal1",  2591.680,  240.400],
    ["TopMetal1",  2591.680,  316.000],
    ["TopMetal1",  2591.680,  391.600],
    ["TopMetal1",  2591.680,  467.200],
    ["TopMetal1",  2591.680,  542.800],
    ["TopMetal1",  2591.680,  618.400],
    ["TopMetal1",  2591.680,  694.000],
    ["TopMetal1",  2591.680,  769.600],
    ["TopMetal1",  2591.680,  845.200],
    ["TopMetal1",  2667.280,   13.600],
    ["TopMetal1",  2667.280,   89.200],
    ["TopMetal1",  2667.280,  164.800],
    ["TopMetal1",  2667.280,  240.400],
    ["TopMetal1",  2667.280,  316.000],
    ["TopMetal1",  2667.280,  391.600],
    ["TopMetal1",  2667.280,  467.200],
    ["TopMetal1",  2667.280,  542.800],
    ["TopMetal1",  2667.280,  618.400],
    ["TopMetal1",  2667.280,  694.000],
    ["TopMetal1",  2667.280,  769.600],
    ["TopMetal1",  2667.280,  845.200],
    ["TopMetal1",  2742.880,   13.600],
    ["TopMetal1",  2742.880,   89.200],
    ["TopMetal1",  2742.880,  164.800],
    ["TopMetal1",  2742.880,  240.400],
    ["TopMetal1",  2742.880,  316.000],
    ["TopMetal1",  2742.880,  391.600],
    ["TopMetal1",  2742.880,  467.200],
    ["TopMetal1",  2742.880,  542.800],
    ["TopMetal1",  2742.880,  618.400],
    ["TopMetal1",  2742.880,  694.000],
    ["TopMetal1",  2742.880,  769.600],
    ["TopMetal1",  2742.880,  845.200],
    ["TopMetal1",  2818.480,   13.600],
    ["TopMetal1",  2818.480,   89.200],
    ["TopMetal1",  2818.480,  164.800],
    ["TopMetal1",  2818.480,  240.400],
    ["TopMetal1",  2818.480,  316.000],
    ["TopMetal1",  2818.480,  391.600],
    ["TopMetal1",  2818.480,  467.200],
    ["TopMetal1",  2818.480,  542.800],
    ["TopMetal1",  2818.480,  618.400],
    ["TopMetal1",  2818.480,  694.000],
    ["TopMetal1",  2818.480,  769.600],
    ["TopMetal1",  2818.480,  845.200],
    ["TopMetal1",  2894.080,   13.600],
    ["TopMetal1",  2894.080,   89.200],
    ["TopMetal1",  2894.080,  164.800],
    ["TopMetal1",  2894.080,  240.400],
    ["TopMetal1",  2894.080,  316.000],
    ["TopMetal1",  2894.080,  391.600],
    ["TopMetal1",  2894.080,  467.200],
    ["TopMetal1",  2894.080,  542.800],
    ["TopMetal1",  2894.080,  618.400],
    ["TopMetal1",  2894.080,  694.000],
    ["TopMetal1",  2894.080,  769.600],
    ["TopMetal1",  2894.080,  845.200],
    ["TopMetal1",  2969.680,   13.600],
    ["TopMetal1",  2969.680,   89.200],
    ["TopMetal1",  2969.680,  164.800],
    ["TopMetal1",  2969.680,  240.400],
    ["TopMetal1",  2969.680,  316.000],
    ["TopMetal1",  2969.680,  391.600],
    ["TopMetal1",  2969.680,  467.200],
    ["TopMetal1",  2969.680,  542.800],
    ["TopMetal1",  2969.680,  618.400],
    ["TopMetal1",  2969.680,  694.000],
    ["TopMetal1",  2969.680,  769.600],
    ["TopMetal1",  2969.680,  845.200],
    ["TopMetal1",  3045.280,   13.600],
    ["TopMetal1",  3045.280,   89.200],
    ["TopMetal1",  3045.280,  164.800],
    ["TopMetal1",  3045.280,  240.400],
    ["TopMetal1",  3045.280,  316.000],
    ["TopMetal1",  3045.280,  391.600],
    ["TopMetal1",  3045.280,  467.200],
    ["TopMetal1",  3045.280,  542.800],
    ["TopMetal1",  3045.280,  618.400],
    ["TopMetal1",  3045.280,  694.000],
    ["TopMetal1",  3045.280,  769.600],
    ["TopMetal1",  3045.280,  845.200],
    ["TopMetal1",  3120.880,   13.600],
    ["TopMetal1",  3120.880,   89.200],
    ["TopMetal1",  3120.880,  164.800],
    ["TopMetal1",  3120.880,  240.400],
    ["TopMetal1",  3120.880,  316.000],
    ["TopMetal1",  3120.880,  391.600],
    ["TopMetal1",  3120.880,  467.200],
    ["TopMetal1",  3120.880,  542.800],
    ["TopMetal1",  3120.880,  618.400],
    ["TopMetal1",  3120.880,  694.000],
    ["TopMetal1",  3120.880,  769.600],
    ["TopMetal1",  3120.880,  845.200],
    ["TopMetal1",  3196.480,   13.600],
    ["TopMetal1",  3196.480,   89.200],
    ["TopMetal1",  3196.480,  164.800],
    ["TopMetal1",  3196.480,  240.400],
    ["TopMetal1",  3196.480,  316.000],
    ["TopMetal1",  3196.480,  391.600],
    ["TopMetal1",  3196.480,  467.200],
    ["TopMetal1",  3196.480,  542.800],
    ["TopMetal1",  3196.480,  618.400],
    ["TopMetal1",  3196.480,  694.000],
    ["TopMetal1",  3196.480,  769.600],
    ["TopMetal1",  3196.480,  845.200],
    ["TopMetal1",  3272.080,   13.600],
    ["TopMetal1",  3272.080,   89.200],
    ["TopMetal1",  3272.080,  164.800],
    ["TopMetal1",  3272.080,  240.400],
    ["TopMetal1",  3272.080,  316.000],
    ["TopMetal1",  3272.080,  391.600],
    ["TopMetal1",  3272.080,  467.200],
    ["TopMetal1",  3272.080,  542.800],
    ["TopMetal1",  3272.080,  618.400],
    ["TopMetal1",  3272.080,  694.000],
    ["TopMetal1",  3272.080,  769.600],
    ["TopMetal1",  3272.080,  845.200],
    ["TopMetal1",  3347.680,   13.600],
    ["TopMetal1",  3347.680,   89.200],
    ["TopMetal1",  3347.680,  164.800],
    ["TopMetal1",  3347.680,  240.400],
    ["TopMetal1",  3347.680,  316.000],
    ["TopMetal1",  3347.680,  391.600],
    ["TopMetal1",  3347.680,  467.200],
    ["TopMetal1",  3347.680,  542.800],
    ["TopMetal1",  3347.680,  618.400],
    ["TopMetal1",  3347.680,  694.000],
    ["TopMetal1",  3347.680,  769.600],
    ["TopMetal1",  3347.680,  845.200],
    ["TopMetal1",  3423.280,   13.600],
    ["TopMetal1",  3423.280,   89.200],
    ["TopMetal1",  3423.280,  164.800],
    ["TopMetal1",  3423.280,  240.400],
    ["TopMetal1",  3423.280,  316.000],
    ["TopMetal1",  3423.280,  391.600],
    ["TopMetal1",  3423.280,  467.200],
    ["TopMetal1",  3423.280,  542.800],
    ["TopMetal1",  3423.280,  618.400],
    ["TopMetal1",  3423.280,  694.000],
    ["TopMetal1",  3423.280,  769.600],
    ["TopMetal1",  3423.280,  845.200],
]
sources.VDD = [
    ["TopMetal1",    59.080,   51.400],
    ["TopMetal1",    59.080,  127.000],
    ["TopMetal1",    59.080,  202.600],
    ["TopMetal1",    59.080,  278.200],
    ["TopMetal1",    59.080,  353.800],
    ["TopMetal1",    59.080,  429.400],
    ["TopMetal1",    59.080,  505.000],
    ["TopMetal1",    59.080,  580.600],
    ["TopMetal1",    59.080,  656.200],
    ["TopMetal1",    59.080,  731.800],
    ["TopMetal1",    59.080,  807.400],
    ["TopMetal1",   134.680,   51.400],
    ["TopMetal1",   134.680,  127.000],
    ["TopMetal1",   134.680,  202.600],
    ["TopMetal1",   134.680,  278.200],
    ["TopMetal1",   134.680,  353.800],
    ["TopMetal1",   134.680,  429.400],
    ["TopMetal1",   134.680,  505.000],
    ["TopMetal1",   134.680,  580.600],
    ["TopMetal1",   134.680,  656.200],
    ["TopMetal1",   134.680,  731.800],
    ["TopMetal1",   134.680,  807.400],
    ["TopMetal1",   210.280,   51.400],
    ["TopMetal1",   210.280,  127.000],
    ["TopMetal1",   210.280,  202.600],
    ["TopMetal1",   210.280,  278.200],
    ["TopMetal1",   210.280,  353.800],
    ["TopMetal1",   210.280,  429.400],
    ["TopMetal1",   210.280,  505.000],
    ["TopMetal1",   210.280,  580.600],
    ["TopMetal1",   210.280,  656.200],
    ["TopMetal1",   210.280,  731.800],
    ["TopMetal1",   210.280,  807.400],
    ["TopMetal1",   285.880,   51.400],
    ["TopMetal1",   285.880,  127.000],
    ["TopMetal1",   285.880,  202.600],
    ["TopMetal1",   285.880,  278.200],
    ["TopMetal1",   285.880,  353.800],
    ["TopMetal1",   285.880,  429.400],
    ["TopMetal1",   285.880,  505.000],
    ["TopMetal1",   285.880,  580.600],
    ["TopMetal1",   285.880,  656.200],
    ["TopMetal1",   285.880,  731.800],
    ["TopMetal1",   285.880,  807.400],
    ["TopMetal1",   361.480,   51.400],
    ["TopMetal1",   361.480,  127.000],
    ["TopMetal1",   361.480,  202.600],
    ["TopMetal1",   361.480,  278.200],
    ["TopMetal1",   361.480,  353.800],
    ["TopMetal1",   361.480,  429.400],
    ["TopMetal1",   361.480,  505.000],
    ["TopMetal1",   361.480,  580.600],
    ["TopMetal1",   361.480,  656.200],
    ["TopMetal1",   361.480,  731.800],
    ["TopMetal1",   361.480,  807.400],
    ["TopMetal1",   437.080,   51.400],
    ["TopMetal1",   437.080,  127.000],
    ["TopMetal1",   437.080,  202.600],
    ["TopMetal1",   437.080,  278.200],
    ["TopMetal1",   437.080,  353.800],
    ["TopMetal1",   437.080,  429.400],
    ["TopMetal1",   437.080,  505.000],
    ["TopMetal1",   437.080,  580.600],
    ["TopMetal1",   437.080,  656.200],
    ["TopMetal1",   437.080,  731.800],
    ["TopMetal1",   437.080,  807.400],
    ["TopMetal1",   512.680,   51.400],
    ["TopMetal1",   512.680,  127.000],
    ["TopMetal1",   512.680,  202.600],
    ["TopMetal1",   512.680,  278.200],
    ["TopMetal1",   512.680,  353.800],
    ["TopMetal1",   512.680,  429.400],
    ["TopMetal1",   512.680,  505.000],
    ["TopMetal1",   512.680,  580.600],
    ["TopMetal1",   512.680,  656.200],
    ["TopMetal1",   512.680,  731.800],
    ["TopMetal1",   512.680,  807.400],
    ["TopMetal1",   588.280,   51.400],
    ["TopMetal1",   588.280,  127.000],
    ["TopMetal1",   588.280,  202.600],
    ["TopMetal1",   588.280,  278.200],
    ["TopMetal1",   588.280,  353.800],
    ["TopMetal1",   588.280,  429.400],
    ["TopMetal1",   588.280,  505.000],
    ["TopMetal1",   588.280,  580.600],
    ["TopMetal1",   588.280,  656.200],
    ["TopMetal1",   588.280,  731.800],
    ["TopMetal1",   588.280,  807.400],
    ["TopMetal1",   663.880,   51.400],
    ["TopMetal1",   663.880,  127.000],
    ["TopMetal1",   663.880,  202.600],
    ["TopMetal1",   663.880,  278.200],
    ["TopMetal1",   663.880,  353.800],
    ["TopMetal1",   663.880,  429.400],
    ["TopMetal1",   663.880,  505.000],
    ["TopMetal1",   663.880,  580.600],
    ["TopMetal1",   663.880,  656.200],
    ["TopMetal1",   663.880,  731.800],
    ["TopMetal1",   663.880,  807.400],
    ["TopMetal1",   739.480,   51.400],
    ["TopMetal1",   739.480,  127.000],
    ["TopMetal1",   739.480,  202.600],
    ["TopMetal1",   739.480,  278.200],
    ["TopMetal1",   739.480,  353.800],
    ["TopMetal1",   739.480,  429.400],
    ["TopMetal1",   739.480,  505.000],
    ["TopMetal1",   739.480,  580.600],
    ["TopMetal1",   739.480,  656.200],
    ["TopMetal1",   739.480,  731.800],
    ["TopMetal1",   739.480,  807.400],
    ["TopMetal1",   815.080,   51.400],
    ["TopMetal1",   815.080,  127.000],
    ["TopMetal1",   815.080,  202.600],
    ["TopMetal1",   815.080,  278.200],
    ["TopMetal1",   815.080,  353.800],
    ["TopMetal1",   815.080,  429.400],
    ["TopMetal1",   815.080,  505.000],
    ["TopMetal1",   815.080,  580.600],
    ["TopMetal1",   815.080,  656.200],
    ["TopMetal1",   815.080,  731.800],
    ["TopMetal1",   815.080,  807.400],
    ["TopMetal1",   890.680,   51.400],
    ["TopMetal1",   890.680,  127.000],
    ["TopMetal1",   890.680,  202.600],
    ["TopMetal1",   890.680,  278.200],
    ["TopMetal1",   890.680,  353.800],
    ["TopMetal1",   890.680,  429.400],
    ["TopMetal1",   890.680,  505.000],
    ["TopMetal1",   890.680,  580.600],
    ["TopMetal1",   890.680,  656.200],
    ["TopMetal1",   890.680,  731.800],
    ["TopMetal1",   890.680,  807.400],
    ["TopMetal1",   966.280,   51.400],
    ["TopMetal1",   966.280,  127.000],
    ["TopMetal1",   966.280,  202.600],
    ["TopMetal1",   966.280,  278.200],
    ["TopMetal1",   966.280,  353.800],
    ["TopMetal1",   966.280,  429.400],
    ["TopMetal1",   966.280,  505.000],
    ["TopMetal1",   966.280,  580.600],
    ["TopMetal1",   966.280,  656.200],
    ["TopMetal1",   966.280,  731.800],
    ["TopMetal1",   966.280,  807.400],
    ["TopMetal1",  1041.880,   51.400],
    ["TopMetal1",  1041.880,  127.000],
    ["TopMetal1",  1041.880,  202.600],
    ["TopMetal1",  1041.880,  278.200],
    ["TopMetal1",  1041.880,  353.800],
    ["TopMetal1",  1041.880,  429.400],
    ["TopMetal1",  1041.880,  505.000],
    ["TopMetal1",  1041.880,  580.600],
    ["TopMetal1",  1041.880,  656.200],
    ["TopMetal1",  1041.880,  731.800],
    ["TopMetal1",  1041.880,  807.400],
    ["TopMetal1",  1117.480,   51.400],
    ["TopMetal1",  1117.480,  127.000],
    ["TopMetal1",  1117.480,  202.600],
    ["TopMetal1",  1117.480,  278.200],
    ["TopMetal1",  1117.480,  353.800],
    ["TopMetal1",  1117.480,  429.400],
    ["TopMetal1",  1117.480,  505.000],
    ["TopMetal1",  1117.480,  580.600],
    ["TopMetal1",  1117.480,  656.200],
    ["TopMetal1",  1117.480,  731.800],
    ["TopMetal1",  1117.480,  807.400],
    ["TopMetal1",  1132.340,  807.400],
    ["TopMetal1",  1193.080,   51.400],
    ["TopMetal1",  1193.080,  127.000],
    ["TopMetal1",  1193.080,  202.600],
    ["TopMetal1",  1193.080,  278.200],
    ["TopMetal1",  1193.080,  353.800],
    ["TopMetal1",  1193.080,  429.400],
    ["TopMetal1",  1193.080,  505.000],
    ["TopMetal1",  1193.080,  580.600],
    ["TopMetal1",  1193.080,  656.200],
    ["TopMetal1",  1193.080,  731.800],
    ["TopMetal1",  1193.080,  807.400],
    ["TopMetal1",  1268.680,   51.400],
    ["TopMetal1",  1268.680,  127.000],
    ["TopMetal1",  1268.680,  202.600],
    ["TopMetal1",  1268.680,  278.200],
    ["TopMetal1",  1268.680,  353.800],
    ["TopMetal1",  1268.680,  429.400],
    ["TopMetal1",  1268.680,  505.000],
    ["TopMetal1",  1268.680,  580.600],
    ["TopMetal1",  1268.680,  656.200],
    ["TopMetal1",  1268.680,  731.800],
    ["TopMetal1",  1268.680,  807.400],
    ["TopMetal1",  1344.280,   51.400],
    ["TopMetal1",  1344.280,  127.000],
    ["TopMetal1",  1344.280,  202.600],
    ["TopMetal1",  1344.280,  278.200],
    ["TopMetal1",  1344.280,  353.800],
    ["TopMetal1",  1344.280,  429.400],
    ["TopMetal1",  1344.280,  505.000],
    ["TopMetal1",  1344.280,  580.600],
    ["TopMetal1",  1344.280,  656.200],
    ["TopMetal1",  1344.280,  731.800],
    ["TopMetal1",  1344.280,  807.400],
    ["TopMetal1",  1419.880,   51.400],
    ["TopMetal1",  1419.880,  127.000],
    ["TopMetal1",  1419.880,  202.600],
    ["TopMetal1",  1419.880,  278.200],
    ["TopMetal1",  1419.880,  353.800],
    ["TopMetal1",  1419.880,  429.400],
    ["TopMetal1",  1419.880,  505.000],
    ["TopMetal1",  1419.880,  580.600],
    ["TopMetal1",  1419.880,  656.200],
    ["TopMetal1",  1419.880,  731.800],
    ["TopMetal1",  1419.880,  807.400],
    ["TopMetal1",  1495.480,   51.400],
    ["TopMetal1",  1495.480,  127.000],
    ["TopMetal1",  1495.480,  202.600],
    ["TopMetal1",  1495.480,  278.200],
    ["TopMetal1",  1495.480,  353.800],
    ["TopMetal1",  1495.480,  429.400],
    ["TopMetal1",  1495.480,  505.000],
    ["TopMetal1",  1495.480,  580.600],
    ["TopMetal1",  1495.480,  656.200],
    ["TopMetal1",  1495.480,  731.800],
    ["TopMetal1",  1495.480,  807.400],
    ["TopMetal1",  1571.080,   51.400],
    ["TopMetal1",  1571.080,  127.000],
    ["TopMetal1",  1571.080,  202.600],
    ["TopMetal1",  1571.080,  278.200],
    ["TopMetal1",  1571.080,  353.800],
    ["TopMetal1",  1571.080,  429.400],
    ["TopMetal1",  1571.080,  505.000],
    ["TopMetal1",  1571.080,  580.600],
    ["TopMetal1",  1571.080,  656.200],
    ["TopMetal1",  1571.080,  731.800],
    ["TopMetal1",  1571.080,  807.400],
    ["TopMetal1",  1646.680,   51.400],
    ["TopMetal1",  1646.680,  127.000],
    ["TopMetal1",  1646.680,  202.600],
    ["TopMetal1",  1646.680,  278.200],
    ["TopMetal1",  1646.680,  353.800],
    ["TopMetal1",  1646.680,  429.400],
    ["TopMetal1",  1646.680,  505.000],
    ["TopMetal1",  1646.680,  580.600],
    ["TopMetal1",  1646.680,  656.200],
    ["TopMetal1",  1646.680,  731.800],
    ["TopMetal1",  1646.680,  807.400],
    ["TopMetal1",  1722.280,   51.400],
    ["TopMetal1",  1722.280,  127.000],
    ["TopMetal1",  1722.280,  202.600],
    ["TopMetal1",  1722.280,  278.200],
    ["TopMetal1",  1722.280,  353.800],
    ["TopMetal1",  1722.280,  429.400],
    ["TopMetal1",  1722.280,  505.000],
    ["TopMetal1",  1722.280,  580.600],
    ["TopMetal1",  1722.280,  656.200],
    ["TopMetal1",  1722.280,  731.800],
    ["TopMetal1",  1722.280,  807.400],
    ["TopMetal1",  1797.880,   51.400],
    ["TopMetal1",  1797.880,  127.000],
    ["TopMetal1",  1797.880,  202.600],
    ["TopMetal1",  1797.880,  278.200],
    ["TopMetal1",  1797.880,  353.800],
    ["TopMetal1",  1797.880,  429.400],
    ["TopMetal1",  1797.880,  505.000],
    ["TopMetal1",  1797.880,  580.600],
    ["TopMetal1",  1797.880,  656.200],
    ["TopMetal1",  1797.880,  731.800],
    ["TopMetal1",  1797.880,  807.400],
    ["TopMetal1",  1873.480,   51.400],
    ["TopMetal1",  1873.480,  127.000],
    ["TopMetal1",  1873.480,  202.600],
    ["TopMetal1",  1873.480,  278.200],
    ["TopMetal1",  1873.480,  353.800],
    ["TopMetal1",  1873.480,  429.400],
    ["TopMetal1",  1873.480,  505.000],
    ["TopMetal1",  1873.480,  580.600],
    ["TopMetal1",  1873.480,  656.200],
    ["TopMetal1",  1873.480,  731.800],
    ["TopMetal1",  1873.480,  807.400],
    ["TopMetal1",  1949.080,   51.400],
    ["TopMetal1",  1949.080,  127.000],
    ["TopMetal1",  1949.080,  202.600],
    ["TopMetal1",  1949.080,  278.200],
    ["TopMetal1",  1949.080,  353.800],
    ["TopMetal1",  1949.080,  429.400],
    ["TopMetal1",  1949.080,  505.000],
    ["TopMetal1",  1949.080,  580.600],
    ["TopMetal1",  1949.080,  656.200],
    ["TopMetal1",  1949.080,  731.800],
    ["TopMetal1",  1949.080,  807.400],
    ["TopMetal1",  2024.680,   51.400],
    ["TopMetal1",  2024.680,  127.000],
    ["TopMetal1",  2024.680,  202.600],
    ["TopMetal1",  2024.680,  278.200],
    ["TopMetal1",  2024.680,  353.800],
    ["TopMetal1",  2024.680,  429.400],
    ["TopMetal1",  2024.680,  505.000],
    ["TopMetal1",  2024.680,  580.600],
    ["TopMetal1",  2024.680,  656.200],
    ["TopMetal1",  2024.680,  731.800],
    ["TopMetal1",  2024.680,  807.400],
    ["TopMetal1",  2100.280,   51.400],
    ["TopMetal1",  2100.280,  127.000],
    ["TopMetal1",  2100.280,  202.600],
    ["TopMetal1",  2100.280,  278.200],
    ["TopMetal1",  2100.280,  353.800],
    ["TopMetal1",  2100.280,  429.400],
    ["TopMetal1",  2100.280,  505.000],
    ["TopMetal1",  2100.280,  580.600],
    ["TopMetal1",  2100.280,  656.200],
    ["TopMetal1",  2100.280,  731.800],
    ["TopMetal1",  2100.280,  807.400],
    ["TopMetal1",  2175.880,   51.400],
    ["TopMetal1",  2175.880,  127.000],
    ["TopMetal1",  2175.880,  202.600],
    ["TopMetal1",  2175.880,  278.200],
    ["TopMetal1",  2175.880,  353.800],
    ["TopMetal1",  2175.880,  429.400],
    ["TopMetal1",  2175.880,  505.000],
    ["TopMetal1",  2175.880,  580.600],
    ["TopMetal1",  2175.880,  656.200],
    ["TopMetal1",  2175.880,  731.800],
    ["TopMetal1",  2175.880,  807.400],
    ["TopMetal1",  2251.480,   51.400],
    ["TopMetal1",  2251.480,  127.000],
    ["TopMetal1",  2251.480,  202.600],
    ["TopMetal1",  2251.480,  278.200],
    ["TopMetal1",  2251.480,  353.800],
    ["TopMetal1",  2251.480,  429.400],
    ["TopMetal1",  2251.480,  505.000],
    ["TopMetal1",  2251.480,  580.600],
    ["TopMetal1",  2251.480,  656.200],
    ["TopMetal1",  2251.480,  731.800],
    ["TopMetal1",  2251.480,  807.400],
    ["TopMetal1",  2327.080,   51.400],
    ["TopMetal1",  2327.080,  127.000],
    ["TopMetal1",  2327.080,  202.600],
    ["TopMetal1",  2327.080,  278.200],
    ["TopMetal1",  2327.080,  353.800],
    ["TopMetal1",  2327.080,  429.400],
    ["TopMetal1",  2327.080,  505.000],
    ["TopMetal1",  2327.080,  580.600],
    ["TopMetal1",  2327.080,  656.200],
    ["TopMetal1",  2327.080,  731.800],
    ["TopMetal1",  2327.080,  807.400],
    ["TopMetal1",  2402.680,   51.400],
    ["TopMetal1",  2402.680,  127.000],
    ["TopMetal1",  2402.680,  202.600],
    ["TopMetal1",  2402.680,  278.200],
    ["TopMetal1",  2402.680,  353.800],
    ["TopMetal1",  2402.680,  429.400],
    ["TopMetal1",  2402.680,  505.000],
    ["TopMetal1",  2402.680,  580.600],
    ["TopMetal1",  2402.680,  656.200],
    ["TopMetal1",  2402.680,  731.800],
    ["TopMetal1",  2402.680,  807.400],
    ["TopMetal1",  2478.280,   51.400],
    ["TopMetal1",  2478.280,  127.000],
    ["TopMetal1",  2478.280,  202.600],
    ["TopMetal1",  2478.280,  278.200],
    ["TopMetal1",  2478.280,  353.800],
    ["TopMetal1",  2478.280,  429.400],
    ["TopMetal1",  2478.280,  505.000],
    ["TopMetal1",  2478.280,  580.600],
    ["TopMetal1",  2478.280,  656.200],
    ["TopMetal1",  2478.280,  731.800],
    ["TopMetal1",  2478.280,  807.400],
    ["TopMetal1",  2553.880,   51.400],
    ["TopMetal1",  2553.880,  127.000],
    ["TopMetal1",  2553.880,  202.600],
    ["TopMetal1",  2553.880,  278.200],
    ["TopMetal1",  2553.880,  353.800],
    ["TopMetal1",  2553.880,  429.400],
    ["TopMetal1",  2553.880,  505.000],
    ["TopMetal1",  2553.880,  580.600],
    ["TopMetal1",  2553.880,  656.200],
    ["TopMetal1",  2553.880,  731.800],
    ["TopMetal1",  2553.880,  807.400],
    ["TopMetal1",  2629.480,   51.400],
    ["TopMetal1",  2629.480,  127.000],
    ["TopMetal1",  2629.480,  202.600],
    ["TopMetal1",  2629.480,  278.200],
    ["TopMetal1",  2629.480,  353.800],
    ["TopMetal1",  2629.480,  429.400],
    ["TopMetal1",  2629.480,  505.000],
    ["TopMetal1",  2629.480,  580.600],
    ["TopMetal1",  2629.480,  656.200],
    ["TopMetal1",  2629.480,  731.800],
    ["TopMetal1",  2629.480,  807.400],
    ["TopMetal1",  2705.080,   51.400],
    ["TopMetal1",  2705.080,  127.000],
    ["TopMetal1",  2705.080,  202.600],
    ["TopMetal1",  2705.080,  278.200],
    ["TopMetal1",  2705.080,  353.800],
    ["TopMetal1",  2705.080,  429.400],
    ["TopMetal1",  2705.080,  505.000],
    ["TopMetal1",  2705.080,  580.600],
    ["TopMetal1",  2705.080,  656.200],
    ["TopMetal1",  2705.080,  731.800],
    ["TopMetal1",  2705.080,  807.400],
    ["TopMetal1",  2780.680,   51.400],
    ["TopMetal1",  2780.680,  127.000],
    ["TopMetal1",  2780.680,  202.600],
    ["TopMetal1",  2780.680,  278.200],
    ["TopMetal1",  2780.680,  353.800],
    ["TopMetal1",  2780.680,  429.400],
    ["TopMetal1",  2780.680,  505.000],
    ["TopMetal1",  2780.680,  580.600],
    ["TopMetal1",  2780.680,  656.200],
    ["TopMetal1",  2780.680,  731.800],
    ["TopMetal1",  2780.680,  807.400],
    ["TopMetal1",  2856.280,   51.400],
    ["TopMetal1",  2856.280,  127.000],
    ["TopMetal1",  2856.280,  202.600],
    ["TopMetal1",  2856.280,  278.200],
    ["TopMetal1",  2856.280,  353.800],
    ["TopMetal1",  2856.280,  429.400],
    ["TopMetal1",  2856.280,  505.000],
    ["TopMetal1",  2856.280,  580.600],
    ["TopMetal1",  2856.280,  656.200],
    ["TopMetal1",  2856.280,  731.800],
    ["TopMetal1",  2856.280,  807.400],
    ["TopMetal1",  2931.880,   51.400],
    ["TopMetal1",  2931.880,  127.000],
    ["TopMetal1",  2931.880,  202.600],
    ["TopMetal1",  2931.880,  278.200],
    ["TopMetal1",  2931.880,  353.800],
    ["TopMetal1",  2931.880,  429.400],
    ["TopMetal1",  2931.880,  505.000],
    ["TopMetal1",  2931.880,  580.600],
    ["TopMetal1",  2931.880,  656.200],
    ["TopMetal1",  2931.880,  731.800],
    ["TopMetal1",  2931.880,  807.400],
    ["TopMetal1",  3007.480,   51.400],
    ["TopMetal1",  3007.480,  127.000],
    ["TopMetal1",  3007.480,  202.600],
    ["TopMetal1",  3007.480,  278.200],
    ["TopMetal1",  3007.480,  353.800],
    ["TopMetal1",  3007.480,  429.400],
    ["TopMetal1",  3007.480,  505.000],
    ["TopMetal1",  3007.480,  580.600],
    ["TopMetal1",  3007.480,  656.200],
    ["TopMetal1",  3007.480,  731.800],
    ["TopMetal1",  3007.480,  807.400],
    ["TopMetal1",  3083.080,   51.400],
    ["TopMetal1",  3083.080,  127.000],
    ["TopMetal1",  3083.080,  202.600],
    ["TopMetal1",  3083.080,  278.200],
    ["TopMetal1",  3083.080,  353.800],
    ["TopMetal1",  3083.080,  429.400],
    ["TopMetal1",  3083.080,  505.000],
    ["TopMetal1",  3083.080,  580.600],
    ["TopMetal1",  3083.080,  656.200],
    ["TopMetal1",  3083.080,  731.800],
    ["TopMetal1",  3083.080,  807.400],
    ["TopMetal1",  3158.680,   51.400],
    ["TopMetal1",  3158.680,  127.000],
    ["TopMetal1",  3158.680,  202.600],
    ["TopMetal1",  3158.680,  278.200],
    ["TopMetal1",  3158.680,  353.800],
    ["TopMetal1",  3158.680,  429.400],
    ["TopMetal1",  3158.680,  505.000],
    ["TopMetal1",  3158.680,  580.600],
    ["TopMetal1",  3158.680,  656.200],
    ["TopMetal1",  3158.680,  731.800],
    ["TopMetal1",  3158.680,  807.400],
    ["TopMetal1",  3234.280,   51.400],
    ["TopMetal1",  3234.280,  127.000],
    ["TopMetal1",  3234.280,  202.600],
    ["TopMetal1",  3234.280,  278.200],
    ["TopMetal1",  3234.280,  353.800],
    ["TopMetal1",  3234.280,  429.400],
    ["TopMetal1",  3234.280,  505.000],
    ["TopMetal1",  3234.280,  580.600],
    ["TopMetal1",  3234.280,  656.200],
    ["TopMetal1",  3234.280,  731.800],
    ["TopMetal1",  3234.280,  807.400],
    ["TopMetal1",  3309.880,   51.400],
    ["TopMetal1",  3309.880,  127.000],
    ["TopMetal1",  3309.880,  202.600],
    ["TopMetal1",  3309.880,  278.200],
    ["TopMetal1",  3309.880,  353.800],
    ["TopMetal1",  3309.880,  429.400],
    ["TopMetal1",  3309.880,  505.000],
    ["TopMetal1",  3309.880,  580.600],
    ["TopMetal1",  3309.880,  656.200],
    ["TopMetal1",  3309.880,  731.800],
    ["TopMetal1",  3309.880,  807.400],
    ["TopMetal1",  3385.480,   51.400],
    ["TopMetal1",  3385.480,  127.000],
    ["TopMetal1",  3385.480,  202.600],
    ["TopMetal1",  3385.480,  278.200],
    ["TopMetal1",  3385.480,  353.800],
    ["TopMetal1",  3385.480,  429.400],
    ["TopMetal1",  3385.480,  505.000],
    ["TopMetal1",  3385.480,  580.600],
    ["TopMetal1",  3385.480,  656.200],
    ["TopMetal1",  3385.480,  731.800],
    ["TopMetal1",  3385.480,  807.400],
    ["TopMetal1",  3461.080,   51.400],
    ["TopMetal1",  3461.080,  127.000],
    ["TopMetal1",  3461.080,  202.600],
    ["TopMetal1",  3461.080,  278.200],
    ["TopMetal1",  3461.080,  353.800],
    ["TopMetal1",  3461.080,  429.400],
    ["TopMetal1",  3461.080,  505.000],
    ["TopMetal1",  3461.080,  580.600],
    ["TopMetal1",  3461.080,  656.200],
    ["TopMetal1",  3461.080,  731.800],
    ["TopMetal1",  3461.080,  807.400],
]
