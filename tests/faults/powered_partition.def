# Partition layout for the grid check: four banks turned, pins south, with its supply grid
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fb_gather ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 880000 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 1400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 1400 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 1400 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_bank0 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 696640 91520 ) W ;
- u_bank1 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 947980 91520 ) E ;
- u_bank2 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1151320 91520 ) W ;
- u_bank3 RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 1402660 91520 ) E ;
END COMPONENTS
PINS 20 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 20160 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 29760 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 39360 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 48960 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 58560 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 68160 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 77760 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 87360 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 96960 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 106560 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 116160 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 125760 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 135360 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 144960 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 154560 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 164160 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 173760 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + PLACED ( 183360 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER TopMetal1 ( -1500 -433000 ) ( 1500 433000 ) + FIXED ( 100000 440000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER TopMetal1 ( -1500 -433000 ) ( 1500 433000 ) + FIXED ( 107000 440000 ) N ;
END PINS
BLOCKAGES 4 ;
- PLACEMENT RECT ( 692640 87520 ) ( 891980 880000 ) ;
- PLACEMENT RECT ( 943980 87520 ) ( 1143320 880000 ) ;
- PLACEMENT RECT ( 1147320 87520 ) ( 1346660 880000 ) ;
- PLACEMENT RECT ( 1398660 87520 ) ( 1598000 880000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2400 7560 ) ( 674400 7560 )
    NEW Metal1 440 + SHAPE FOLLOWPIN ( 2400 15120 ) ( 674400 15120 )
    NEW Metal5 2810 + SHAPE STRIPE ( 696640 300000 ) ( 1598000 300000 )
    NEW TopMetal1 3000 + SHAPE STRIPE ( 100000 7000 ) ( 100000 873000 ) ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2400 3780 ) ( 674400 3780 )
    NEW Metal1 440 + SHAPE FOLLOWPIN ( 2400 11340 ) ( 674400 11340 )
    NEW Metal1 440 + SHAPE FOLLOWPIN ( 2400 18900 ) ( 674400 18900 )
    NEW Metal5 2810 + SHAPE STRIPE ( 696640 340000 ) ( 1598000 340000 )
    NEW TopMetal1 3000 + SHAPE STRIPE ( 107000 7000 ) ( 107000 873000 ) ;
END SPECIALNETS
NETS 18 ;
- clk ( PIN clk ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
- scan_out[4] ( PIN scan_out[4] ) + USE SIGNAL ;
- scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
- scan_out[6] ( PIN scan_out[6] ) + USE SIGNAL ;
- scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
