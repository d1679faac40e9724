# Revision C's mean clock arrival at its registers, in ps, by clock, mode and corner
# Written by scripts/copy_arrival.py from build/signoff/laredo_nlc_eco3_revc/report.json
set copy_arrival(clk,func,SS)  177.839
set copy_arrival(clk,func,TT)  131.973
set copy_arrival(clk,func,FF)  106.834
set copy_arrival(clk,shift,SS)  177.839
set copy_arrival(clk,shift,TT)  131.973
set copy_arrival(clk,shift,FF)  106.834
set copy_arrival(reg_clk,func,SS)   85.628
set copy_arrival(reg_clk,func,TT)   63.423
set copy_arrival(reg_clk,func,FF)   51.354
set copy_arrival(reg_clk,shift,SS)   85.628
set copy_arrival(reg_clk,shift,TT)   63.423
set copy_arrival(reg_clk,shift,FF)   51.354
