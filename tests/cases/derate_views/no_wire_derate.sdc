# Cell derates without the wire derates, which would leave the wires nominal
# The self-test of flow/derate_views.py expects this file to fail.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
