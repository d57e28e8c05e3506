VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boninite_scb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1760 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- early_buffer BUFx4_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
- late_buffer BUFx4_ASAP7_75t_L + PLACED ( 20034 2160 ) N ;
- early_q DFFHQNx1_ASAP7_75t_L + PLACED ( 12042 2160 ) N ;
- late_q DFFHQNx1_ASAP7_75t_L + PLACED ( 80028 2160 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 0 30000 ) E ;
END PINS
NETS 3 ;
- core_clk ( PIN core_clk ) ( early_buffer A ) ( late_buffer A ) + USE CLOCK ;
- clock_early ( early_buffer Y ) ( early_q CLK ) + USE CLOCK ;
- clock_late ( late_buffer Y ) ( late_q CLK ) + USE CLOCK ;
END NETS
END DESIGN
