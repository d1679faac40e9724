run,commit,stage,sample_w,cells,outline_um,utilisation_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,overflow,drc,cell_area_um2,slvt_pct
r01-trial-w12,cac42f1,detail_place,12,22208,127.2x90.7,53.0,4.0,0.0,-21.1,-355.8,n/a,n/a,3155.5,7.3
r02-trial-w13,42832da,detail_place,13,23448,128.9x92.3,53.0,-6.0,-6.0,-20.9,-341.2,n/a,n/a,3341.6,5.3
