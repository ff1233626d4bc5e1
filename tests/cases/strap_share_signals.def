VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_share_signals ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;
TRACKS Y 16 DO 187 STEP 64 LAYER M6 ;
TRACKS X 16 DO 187 STEP 64 LAYER M7 ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1810 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1000 2080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1000 2350 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1000 2620 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1000 2890 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1000 3160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1000 3430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1000 3700 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1000 3970 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1000 4240 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1000 4510 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1000 4780 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1000 5050 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1000 5320 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1000 5590 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1000 5860 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1000 6130 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1000 6400 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1000 6670 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1000 6940 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1000 7210 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1000 7480 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1000 7750 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1000 8020 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1000 8290 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1000 8560 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1000 8830 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1000 9100 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1000 9370 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1000 9640 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1000 9910 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1000 10180 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1000 10450 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1000 10720 N DO 185 BY 1 STEP 54 0 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 10990 1000 )
      NEW M6 544 + SHAPE STRIPE ( 1000 2000 ) ( 10990 2000 )
      NEW M7 544 + SHAPE STRIPE ( 3000 1000 ) ( 3000 10990 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1270 ) ( 10990 1270 )
      NEW M6 544 + SHAPE STRIPE ( 1000 8000 ) ( 10990 8000 ) ;
END SPECIALNETS
NETS 4 ;
    - bus_a ( PIN bus_a ) + USE SIGNAL
      + ROUTED M5 ( 1000 3000 ) ( * 3064 ) M6_M5
      NEW M6 ( 1000 3000 ) ( 10990 * )
      NEW M6 ( 1000 3064 ) ( 10990 * ) M7_M6
      NEW M6 ( 1000 3128 ) ( 10990 * )
      NEW M6 ( 4000 3128 ) RECT ( -16 -16 16 16 ) ;
    - bus_b ( PIN bus_b ) + USE SIGNAL
      + ROUTED M7 ( 5000 1000 ) ( * 10990 )
      NEW M7 ( 5000 6000 ) M7_M6 ;
    - trunk ( PIN trunk ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 1000 4000 ) ( 5995 * )
      NEW M5 TAPER ( 5995 4000 ) ( * 4500 ) ;
    - short ( PIN short ) + USE SIGNAL
      + ROUTED M2 ( 1000 1500 ) ( 2000 * ) ;
END NETS
END DESIGN
