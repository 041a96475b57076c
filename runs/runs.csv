run,date,commit,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
