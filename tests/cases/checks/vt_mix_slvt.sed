# Most cells become SLVT
s/_ASAP7_75t_L /_ASAP7_75t_SL /
