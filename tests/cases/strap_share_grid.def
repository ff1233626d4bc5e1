# generated test input, written by tests/cases/strap_share_grid.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_share_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1810 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1000 2080 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1000 2350 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1000 2620 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1000 2890 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1000 3160 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1000 3430 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1000 3700 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1000 3970 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1000 4240 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1000 4510 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1000 4780 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1000 5050 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1000 5320 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1000 5590 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1000 5860 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1000 6130 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1000 6400 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1000 6670 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1000 6940 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1000 7210 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1000 7480 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1000 7750 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1000 8020 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1000 8290 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1000 8560 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1000 8830 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1000 9100 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1000 9370 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1000 9640 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1000 9910 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1000 10180 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1000 10450 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1000 10720 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1000 10990 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1000 11260 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1000 11530 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1000 11800 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1000 12070 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1000 12340 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1000 12610 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1000 12880 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1000 13150 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1000 13420 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1000 13690 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1000 13960 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1000 14230 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1000 14500 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1000 14770 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1000 15040 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1000 15310 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1000 15580 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1000 15850 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1000 16120 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1000 16390 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1000 16660 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1000 16930 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1000 17200 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1000 17470 FS DO 322 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1000 17740 N DO 322 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1000 18010 FS DO 322 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 544 + SHAPE STRIPE ( 1000 1360 ) ( 18388 1360 )
      NEW M7 544 + SHAPE STRIPE ( 1360 1000 ) ( 1360 18280 )
      NEW M6 544 + SHAPE STRIPE ( 1000 5712 ) ( 18388 5712 )
      NEW M7 544 + SHAPE STRIPE ( 5712 1000 ) ( 5712 18280 )
      NEW M6 544 + SHAPE STRIPE ( 1000 10064 ) ( 18388 10064 )
      NEW M7 544 + SHAPE STRIPE ( 10064 1000 ) ( 10064 18280 )
      NEW M6 544 + SHAPE STRIPE ( 1000 14416 ) ( 18388 14416 )
      NEW M7 544 + SHAPE STRIPE ( 14416 1000 ) ( 14416 18280 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 544 + SHAPE STRIPE ( 1000 3536 ) ( 18388 3536 )
      NEW M7 544 + SHAPE STRIPE ( 3536 1000 ) ( 3536 18280 )
      NEW M6 544 + SHAPE STRIPE ( 1000 7888 ) ( 18388 7888 )
      NEW M7 544 + SHAPE STRIPE ( 7888 1000 ) ( 7888 18280 )
      NEW M6 544 + SHAPE STRIPE ( 1000 12240 ) ( 18388 12240 )
      NEW M7 544 + SHAPE STRIPE ( 12240 1000 ) ( 12240 18280 )
      NEW M6 544 + SHAPE STRIPE ( 1000 16592 ) ( 18388 16592 )
      NEW M7 544 + SHAPE STRIPE ( 16592 1000 ) ( 16592 18280 ) ;
END SPECIALNETS
NETS 1 ;
    - link ( PIN link ) + USE SIGNAL
      + ROUTED M6 ( 1000 2384 ) ( 18388 * ) ;
END NETS
END DESIGN
