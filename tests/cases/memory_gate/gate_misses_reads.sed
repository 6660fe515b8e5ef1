# Deliberate fault: the coefficient bank gate enable takes the write enable in place of the chip enable, so the gate stays closed for bank reads
s/^\(    \.enable      (\)chip_enable\( | reset),\)$/\1write_enable\2/
