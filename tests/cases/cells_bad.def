# ---------------------------------------------------------------------------
# cells_bad.def : small layout with planted flavour and utilisation faults
# ---------------------------------------------------------------------------
# Faults: 4 of the 10 logic cells are SLVT (40%, over the 28% limit), and the
# core is far too large for its cells (utilisation near 3%, not 53%). Counted
# with the 16 taps and 10 fillers, which are LVT, the SLVT share would fall to
# 11% and pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laredo_nlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - u_inv2 INVx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_inv3 INVx1_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - u_nand1 NAND2x1_ASAP7_75t_R + PLACED ( 1620 1890 ) FS ;
    - u_inv4 INVx1_ASAP7_75t_SL + PLACED ( 1620 2160 ) N ;
    - u_inv5 INVx1_ASAP7_75t_SL + PLACED ( 1620 2430 ) FS ;
    - u_inv6 INVx1_ASAP7_75t_SL + PLACED ( 3780 540 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 3780 810 ) FS ;
    - TAP_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
    - TAP_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 9720 540 ) N ;
    - TAP_1_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 810 ) FS ;
    - TAP_1_1 TAPCELL_ASAP7_75t_L + FIXED ( 9720 810 ) FS ;
    - TAP_2_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1080 ) N ;
    - TAP_2_1 TAPCELL_ASAP7_75t_L + FIXED ( 9720 1080 ) N ;
    - TAP_3_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1350 ) FS ;
    - TAP_3_1 TAPCELL_ASAP7_75t_L + FIXED ( 9720 1350 ) FS ;
    - TAP_4_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1620 ) N ;
    - TAP_4_1 TAPCELL_ASAP7_75t_L + FIXED ( 9720 1620 ) N ;
    - TAP_5_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1890 ) FS ;
    - TAP_5_1 TAPCELL_ASAP7_75t_L + FIXED ( 9720 1890 ) FS ;
    - TAP_6_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 2160 ) N ;
    - TAP_6_1 TAPCELL_ASAP7_75t_L + FIXED ( 9720 2160 ) N ;
    - TAP_7_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 2430 ) FS ;
    - TAP_7_1 TAPCELL_ASAP7_75t_L + FIXED ( 9720 2430 ) FS ;
    - FILL_0 FILLER_ASAP7_75t_L + PLACED ( 5940 540 ) N ;
    - FILL_1 FILLER_ASAP7_75t_L + PLACED ( 5940 810 ) FS ;
    - FILL_2 FILLER_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - FILL_3 FILLER_ASAP7_75t_L + PLACED ( 5940 1350 ) FS ;
    - FILL_4 FILLER_ASAP7_75t_L + PLACED ( 5940 1620 ) N ;
    - FILL_5 FILLER_ASAP7_75t_L + PLACED ( 5940 1890 ) FS ;
    - FILL_6 FILLER_ASAP7_75t_L + PLACED ( 5940 2160 ) N ;
    - FILL_7 FILLER_ASAP7_75t_L + PLACED ( 5940 2430 ) FS ;
    - FILL_8 FILLER_ASAP7_75t_L + PLACED ( 6048 540 ) N ;
    - FILL_9 FILLER_ASAP7_75t_L + PLACED ( 6048 810 ) FS ;
END COMPONENTS
END DESIGN
