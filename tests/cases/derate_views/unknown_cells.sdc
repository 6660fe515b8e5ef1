# A derate on a list of cells that the file never sets
# The self-test of flow/derate_views.py expects this file to fail.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -late 1.10 -cell_delay $memory_cells
