VERSION 5.8 ;
MACRO boninite_scb
  CLASS BLOCK ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.416 0.084 118.44 ;
    END
  END core_clk
END boninite_scb
END LIBRARY
