run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_trial_synthesis,5a90290,synthesis,-39.0,-1137.3,,,,11823.0,"57,943 cells, 12,263 flip-flops, 3.1% SLVT; slack by ideal clocks and fanout wires, no repair"
02_trial_placement,b386a85,placement,-800.7,-819.3,-14.6,0,,13194.8,"62,645 cells; +53.9 ps with scan paths left out; chain 1 ended on a clk_sys flip-flop"
03_scan_order,aed6036,placement,57.2,0.0,-14.8,0,,13194.7,"chains end on clk_core; lockup latches joined to the supplies; global route +44.3 ps"
