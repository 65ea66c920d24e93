# Floorplan with two faults for flow/check_floorplan.tcl (CHECK_GROUPS="macros pins"):
# u_prof0 is unmirrored, so its pins face the south die edge, and smp_data[0] sits on the east edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1818240 1145340 ) ;
ROW ROW_0 CoreSite 4800 7560 FS DO 3768 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 4800 1134000 N DO 3768 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_sb0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 64800 7560 ) FS ;
- u_prof0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 869280 7560 ) N ;
- u_prof1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1306080 7560 ) FS ;
- u_sb1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 64800 945000 ) N ;
- u_prof2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 869280 945000 ) N ;
- u_prof3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1306080 945000 ) N ;
- u_tail.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1644480 453600 ) E ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -100 ) ( 1000 100 ) + PLACED ( 0 15120 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( 0 -100 ) ( 1000 100 ) + PLACED ( 0 17640 ) N ;
- smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -1000 -100 ) ( 0 100 ) + PLACED ( 1818240 572880 ) N ;
- rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -1000 -100 ) ( 0 100 ) + PLACED ( 1818240 816480 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) + USE SIGNAL ;
- rst_n ( PIN rst_n ) + USE SIGNAL ;
- smp_data[0] ( PIN smp_data[0] ) + USE SIGNAL ;
- rpt_valid ( PIN rpt_valid ) + USE SIGNAL ;
END NETS
END DESIGN
