run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,note
r01,2026-12-20,8ddbf78,place,-10.7,-125.7,n/a,RUDY 1.150 (4.5% tiles),n/a,54136,ideal clocks at SS
