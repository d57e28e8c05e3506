VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boninite_scb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 57240 FS DO 1760 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_macro fakeram_256x64 + PLACED ( 60000 2160 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 57240 ) FS ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
- swapped_inverter INVx2_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
- kept_inverter INVx1_ASAP7_75t_L + PLACED ( 12042 2160 ) N ;
- select_gate AOI32xp33_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
- mask_gate OA22x2_ASAP7_75t_L + PLACED ( 18036 2160 ) N ;
- mask_gate_inverter INVx2_ASAP7_75t_L + PLACED ( 21006 2160 ) N ;
- sized_gate NAND2x2_ASAP7_75t_L + PLACED ( 23004 2160 ) N ;
- state_q DFFHQNx1_ASAP7_75t_R + PLACED ( 26028 2160 ) N ;
- count_q DFFHQNx1_ASAP7_75t_L + PLACED ( 32022 2160 ) N ;
- moved_gate NOR2x1_ASAP7_75t_L + PLACED ( 41016 2160 ) N ;
- hold_buffer BUFx2_ASAP7_75t_L + PLACED ( 44010 2160 ) N ;
- kit_tie_low_0 TIELOx1_ASAP7_75t_L + PLACED ( 48006 2160 ) N ;
END COMPONENTS
END DESIGN
