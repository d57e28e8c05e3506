VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO boninite_scb
  FOREIGN boninite_scb 0 0 ;
  CLASS BLOCK ;
  SIZE 587.52 BY 120.96 ;
  PIN ack_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.72 0 264.744 0.084 ;
    END
  END ack_data[0]
  PIN ack_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.816 0 264.84 0.084 ;
    END
  END ack_data[10]
  PIN ack_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.912 0 264.936 0.084 ;
    END
  END ack_data[11]
  PIN ack_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.008 0 265.032 0.084 ;
    END
  END ack_data[12]
  PIN ack_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.104 0 265.128 0.084 ;
    END
  END ack_data[13]
  PIN ack_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.2 0 265.224 0.084 ;
    END
  END ack_data[14]
  PIN ack_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.296 0 265.32 0.084 ;
    END
  END ack_data[15]
  PIN ack_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.392 0 265.416 0.084 ;
    END
  END ack_data[16]
  PIN ack_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.488 0 265.512 0.084 ;
    END
  END ack_data[17]
  PIN ack_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.584 0 265.608 0.084 ;
    END
  END ack_data[18]
  PIN ack_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.68 0 265.704 0.084 ;
    END
  END ack_data[19]
  PIN ack_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.776 0 265.8 0.084 ;
    END
  END ack_data[1]
  PIN ack_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.872 0 265.896 0.084 ;
    END
  END ack_data[20]
  PIN ack_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  265.968 0 265.992 0.084 ;
    END
  END ack_data[21]
  PIN ack_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.064 0 266.088 0.084 ;
    END
  END ack_data[22]
  PIN ack_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.16 0 266.184 0.084 ;
    END
  END ack_data[23]
  PIN ack_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  266.256 0 266.28 0.084 ;
    END
  END ack_data[24]
  PIN ack_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.032 0 260.064 0.069 ;
    END
  END ack_data[25]
  PIN ack_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  266.176 0 266.208 0.069 ;
    END
  END ack_data[26]
  PIN ack_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  266.048 0 266.08 0.069 ;
    END
  END ack_data[27]
  PIN ack_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  265.92 0 265.952 0.069 ;
    END
  END ack_data[28]
  PIN ack_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  265.792 0 265.824 0.069 ;
    END
  END ack_data[29]
  PIN ack_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  265.664 0 265.696 0.069 ;
    END
  END ack_data[2]
  PIN ack_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  265.536 0 265.568 0.069 ;
    END
  END ack_data[30]
  PIN ack_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  265.408 0 265.44 0.069 ;
    END
  END ack_data[31]
  PIN ack_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  265.28 0 265.312 0.069 ;
    END
  END ack_data[32]
  PIN ack_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  265.152 0 265.184 0.069 ;
    END
  END ack_data[33]
  PIN ack_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  265.024 0 265.056 0.069 ;
    END
  END ack_data[34]
  PIN ack_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  264.896 0 264.928 0.069 ;
    END
  END ack_data[35]
  PIN ack_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  264.768 0 264.8 0.069 ;
    END
  END ack_data[36]
  PIN ack_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  264.64 0 264.672 0.069 ;
    END
  END ack_data[37]
  PIN ack_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  264.512 0 264.544 0.069 ;
    END
  END ack_data[38]
  PIN ack_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  264.384 0 264.416 0.069 ;
    END
  END ack_data[39]
  PIN ack_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  264.256 0 264.288 0.069 ;
    END
  END ack_data[3]
  PIN ack_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  264.128 0 264.16 0.069 ;
    END
  END ack_data[40]
  PIN ack_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  264 0 264.032 0.069 ;
    END
  END ack_data[41]
  PIN ack_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  263.872 0 263.904 0.069 ;
    END
  END ack_data[42]
  PIN ack_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  263.744 0 263.776 0.069 ;
    END
  END ack_data[43]
  PIN ack_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  263.616 0 263.648 0.069 ;
    END
  END ack_data[44]
  PIN ack_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  263.488 0 263.52 0.069 ;
    END
  END ack_data[45]
  PIN ack_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  263.36 0 263.392 0.069 ;
    END
  END ack_data[46]
  PIN ack_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  263.232 0 263.264 0.069 ;
    END
  END ack_data[47]
  PIN ack_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  263.104 0 263.136 0.069 ;
    END
  END ack_data[48]
  PIN ack_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  262.976 0 263.008 0.069 ;
    END
  END ack_data[49]
  PIN ack_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  262.848 0 262.88 0.069 ;
    END
  END ack_data[4]
  PIN ack_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  262.72 0 262.752 0.069 ;
    END
  END ack_data[50]
  PIN ack_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  262.592 0 262.624 0.069 ;
    END
  END ack_data[51]
  PIN ack_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  262.464 0 262.496 0.069 ;
    END
  END ack_data[52]
  PIN ack_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  262.336 0 262.368 0.069 ;
    END
  END ack_data[53]
  PIN ack_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  262.208 0 262.24 0.069 ;
    END
  END ack_data[54]
  PIN ack_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  262.08 0 262.112 0.069 ;
    END
  END ack_data[55]
  PIN ack_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  261.952 0 261.984 0.069 ;
    END
  END ack_data[56]
  PIN ack_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  261.824 0 261.856 0.069 ;
    END
  END ack_data[57]
  PIN ack_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  261.696 0 261.728 0.069 ;
    END
  END ack_data[58]
  PIN ack_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  261.568 0 261.6 0.069 ;
    END
  END ack_data[59]
  PIN ack_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  261.44 0 261.472 0.069 ;
    END
  END ack_data[5]
  PIN ack_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  261.312 0 261.344 0.069 ;
    END
  END ack_data[60]
  PIN ack_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  261.184 0 261.216 0.069 ;
    END
  END ack_data[61]
  PIN ack_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  261.056 0 261.088 0.069 ;
    END
  END ack_data[62]
  PIN ack_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.928 0 260.96 0.069 ;
    END
  END ack_data[63]
  PIN ack_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.8 0 260.832 0.069 ;
    END
  END ack_data[6]
  PIN ack_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.672 0 260.704 0.069 ;
    END
  END ack_data[7]
  PIN ack_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.544 0 260.576 0.069 ;
    END
  END ack_data[8]
  PIN ack_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.416 0 260.448 0.069 ;
    END
  END ack_data[9]
  PIN ack_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.288 0 260.32 0.069 ;
    END
  END ack_ready
  PIN ack_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  260.16 0 260.192 0.069 ;
    END
  END ack_valid
  PIN ahb_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.144 0.084 120.168 ;
    END
  END ahb_addr[0]
  PIN ahb_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.232 0.069 55.264 ;
    END
  END ahb_addr[10]
  PIN ahb_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.384 0.069 56.416 ;
    END
  END ahb_addr[11]
  PIN ahb_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.048 0.084 120.072 ;
    END
  END ahb_addr[1]
  PIN ahb_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.792 0.069 57.824 ;
    END
  END ahb_addr[2]
  PIN ahb_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.352 0.069 60.384 ;
    END
  END ahb_addr[3]
  PIN ahb_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.584 0.069 59.616 ;
    END
  END ahb_addr[4]
  PIN ahb_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.864 0.069 60.896 ;
    END
  END ahb_addr[5]
  PIN ahb_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.992 0.069 61.024 ;
    END
  END ahb_addr[6]
  PIN ahb_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.664 0.069 57.696 ;
    END
  END ahb_addr[7]
  PIN ahb_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.12 0.069 61.152 ;
    END
  END ahb_addr[8]
  PIN ahb_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.248 0.069 61.28 ;
    END
  END ahb_addr[9]
  PIN ahb_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.376 0.069 61.408 ;
    END
  END ahb_rdata[0]
  PIN ahb_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.096 0.069 60.128 ;
    END
  END ahb_rdata[10]
  PIN ahb_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.536 0.069 57.568 ;
    END
  END ahb_rdata[11]
  PIN ahb_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.256 0.069 56.288 ;
    END
  END ahb_rdata[12]
  PIN ahb_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.76 0.069 61.792 ;
    END
  END ahb_rdata[13]
  PIN ahb_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.152 0.069 57.184 ;
    END
  END ahb_rdata[14]
  PIN ahb_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.888 0.069 61.92 ;
    END
  END ahb_rdata[15]
  PIN ahb_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.408 0.069 57.44 ;
    END
  END ahb_rdata[16]
  PIN ahb_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.144 0.069 62.176 ;
    END
  END ahb_rdata[17]
  PIN ahb_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.84 0.069 59.872 ;
    END
  END ahb_rdata[18]
  PIN ahb_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.272 0.069 62.304 ;
    END
  END ahb_rdata[19]
  PIN ahb_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.4 0.069 62.432 ;
    END
  END ahb_rdata[1]
  PIN ahb_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.28 0.069 57.312 ;
    END
  END ahb_rdata[20]
  PIN ahb_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.712 0.069 59.744 ;
    END
  END ahb_rdata[21]
  PIN ahb_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.656 0.069 62.688 ;
    END
  END ahb_rdata[22]
  PIN ahb_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.784 0.069 62.816 ;
    END
  END ahb_rdata[23]
  PIN ahb_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.912 0.069 62.944 ;
    END
  END ahb_rdata[24]
  PIN ahb_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.616 0.069 55.648 ;
    END
  END ahb_rdata[25]
  PIN ahb_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.128 0.069 56.16 ;
    END
  END ahb_rdata[26]
  PIN ahb_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.168 0.069 63.2 ;
    END
  END ahb_rdata[27]
  PIN ahb_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.688 0.069 58.72 ;
    END
  END ahb_rdata[28]
  PIN ahb_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.456 0.069 59.488 ;
    END
  END ahb_rdata[29]
  PIN ahb_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.424 0.069 63.456 ;
    END
  END ahb_rdata[2]
  PIN ahb_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.024 0.069 57.056 ;
    END
  END ahb_rdata[30]
  PIN ahb_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.816 0.069 58.848 ;
    END
  END ahb_rdata[31]
  PIN ahb_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.328 0.069 59.36 ;
    END
  END ahb_rdata[3]
  PIN ahb_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.632 0.069 61.664 ;
    END
  END ahb_rdata[4]
  PIN ahb_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.936 0.069 63.968 ;
    END
  END ahb_rdata[5]
  PIN ahb_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.064 0.069 64.096 ;
    END
  END ahb_rdata[6]
  PIN ahb_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.2 0.069 59.232 ;
    END
  END ahb_rdata[7]
  PIN ahb_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.896 0.069 56.928 ;
    END
  END ahb_rdata[8]
  PIN ahb_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.304 0.069 58.336 ;
    END
  END ahb_rdata[9]
  PIN ahb_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.48 0.069 60.512 ;
    END
  END ahb_ready
  PIN ahb_readyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.072 0.069 59.104 ;
    END
  END ahb_readyout
  PIN ahb_resp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56 0.069 56.032 ;
    END
  END ahb_resp
  PIN ahb_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.528 0.069 62.56 ;
    END
  END ahb_sel
  PIN ahb_size[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.952 0.084 119.976 ;
    END
  END ahb_size[0]
  PIN ahb_size[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.856 0.084 119.88 ;
    END
  END ahb_size[1]
  PIN ahb_size[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.76 0.084 119.784 ;
    END
  END ahb_size[2]
  PIN ahb_trans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.664 0.084 119.688 ;
    END
  END ahb_trans[0]
  PIN ahb_trans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.296 0.069 63.328 ;
    END
  END ahb_trans[1]
  PIN ahb_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.944 0.069 58.976 ;
    END
  END ahb_wdata[0]
  PIN ahb_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 62.016 0.069 62.048 ;
    END
  END ahb_wdata[10]
  PIN ahb_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.68 0.069 63.712 ;
    END
  END ahb_wdata[11]
  PIN ahb_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 61.504 0.069 61.536 ;
    END
  END ahb_wdata[12]
  PIN ahb_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.768 0.069 56.8 ;
    END
  END ahb_wdata[13]
  PIN ahb_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.576 0.069 64.608 ;
    END
  END ahb_wdata[14]
  PIN ahb_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.32 0.069 64.352 ;
    END
  END ahb_wdata[15]
  PIN ahb_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.608 0.069 60.64 ;
    END
  END ahb_wdata[16]
  PIN ahb_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.872 0.069 55.904 ;
    END
  END ahb_wdata[17]
  PIN ahb_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.704 0.069 64.736 ;
    END
  END ahb_wdata[18]
  PIN ahb_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.832 0.069 64.864 ;
    END
  END ahb_wdata[19]
  PIN ahb_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.96 0.069 64.992 ;
    END
  END ahb_wdata[1]
  PIN ahb_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.56 0.069 58.592 ;
    END
  END ahb_wdata[20]
  PIN ahb_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.568 0.084 119.592 ;
    END
  END ahb_wdata[21]
  PIN ahb_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.472 0.084 119.496 ;
    END
  END ahb_wdata[22]
  PIN ahb_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.376 0.084 119.4 ;
    END
  END ahb_wdata[23]
  PIN ahb_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.28 0.084 119.304 ;
    END
  END ahb_wdata[24]
  PIN ahb_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.184 0.084 119.208 ;
    END
  END ahb_wdata[25]
  PIN ahb_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.088 0.084 119.112 ;
    END
  END ahb_wdata[26]
  PIN ahb_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.992 0.084 119.016 ;
    END
  END ahb_wdata[27]
  PIN ahb_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.896 0.084 118.92 ;
    END
  END ahb_wdata[28]
  PIN ahb_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.8 0.084 118.824 ;
    END
  END ahb_wdata[29]
  PIN ahb_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.224 0.069 60.256 ;
    END
  END ahb_wdata[2]
  PIN ahb_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.704 0.084 118.728 ;
    END
  END ahb_wdata[30]
  PIN ahb_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.608 0.084 118.632 ;
    END
  END ahb_wdata[31]
  PIN ahb_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.216 0.069 65.248 ;
    END
  END ahb_wdata[3]
  PIN ahb_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.968 0.069 60 ;
    END
  END ahb_wdata[4]
  PIN ahb_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.432 0.069 58.464 ;
    END
  END ahb_wdata[5]
  PIN ahb_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.64 0.069 56.672 ;
    END
  END ahb_wdata[6]
  PIN ahb_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.04 0.069 63.072 ;
    END
  END ahb_wdata[7]
  PIN ahb_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.808 0.069 63.84 ;
    END
  END ahb_wdata[8]
  PIN ahb_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.36 0.069 55.392 ;
    END
  END ahb_wdata[9]
  PIN ahb_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.344 0.069 65.376 ;
    END
  END ahb_write
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.416 0.084 118.44 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.448 0.069 64.48 ;
    END
  END core_rst_n
  PIN fab_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.088 0.069 65.12 ;
    END
  END fab_clk
  PIN fab_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.176 0.069 58.208 ;
    END
  END fab_rst_n
  PIN lrq_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.832 120.876 326.856 120.96 ;
    END
  END lrq_data[0]
  PIN lrq_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.736 120.876 326.76 120.96 ;
    END
  END lrq_data[10]
  PIN lrq_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.64 120.876 326.664 120.96 ;
    END
  END lrq_data[11]
  PIN lrq_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.544 120.876 326.568 120.96 ;
    END
  END lrq_data[12]
  PIN lrq_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.448 120.876 326.472 120.96 ;
    END
  END lrq_data[13]
  PIN lrq_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.352 120.876 326.376 120.96 ;
    END
  END lrq_data[14]
  PIN lrq_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.256 120.876 326.28 120.96 ;
    END
  END lrq_data[15]
  PIN lrq_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.16 120.876 326.184 120.96 ;
    END
  END lrq_data[16]
  PIN lrq_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  326.064 120.876 326.088 120.96 ;
    END
  END lrq_data[17]
  PIN lrq_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.968 120.876 325.992 120.96 ;
    END
  END lrq_data[18]
  PIN lrq_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.872 120.876 325.896 120.96 ;
    END
  END lrq_data[19]
  PIN lrq_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.776 120.876 325.8 120.96 ;
    END
  END lrq_data[1]
  PIN lrq_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.68 120.876 325.704 120.96 ;
    END
  END lrq_data[20]
  PIN lrq_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.584 120.876 325.608 120.96 ;
    END
  END lrq_data[21]
  PIN lrq_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.488 120.876 325.512 120.96 ;
    END
  END lrq_data[22]
  PIN lrq_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.392 120.876 325.416 120.96 ;
    END
  END lrq_data[23]
  PIN lrq_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.296 120.876 325.32 120.96 ;
    END
  END lrq_data[24]
  PIN lrq_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.2 120.876 325.224 120.96 ;
    END
  END lrq_data[25]
  PIN lrq_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.104 120.876 325.128 120.96 ;
    END
  END lrq_data[26]
  PIN lrq_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  325.008 120.876 325.032 120.96 ;
    END
  END lrq_data[27]
  PIN lrq_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.912 120.876 324.936 120.96 ;
    END
  END lrq_data[28]
  PIN lrq_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.816 120.876 324.84 120.96 ;
    END
  END lrq_data[29]
  PIN lrq_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.72 120.876 324.744 120.96 ;
    END
  END lrq_data[2]
  PIN lrq_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.624 120.876 324.648 120.96 ;
    END
  END lrq_data[30]
  PIN lrq_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.528 120.876 324.552 120.96 ;
    END
  END lrq_data[31]
  PIN lrq_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.432 120.876 324.456 120.96 ;
    END
  END lrq_data[32]
  PIN lrq_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.336 120.876 324.36 120.96 ;
    END
  END lrq_data[33]
  PIN lrq_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.24 120.876 324.264 120.96 ;
    END
  END lrq_data[34]
  PIN lrq_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.144 120.876 324.168 120.96 ;
    END
  END lrq_data[35]
  PIN lrq_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.048 120.876 324.072 120.96 ;
    END
  END lrq_data[36]
  PIN lrq_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  323.952 120.876 323.976 120.96 ;
    END
  END lrq_data[37]
  PIN lrq_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  323.856 120.876 323.88 120.96 ;
    END
  END lrq_data[38]
  PIN lrq_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  323.76 120.876 323.784 120.96 ;
    END
  END lrq_data[39]
  PIN lrq_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.8 120.891 324.832 120.96 ;
    END
  END lrq_data[3]
  PIN lrq_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  323.776 120.891 323.808 120.96 ;
    END
  END lrq_data[4]
  PIN lrq_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  323.904 120.891 323.936 120.96 ;
    END
  END lrq_data[5]
  PIN lrq_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.032 120.891 324.064 120.96 ;
    END
  END lrq_data[6]
  PIN lrq_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.16 120.891 324.192 120.96 ;
    END
  END lrq_data[7]
  PIN lrq_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.288 120.891 324.32 120.96 ;
    END
  END lrq_data[8]
  PIN lrq_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.416 120.891 324.448 120.96 ;
    END
  END lrq_data[9]
  PIN lrq_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.544 120.891 324.576 120.96 ;
    END
  END lrq_ready
  PIN lrq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.672 120.891 324.704 120.96 ;
    END
  END lrq_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56.512 0.069 56.544 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.512 0.084 118.536 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.32 0.084 118.344 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.224 0.084 118.248 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.128 0.084 118.152 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.032 0.084 118.056 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.936 0.084 117.96 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.84 0.084 117.864 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.744 0.084 117.768 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.736 0.069 60.768 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.472 0.069 65.504 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 58.048 0.069 58.08 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 64.192 0.069 64.224 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 65.6 0.069 65.632 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.488 0.069 55.52 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.92 0.069 57.952 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 63.552 0.069 63.584 ;
    END
  END scan_out[7]
  PIN snd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.136 120.891 291.168 120.96 ;
    END
  END snd_data[0]
  PIN snd_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.68 120.876 313.704 120.96 ;
    END
  END snd_data[10]
  PIN snd_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.584 120.876 313.608 120.96 ;
    END
  END snd_data[11]
  PIN snd_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.488 120.876 313.512 120.96 ;
    END
  END snd_data[12]
  PIN snd_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.392 120.876 313.416 120.96 ;
    END
  END snd_data[13]
  PIN snd_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.288 120.891 292.32 120.96 ;
    END
  END snd_data[14]
  PIN snd_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.392 120.891 291.424 120.96 ;
    END
  END snd_data[15]
  PIN snd_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.952 120.891 293.984 120.96 ;
    END
  END snd_data[16]
  PIN snd_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.08 120.891 294.112 120.96 ;
    END
  END snd_data[17]
  PIN snd_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.568 120.891 293.6 120.96 ;
    END
  END snd_data[18]
  PIN snd_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.648 120.891 291.68 120.96 ;
    END
  END snd_data[19]
  PIN snd_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.824 120.891 293.856 120.96 ;
    END
  END snd_data[1]
  PIN snd_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.464 120.891 294.496 120.96 ;
    END
  END snd_data[20]
  PIN snd_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.44 120.891 293.472 120.96 ;
    END
  END snd_data[21]
  PIN snd_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.592 120.891 294.624 120.96 ;
    END
  END snd_data[22]
  PIN snd_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.16 120.891 292.192 120.96 ;
    END
  END snd_data[23]
  PIN snd_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.848 120.891 294.88 120.96 ;
    END
  END snd_data[24]
  PIN snd_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.312 120.891 293.344 120.96 ;
    END
  END snd_data[25]
  PIN snd_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.976 120.891 295.008 120.96 ;
    END
  END snd_data[26]
  PIN snd_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.184 120.891 293.216 120.96 ;
    END
  END snd_data[27]
  PIN snd_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.032 120.891 292.064 120.96 ;
    END
  END snd_data[28]
  PIN snd_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.056 120.891 293.088 120.96 ;
    END
  END snd_data[29]
  PIN snd_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.52 120.891 291.552 120.96 ;
    END
  END snd_data[2]
  PIN snd_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.36 120.891 295.392 120.96 ;
    END
  END snd_data[30]
  PIN snd_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.232 120.891 295.264 120.96 ;
    END
  END snd_data[31]
  PIN snd_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.672 120.891 292.704 120.96 ;
    END
  END snd_data[32]
  PIN snd_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.616 120.891 295.648 120.96 ;
    END
  END snd_data[33]
  PIN snd_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.72 120.891 294.752 120.96 ;
    END
  END snd_data[34]
  PIN snd_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.744 120.891 295.776 120.96 ;
    END
  END snd_data[35]
  PIN snd_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.928 120.891 292.96 120.96 ;
    END
  END snd_data[36]
  PIN snd_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.904 120.891 291.936 120.96 ;
    END
  END snd_data[37]
  PIN snd_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.872 120.891 295.904 120.96 ;
    END
  END snd_data[38]
  PIN snd_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.696 120.891 293.728 120.96 ;
    END
  END snd_data[39]
  PIN snd_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.8 120.891 292.832 120.96 ;
    END
  END snd_data[3]
  PIN snd_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.104 120.891 295.136 120.96 ;
    END
  END snd_data[40]
  PIN snd_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  296 120.891 296.032 120.96 ;
    END
  END snd_data[41]
  PIN snd_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  296.128 120.891 296.16 120.96 ;
    END
  END snd_data[42]
  PIN snd_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.264 120.891 291.296 120.96 ;
    END
  END snd_data[43]
  PIN snd_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  296.256 120.891 296.288 120.96 ;
    END
  END snd_data[44]
  PIN snd_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.336 120.891 294.368 120.96 ;
    END
  END snd_data[45]
  PIN snd_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.776 120.891 291.808 120.96 ;
    END
  END snd_data[46]
  PIN snd_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.544 120.891 292.576 120.96 ;
    END
  END snd_data[47]
  PIN snd_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.488 120.891 295.52 120.96 ;
    END
  END snd_data[4]
  PIN snd_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.296 120.876 313.32 120.96 ;
    END
  END snd_data[5]
  PIN snd_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.2 120.876 313.224 120.96 ;
    END
  END snd_data[6]
  PIN snd_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.104 120.876 313.128 120.96 ;
    END
  END snd_data[7]
  PIN snd_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.008 120.876 313.032 120.96 ;
    END
  END snd_data[8]
  PIN snd_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  312.912 120.876 312.936 120.96 ;
    END
  END snd_data[9]
  PIN snd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.208 120.891 294.24 120.96 ;
    END
  END snd_ready
  PIN snd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.416 120.891 292.448 120.96 ;
    END
  END snd_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 55.744 0.069 55.776 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  579 2.151 581 118.809 ;
        RECT  569 2.151 571 118.809 ;
        RECT  559 2.151 561 118.809 ;
        RECT  549 2.151 551 118.809 ;
        RECT  539 2.151 541 118.809 ;
        RECT  529 2.151 531 118.809 ;
        RECT  519 2.151 521 118.809 ;
        RECT  509 2.151 511 118.809 ;
        RECT  499 2.151 501 118.809 ;
        RECT  489 2.151 491 118.809 ;
        RECT  479 2.151 481 118.809 ;
        RECT  469 2.151 471 118.809 ;
        RECT  459 2.151 461 118.809 ;
        RECT  449 2.151 451 118.809 ;
        RECT  439 2.151 441 118.809 ;
        RECT  429 2.151 431 118.809 ;
        RECT  419 2.151 421 118.809 ;
        RECT  409 2.151 411 118.809 ;
        RECT  399 2.151 401 118.809 ;
        RECT  389 2.151 391 118.809 ;
        RECT  379 2.151 381 118.809 ;
        RECT  369 2.151 371 118.809 ;
        RECT  359 2.151 361 118.809 ;
        RECT  349 2.151 351 118.809 ;
        RECT  339 2.151 341 118.809 ;
        RECT  329 2.151 331 118.809 ;
        RECT  319 2.151 321 118.809 ;
        RECT  309 2.151 311 118.809 ;
        RECT  299 2.151 301 118.809 ;
        RECT  289 2.151 291 118.809 ;
        RECT  279 2.151 281 118.809 ;
        RECT  269 2.151 271 118.809 ;
        RECT  259 2.151 261 118.809 ;
        RECT  249 2.151 251 118.809 ;
        RECT  239 2.151 241 118.809 ;
        RECT  229 2.151 231 118.809 ;
        RECT  219 2.151 221 118.809 ;
        RECT  209 2.151 211 118.809 ;
        RECT  199 2.151 201 118.809 ;
        RECT  189 2.151 191 118.809 ;
        RECT  179 2.151 181 118.809 ;
        RECT  169 2.151 171 118.809 ;
        RECT  159 2.151 161 118.809 ;
        RECT  149 2.151 151 118.809 ;
        RECT  139 2.151 141 118.809 ;
        RECT  129 2.151 131 118.809 ;
        RECT  119 2.151 121 118.809 ;
        RECT  109 2.151 111 118.809 ;
        RECT  99 2.151 101 118.809 ;
        RECT  89 2.151 91 118.809 ;
        RECT  79 2.151 81 118.809 ;
        RECT  69 2.151 71 118.809 ;
        RECT  59 2.151 61 118.809 ;
        RECT  49 2.151 51 118.809 ;
        RECT  39 2.151 41 118.809 ;
        RECT  29 2.151 31 118.809 ;
        RECT  19 2.151 21 118.809 ;
        RECT  9 2.151 11 118.809 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  584 2.151 586 118.809 ;
        RECT  574 2.151 576 118.809 ;
        RECT  564 2.151 566 118.809 ;
        RECT  554 2.151 556 118.809 ;
        RECT  544 2.151 546 118.809 ;
        RECT  534 2.151 536 118.809 ;
        RECT  524 2.151 526 118.809 ;
        RECT  514 2.151 516 118.809 ;
        RECT  504 2.151 506 118.809 ;
        RECT  494 2.151 496 118.809 ;
        RECT  484 2.151 486 118.809 ;
        RECT  474 2.151 476 118.809 ;
        RECT  464 2.151 466 118.809 ;
        RECT  454 2.151 456 118.809 ;
        RECT  444 2.151 446 118.809 ;
        RECT  434 2.151 436 118.809 ;
        RECT  424 2.151 426 118.809 ;
        RECT  414 2.151 416 118.809 ;
        RECT  404 2.151 406 118.809 ;
        RECT  394 2.151 396 118.809 ;
        RECT  384 2.151 386 118.809 ;
        RECT  374 2.151 376 118.809 ;
        RECT  364 2.151 366 118.809 ;
        RECT  354 2.151 356 118.809 ;
        RECT  344 2.151 346 118.809 ;
        RECT  334 2.151 336 118.809 ;
        RECT  324 2.151 326 118.809 ;
        RECT  314 2.151 316 118.809 ;
        RECT  304 2.151 306 118.809 ;
        RECT  294 2.151 296 118.809 ;
        RECT  284 2.151 286 118.809 ;
        RECT  274 2.151 276 118.809 ;
        RECT  264 2.151 266 118.809 ;
        RECT  254 2.151 256 118.809 ;
        RECT  244 2.151 246 118.809 ;
        RECT  234 2.151 236 118.809 ;
        RECT  224 2.151 226 118.809 ;
        RECT  214 2.151 216 118.809 ;
        RECT  204 2.151 206 118.809 ;
        RECT  194 2.151 196 118.809 ;
        RECT  184 2.151 186 118.809 ;
        RECT  174 2.151 176 118.809 ;
        RECT  164 2.151 166 118.809 ;
        RECT  154 2.151 156 118.809 ;
        RECT  144 2.151 146 118.809 ;
        RECT  134 2.151 136 118.809 ;
        RECT  124 2.151 126 118.809 ;
        RECT  114 2.151 116 118.809 ;
        RECT  104 2.151 106 118.809 ;
        RECT  94 2.151 96 118.809 ;
        RECT  84 2.151 86 118.809 ;
        RECT  74 2.151 76 118.809 ;
        RECT  64 2.151 66 118.809 ;
        RECT  54 2.151 56 118.809 ;
        RECT  44 2.151 46 118.809 ;
        RECT  34 2.151 36 118.809 ;
        RECT  24 2.151 26 118.809 ;
        RECT  14 2.151 16 118.809 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 586 120.96 ;
    LAYER LVTP ;
     RECT  0 0 586 120.96 ;
    LAYER RVTN ;
     RECT  0 0 586 120.96 ;
    LAYER RVTP ;
     RECT  0 0 586 120.96 ;
    LAYER SLVTN ;
     RECT  0 0 586 120.96 ;
    LAYER SLVTP ;
     RECT  0 0 586 120.96 ;
    LAYER M1 ;
     RECT  0 0 586 120.96 ;
    LAYER M2 ;
     RECT  0 0 586 120.96 ;
    LAYER M3 ;
     RECT  0 0 586 120.96 ;
    LAYER M4 ;
     RECT  0 0 586 120.96 ;
    LAYER M5 ;
     RECT  0 0 586 120.96 ;
    LAYER M6 ;
     RECT  0 0 586 120.96 ;
    LAYER M7 ;
     RECT  0 0 586 120.96 ;
    LAYER M8 ;
     RECT  0 0 586 120.96 ;
    LAYER M9 ;
     RECT  0 0 586 120.96 ;
  END
END boninite_scb
END LIBRARY
