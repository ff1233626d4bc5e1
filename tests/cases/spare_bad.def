VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jambolan_tlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 740 BY 1 STEP 54 0 ;

COMPONENTS 19 ;
    - u_walker.u_chain_cache.g_way[0].u_sram.u_macro fakeram7_128x64 + FIXED ( 40000 10000 ) N ;
    - u_walker.u_chain_cache.g_way[1].u_sram.u_macro fakeram7_128x64 + FIXED ( 45000 12000 ) N ;
    - u_core_reset_sync.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 0 ) FS ;
    - u_core_reset_sync.stage2 SDFHx1_ASAP7_75t_L + PLACED ( 3024 0 ) FS ;
    - u_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 5022 270 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 7020 0 ) FS ;
    - u_offgrid BUFx2_ASAP7_75t_L + PLACED ( 9013 105 ) N ;
    - spare_0_tie_hi TIEHIx1_ASAP7_75t_L + FIXED ( 10044 0 ) FS ;
    - spare_0_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 10260 0 ) FS ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 10476 0 ) FS ;
    - spare_0_inverter_0 INVx2_ASAP7_75t_L + FIXED ( 10854 0 ) FS ;
    - spare_1_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 12042 270 ) N ;
    - spare_1_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 12258 270 ) N ;
    - spare_1_flip_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 12690 270 ) N ;
    - u_orphan SDFHx1_ASAP7_75t_L + PLACED ( 15012 0 ) FS ;
    - u_load BUFx2_ASAP7_75t_L + PLACED ( 17010 0 ) FS ;
    - u_far BUFx2_ASAP7_75t_L + PLACED ( 70038 0 ) FS ;
    - spare_1_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 14040 270 ) N ;
    - u_load2 BUFx2_ASAP7_75t_L + PLACED ( 19008 0 ) FS ;
END COMPONENTS

PINS 21 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -36 0 ) ( 36 72 ) + PLACED ( 40000 40000 ) S ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 29 ;
    - clk ( PIN clk ) ( u_core_reset_sync.stage1 CLK ) ( u_core_reset_sync.stage2 CLK ) ( u_plain CLK ) ( u_walker.u_chain_cache.g_way[0].u_sram.u_macro clk ) ( u_walker.u_chain_cache.g_way[1].u_sram.u_macro clk ) ;
    - rst_n ( PIN rst_n ) ( u_core_reset_sync.stage1 D ) ;
    - scan_en ( PIN scan_en ) ( u_core_reset_sync.stage1 SE ) ( u_core_reset_sync.stage2 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reset_sync.stage2 SI ) ;
    - stage2_q ( u_core_reset_sync.stage2 QN ) ( u_core_reset_sync.stage1 SI ) ( u_plain D ) ;
    - stage1_q ( u_core_reset_sync.stage1 QN ) ( u_core_reset_sync.stage2 D ) ( scan_out_buffer_0 A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) ;
    - in_a ( PIN in_a ) ( u_offgrid A ) ( spare_1_nor_0 A ) ;
    - out_b ( PIN out_b ) ( u_plain QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ;
    - spare_0_high ( spare_0_tie_hi H ) ( spare_0_nand_0 A ) ;
    - spare_0_low ( spare_0_tie_lo L ) ( spare_0_inverter_0 A ) ;
    - spare_0_loaded ( spare_0_inverter_0 Y ) ( u_load A ) ;
    - spare_1_low ( spare_1_tie_lo L ) ( spare_1_buffer_0 A ) ( spare_1_flip_flop_0 CLK ) ( spare_1_flip_flop_0 D ) ( spare_1_flip_flop_0 SE ) ( spare_1_flip_flop_0 SI ) ( spare_1_nor_0 B ) ;
    - spare_1_nor_out ( spare_1_nor_0 Y ) ( u_load2 A ) ;
    - orphan_clock ( u_orphan CLK ) ( u_far Y ) ;
END NETS

END DESIGN
