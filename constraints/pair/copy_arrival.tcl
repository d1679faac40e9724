# Revision C's mean clock arrival at its registers, in ps, by clock, mode and corner
# Written by scripts/copy_arrival.py from build/signoff/laredo_nlc_revc/report.json
set copy_arrival(clk,func,SS)  177.826
set copy_arrival(clk,func,TT)  131.966
set copy_arrival(clk,func,FF)  106.829
set copy_arrival(clk,shift,SS)  177.826
set copy_arrival(clk,shift,TT)  131.966
set copy_arrival(clk,shift,FF)  106.829
set copy_arrival(reg_clk,func,SS)   85.613
set copy_arrival(reg_clk,func,TT)   63.413
set copy_arrival(reg_clk,func,FF)   51.346
set copy_arrival(reg_clk,shift,SS)   85.613
set copy_arrival(reg_clk,shift,TT)   63.413
set copy_arrival(reg_clk,shift,FF)   51.346
