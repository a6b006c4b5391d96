# Bad netlist for vt-share-selftest: an over-eager repair that moved every LVT cell,
# and every RVT buffer and inverter, to SLVT
s/^( +[A-Za-z0-9]+)_ASAP7_75t_L /\1_ASAP7_75t_SL /
s/^( +(BUF|INV|HB)[A-Za-z0-9]*)_ASAP7_75t_R /\1_ASAP7_75t_SL /
