run,commit,stage,mode,corner,clock,wns_ps,tns_ps,failing_endpoints,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
r01,uncommitted,synthesis,func,SS,clk_core,,,,,,,22873,,,"first synthesis at H = 4; H = 3 gave 18610 cells"
r02,uncommitted,detailed placement,func,SS,clk_core,-15.8,-81.2,31,,,,22873,,57.7,"first placement; 4 registers over 24 loads"
r03,4e661f6,synthesis,func,SS,clk_core,,,,,,,22696,3693,,"fanout replicas; 0 of 5154 clk_core outputs over 23 loads; H = 3 gives 18008"
r04,4e661f6,detailed placement,func,SS,clk_core,-13.6,-87.2,13,,,,23822,4189,57.6,"placed on the 142.56 x 95.04 um core; clk_fab met"
