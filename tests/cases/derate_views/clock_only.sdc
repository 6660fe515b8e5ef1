# A derate on clock paths alone, which the derated copies cannot carry
# The self-test of flow/derate_views.py expects this file to fail.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -late 1.08 -clock -cell_delay
