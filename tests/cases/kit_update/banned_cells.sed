# one SLVT XNOR missing
/^XNOR2xp5_ASAP7_75t_SL /d

# an allowed inverter banned
/^INVx1_ASAP7_75t_SL /a\
INVx2_ASAP7_75t_L inv_buf_below_x2
