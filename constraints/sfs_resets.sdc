# Resets of sfs

set reset_pins [get_ports {rst_core_n rst_reg_n}]

# Bound the reset wires
# Each reset pin is asynchronous and reaches only the clear pins of its own
# two-flop synchronizer, which releases it on its own clock, so only the wire
# from the pin needs a bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_pins

# Drop removal on the reset pins
# The pins carry no clock, and the synchronizer takes the release two edges
# later, so a removal check at the pin has no meaning.
set_false_path -hold -from $reset_pins
