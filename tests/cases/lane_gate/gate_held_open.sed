# Deliberate fault: mutant 14 of the release 1.1 draw holds lane_cycle_in_flight[2] at 1 in the lane gate enable, so the gate never closes
s/^\(  assign lane_clock_enable = e1_valid | \)(|lane_cycle_in_flight)\( | core_reset;\)$/\1(|{lane_cycle_in_flight[6:3], 1'b1})\2/
