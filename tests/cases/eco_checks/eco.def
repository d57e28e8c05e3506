VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boninite_scb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 57240 FS DO 1760 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_macro fakeram_256x64 + PLACED ( 60000 2160 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- swapped_inverter INVx2_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
- drive_inverter INVx1_ASAP7_75t_L + PLACED ( 12042 2160 ) N ;
- select_gate NAND2x1_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
- clear_gate NOR2x1_ASAP7_75t_SL + PLACED ( 18036 2160 ) N ;
- parity_gate XOR2x1_ASAP7_75t_SL + PLACED ( 22032 2160 ) N ;
- state_q DFFHQNx1_ASAP7_75t_SL + PLACED ( 26028 2160 ) N ;
- count_q DFFHQNx1_ASAP7_75t_L + PLACED ( 32022 2160 ) N ;
END COMPONENTS
NETS 6 ;
- state ( state_q QN ) ( swapped_inverter A ) ( parity_gate A ) ;
- count ( count_q QN ) ( drive_inverter A ) ( parity_gate B ) ;
- state_n ( swapped_inverter Y ) ( select_gate B ) ( clear_gate A ) ;
- count_n ( drive_inverter Y ) ( select_gate A ) ( clear_gate B ) ;
- select ( select_gate Y ) ( state_q D ) ;
- clear ( clear_gate Y ) ( count_q D ) ;
END NETS
END DESIGN
