VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 15 ;
    - near_reg0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2052 2160 ) N ;
    - near_reg1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2052 2700 ) FS ;
    - delay_buf0 BUFx2_ASAP7_75t_L + PLACED ( 5076 2160 ) N ;
    - delay_buf1 BUFx2_ASAP7_75t_L + PLACED ( 10476 2160 ) N ;
    - delay_buf2 BUFx2_ASAP7_75t_L + PLACED ( 15876 2160 ) N ;
    - delay_buf3 BUFx2_ASAP7_75t_L + PLACED ( 21276 2160 ) N ;
    - delay_buf4 BUFx2_ASAP7_75t_L + PLACED ( 26676 2160 ) N ;
    - delay_buf5 BUFx2_ASAP7_75t_L + PLACED ( 32076 2160 ) N ;
    - delay_buf6 BUFx2_ASAP7_75t_L + PLACED ( 37476 2160 ) N ;
    - delay_buf7 BUFx2_ASAP7_75t_L + PLACED ( 42876 2160 ) N ;
    - delay_buf8 BUFx2_ASAP7_75t_L + PLACED ( 48276 2160 ) N ;
    - delay_buf9 BUFx2_ASAP7_75t_L + PLACED ( 53676 2160 ) N ;
    - far_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 59076 2160 ) N ;
    - far_ram fakeram7_128x64 + PLACED ( 60000 10000 ) N ;
    - spare_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2052 3240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2200 ) E ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( near_reg0 CLK ) ( near_reg1 CLK ) ( spare_reg CLK ) ( delay_buf0 A ) + USE CLOCK ;
    - delay_net0 ( delay_buf0 Y ) ( delay_buf1 A ) + USE CLOCK ;
    - delay_net1 ( delay_buf1 Y ) ( delay_buf2 A ) + USE CLOCK ;
    - delay_net2 ( delay_buf2 Y ) ( delay_buf3 A ) + USE CLOCK ;
    - delay_net3 ( delay_buf3 Y ) ( delay_buf4 A ) + USE CLOCK ;
    - delay_net4 ( delay_buf4 Y ) ( delay_buf5 A ) + USE CLOCK ;
    - delay_net5 ( delay_buf5 Y ) ( delay_buf6 A ) + USE CLOCK ;
    - delay_net6 ( delay_buf6 Y ) ( delay_buf7 A ) + USE CLOCK ;
    - delay_net7 ( delay_buf7 Y ) ( delay_buf8 A ) + USE CLOCK ;
    - delay_net8 ( delay_buf8 Y ) ( delay_buf9 A ) + USE CLOCK ;
    - delay_net9 ( delay_buf9 Y ) ( far_reg CLK ) ( far_ram clk ) + USE CLOCK ;
END NETS
END DESIGN
