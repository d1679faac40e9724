run,commit,stage,sample_w,cells,outline_um,util_floorplan_pct,util_final_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,overflow,drc,cell_area_um2,slvt_pct
r01-trial-w12,cac42f1,detail_place,12,22208,127.2x90.7,53.0,,4.0,0.0,-21.1,-355.8,,,3155.5,7.3
r02-trial-w13,42832da,detail_place,13,23448,128.9x92.3,53.0,,-6.0,-6.0,-20.9,-341.2,,,3341.6,5.3
r03-east-margin,uncommitted,detail_place,13,24636,128.9x92.3,53.0,,-2.3,-2.3,-21.0,-317.3,,,,7.3
r04a-route,uncommitted,detail_route,13,26436,128.9x92.3,53.0,58.5,20.5,0.0,8.1,0.0,0,1241,3970.2,6.0
r04b-route,uncommitted,final,13,26550,128.9x92.3,53.0,58.6,38.6,0.0,3.5,0.0,0,0,3978.6,7.2
r05-port-buffers,uncommitted,final,13,26298,128.9x92.3,53.0,58.4,33.3,0.0,-1.7,-6.5,0,0,3957.8,8.0
r06-hold-margins,d092277,final,13,26647,128.9x92.3,53.0,58.6,33.3,0.0,13.3,0.0,0,0,3983.8,7.1
r07a-derived-outline,e6138a9,final,13,28207,130.7x92.9,53.0,58.6,25.7,0.0,8.2,0.0,0,0,4120.6,6.6
r07b-frozen-outline,67e3c55,final,13,28062,128.9x92.3,54.1,,19.8,0.0,13.0,0.0,0,0,4114.8,4.6
r07c-roots-at-pins,de40cdd,final,13,28576,128.9x92.3,54.1,60.2,36.7,0.0,10.1,0.0,0,0,4164.9,5.1
r07-pin-buffers,af755ef,final,13,28083,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4119.5,5.0
r08-closure-rebuild,860f6ad,final,13,28083,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4119.5,5.0
r09-release-rebuild,de25e03,final,13,28083,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4119.5,5.0
r10-eco1,1840efc,final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
r11-release-1.1,c7c274a,final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
g01-grade-price-0.3,210b10a,plan,13,25832,128.9x92.3,55.1,,,,,,,,3584.6,
g01-grade-price-0.04,210b10a,detail_place,13,25194,128.9x92.3,54.7,,-59.8,-139.5,-13.6,-305.8,,,3532.6,
g01-grade-price-0.1,e8c7da3,detail_place,13,24910,128.9x92.3,54.4,,-26.6,-27.7,-12.2,-284.7,,,3506.1,10.9
g03-grade-signoff,e4f71a8,final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.6,0.0,0,0,4155.7,10.4
s16-release-1.2-part,a380c8f,final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
g04-release-1.2-grade,a380c8f,final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.6,0.0,0,0,4155.7,10.4
s19-bench-fix-eco1,f04b2ac,final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
g06-bench-fix-grade,f04b2ac,final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.6,0.0,0,0,4155.7,10.4
s21-release-1.2.1-part,498fe1b,final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
g07-release-1.2.1-grade,498fe1b,final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.6,0.0,0,0,4155.7,10.4
b02-revb,948d653,final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
e02-eco2,948d653,eco_final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
b03-release-1.3-revb,0dab17a,final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
e03-release-1.3-eco2,0dab17a,eco_final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
s24-release-1.3-part,0dab17a,final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
g09-release-1.3-grade,0dab17a,final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.6,0.0,0,0,4155.7,10.4
c03-revc,668a6c5,final,13,27023,128.9x92.3,54.7,59.7,26.1,0.0,4.8,0.0,0,0,4108.0,2.3
s26-release-1.4-part,a54ac67,final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
g10-release-1.4-grade,a54ac67,final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.6,0.0,0,0,4155.7,10.4
b05-release-1.4-revb,a54ac67,final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
e06-release-1.4-eco2,a54ac67,eco_final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
c04-release-1.4-revc,a54ac67,final,13,27023,128.9x92.3,54.7,59.7,26.1,0.0,4.8,0.0,0,0,4108.0,2.3
c06-revc-ports,44e8375,final,13,27145,128.9x92.3,54.7,59.7,23.0,0.0,4.1,0.0,0,0,4109.8,2.6
s28-release-1.4.1-part,9a92d8d,final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
g11-release-1.4.1-grade,9a92d8d,final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.6,0.0,0,0,4155.7,10.4
b06-release-1.4.1-revb,9a92d8d,final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
e07-release-1.4.1-eco2,9a92d8d,eco_final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
c07-release-1.4.1-revc,9a92d8d,final,13,27145,128.9x92.3,54.7,59.7,23.0,0.0,4.1,0.0,0,0,4109.8,2.6
a04-pair,837db7a,final,13,2,128.9x184.7,,,94.0,0.0,13.6,0.0,0,0,0.0,
a05-release-1.5-pair,700e6f7,final,13,2,128.9x184.7,,,94.0,0.0,13.6,0.0,0,0,0.0,
m02-eco3-revc,2c59af7,eco3_final,13,27145,128.9x92.3,54.7,59.7,23.1,0.0,4.0,0.0,0,0,4109.8,2.6
a07-pair-eco3,2c59af7,final,13,2,128.9x184.7,,,94.0,0.0,13.6,0.0,0,0,0.0,
m03-eco3-part,2c59af7,eco3_final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
m04-eco3-grade,2c59af7,eco3_final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.5,0.0,0,0,4155.7,10.4
m05-eco3-revb,cd5827c,eco3_final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
a08-pair-eco3,602f0b9,final,13,2,128.9x184.7,,,94.0,0.0,13.6,0.0,0,0,0.0,
m06-release-1.6-part,3962f12,eco3_final,13,28088,128.9x92.3,54.1,59.8,43.9,0.0,11.3,0.0,0,0,4120.0,5.0
m07-release-1.6-grade,3962f12,eco3_final,13,28333,128.9x92.3,54.4,60.1,35.5,0.0,10.5,0.0,0,0,4155.7,10.4
m08-release-1.6-revb,3962f12,eco3_final,13,28037,128.9x92.3,54.4,60.0,29.1,0.0,11.9,0.0,0,0,4143.4,4.6
m09-release-1.6-revc,3962f12,eco3_final,13,27145,128.9x92.3,54.7,59.7,23.1,0.0,4.0,0.0,0,0,4109.8,2.6
a09-release-1.6-pair,3962f12,final,13,2,128.9x184.7,,,94.0,0.0,13.6,0.0,0,0,0.0,
