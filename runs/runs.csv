run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth_first,synthesis,,,,,,14564,"113,033 cells at S = 16, 10,100 flops; Liberty area of standard cells"
