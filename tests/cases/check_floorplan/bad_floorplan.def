VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN boninite_scb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104328 54270 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 51840 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + PLACED ( 10000 5000 ) S ;
- u_crossbar.g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + PLACED ( 27000 2160 ) N ;
END COMPONENTS
PINS 2 ;
- snd_valid + NET snd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 60000 0 ) N ;
- ack_valid + NET ack_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M8 ( -40 0 ) ( 40 160 )
    + PLACED ( 70000 0 ) N ;
END PINS
NETS 2 ;
- snd_valid ( PIN snd_valid ) + USE SIGNAL ;
- ack_valid ( PIN ack_valid ) + USE SIGNAL ;
END NETS
END DESIGN
