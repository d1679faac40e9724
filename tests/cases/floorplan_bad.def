# ---------------------------------------------------------------------------
# floorplan_bad.def : layout with planted floorplan and scan faults
# ---------------------------------------------------------------------------
# Faults: outline far too large for its cells (utilisation), reader B's delay
# buffer in N (orientation), a buffer inside the keep-out of reader A's upper
# lookup macro, adc_a_data[0] on the east edge (side), rs_req on M5 (layer and
# twin), scan_out[3] off its twin's offset (twin), a supply pin on M8 (layers)
# and the last flop of chain 8 on clk (scan clock). Everything else is sound.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laredo_nlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2552 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 1080 98550 FS DO 2552 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - u_reader_a.u_table.u_look_lo.u_mem fakeregfile_128x64 + FIRM ( 60000 65220 ) FN ;
    - u_reader_a.u_table.u_look_hi.u_mem fakeregfile_128x64 + FIRM ( 78360 65220 ) N ;
    - u_reader_a.u_table.u_adapt_lo.u_mem fakeregfile_128x64 + FIRM ( 88720 65220 ) FN ;
    - u_reader_a.u_table.u_adapt_hi.u_mem fakeregfile_128x64 + FIRM ( 107080 65220 ) N ;
    - u_reader_a.u_delay.u_mem.u_mem fakeregfile_64x64 + FIRM ( 125440 70820 ) N ;
    - u_reader_b.u_table.u_look_lo.u_mem fakeregfile_128x64 + FIRM ( 60000 1080 ) S ;
    - u_reader_b.u_table.u_look_hi.u_mem fakeregfile_128x64 + FIRM ( 78360 1080 ) FS ;
    - u_reader_b.u_table.u_adapt_lo.u_mem fakeregfile_128x64 + FIRM ( 88720 1080 ) S ;
    - u_reader_b.u_table.u_adapt_hi.u_mem fakeregfile_128x64 + FIRM ( 107080 1080 ) FS ;
    - u_reader_b.u_delay.u_mem.u_mem fakeregfile_64x64 + FIRM ( 125440 1080 ) N ;
    - misplaced_buffer BUFx2_ASAP7_75t_L + PLACED ( 77814 70200 ) N ;
    - c0_0 SDFHx1_ASAP7_75t_L + PLACED ( 10044 90180 ) N ;
    - c0_1 SDFHx1_ASAP7_75t_L + PLACED ( 10044 10260 ) N ;
    - c1_0 SDFHx1_ASAP7_75t_L + PLACED ( 25002 90180 ) N ;
    - c1_1 SDFHx1_ASAP7_75t_L + PLACED ( 25002 10260 ) N ;
    - c2_0 SDFHx1_ASAP7_75t_L + PLACED ( 40014 90180 ) N ;
    - c2_1 SDFHx1_ASAP7_75t_L + PLACED ( 40014 10260 ) N ;
    - c3_0 SDFHx1_ASAP7_75t_L + PLACED ( 55026 50220 ) N ;
    - c3_1 SDFHx1_ASAP7_75t_L + PLACED ( 55026 40230 ) N ;
    - c4_0 SDFHx1_ASAP7_75t_L + PLACED ( 70038 50220 ) N ;
    - c4_1 SDFHx1_ASAP7_75t_L + PLACED ( 70038 40230 ) N ;
    - c5_0 SDFHx1_ASAP7_75t_L + PLACED ( 85050 50220 ) N ;
    - c5_1 SDFHx1_ASAP7_75t_L + PLACED ( 85050 40230 ) N ;
    - c6_0 SDFHx1_ASAP7_75t_L + PLACED ( 100008 50220 ) N ;
    - c6_1 SDFHx1_ASAP7_75t_L + PLACED ( 100008 40230 ) N ;
    - c7_0 SDFHx1_ASAP7_75t_L + PLACED ( 115020 50220 ) N ;
    - c7_1 SDFHx1_ASAP7_75t_L + PLACED ( 115020 40230 ) N ;
    - c8_0 SDFHx1_ASAP7_75t_L + PLACED ( 5022 55080 ) N ;
    - c8_1 SDFHx1_ASAP7_75t_L + PLACED ( 5022 45090 ) N ;
END COMPONENTS
PINS 25 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 49980 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 52044 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 47964 ) N ;
    - adc_a_data[0] + NET adc_a_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 139800 60012 ) N ;
    - rn_req + NET rn_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 6201 99800 ) N ;
    - rs_req + NET rs_req + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 6201 200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 1989 99800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 1989 200 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 2457 99800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 2457 200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 2925 99800 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 2925 200 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 3393 99800 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 3609 200 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 3861 99800 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 3861 200 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 4329 99800 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 4329 200 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 4797 99800 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 4797 200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 5265 99800 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 5265 200 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 5733 99800 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -200 ) ( 9 200 ) + FIXED ( 5733 200 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M8 ( -800 -48000 ) ( 800 48000 ) + FIXED ( 70000 50000 ) N ;
END PINS
NETS 32 ;
    - clk ( PIN clk ) ( c0_0 CLK ) ( c0_1 CLK ) ( c1_0 CLK ) ( c1_1 CLK ) ( c2_0 CLK ) ( c2_1 CLK )
      ( c3_0 CLK ) ( c3_1 CLK ) ( c4_0 CLK ) ( c4_1 CLK ) ( c5_0 CLK ) ( c5_1 CLK ) ( c6_0 CLK ) ( c6_1 CLK )
      ( c7_0 CLK ) ( c7_1 CLK ) ( c8_1 CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( c8_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( c0_0 SE ) ( c0_1 SE ) ( c1_0 SE ) ( c1_1 SE ) ( c2_0 SE ) ( c2_1 SE )
      ( c3_0 SE ) ( c3_1 SE ) ( c4_0 SE ) ( c4_1 SE ) ( c5_0 SE ) ( c5_1 SE ) ( c6_0 SE ) ( c6_1 SE )
      ( c7_0 SE ) ( c7_1 SE ) ( c8_0 SE ) ( c8_1 SE ) + USE SIGNAL ;
    - adc_a_data[0] ( PIN adc_a_data[0] ) ( c0_0 D ) + USE SIGNAL ;
    - rn_req ( PIN rn_req ) ( misplaced_buffer A ) + USE SIGNAL ;
    - rs_req ( PIN rs_req ) ( misplaced_buffer Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( c0_0 SI ) + USE SIGNAL ;
    - link_0 ( c0_0 QN ) ( c0_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( c0_1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( c1_0 SI ) + USE SIGNAL ;
    - link_1 ( c1_0 QN ) ( c1_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( c1_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( c2_0 SI ) + USE SIGNAL ;
    - link_2 ( c2_0 QN ) ( c2_1 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( c2_1 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( c3_0 SI ) + USE SIGNAL ;
    - link_3 ( c3_0 QN ) ( c3_1 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( c3_1 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( c4_0 SI ) + USE SIGNAL ;
    - link_4 ( c4_0 QN ) ( c4_1 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( c4_1 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( c5_0 SI ) + USE SIGNAL ;
    - link_5 ( c5_0 QN ) ( c5_1 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( c5_1 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( c6_0 SI ) + USE SIGNAL ;
    - link_6 ( c6_0 QN ) ( c6_1 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( c6_1 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( c7_0 SI ) + USE SIGNAL ;
    - link_7 ( c7_0 QN ) ( c7_1 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( c7_1 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( c8_0 SI ) + USE SIGNAL ;
    - link_8 ( c8_0 QN ) ( c8_1 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( c8_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
