# Deliberate fault: the lane gate enable leaves out core_reset, so the gate stays closed through a core reset with nothing in flight
s/^\(  assign lane_clock_enable = e1_valid | (|lane_cycle_in_flight)\) | core_reset;$/\1;/
