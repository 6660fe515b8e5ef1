# laypnr repair of the standing clock tree

# Even out the tree after the memories' buffers
# repair_clock_tree is laypnr's own; it keeps the cells under set_dont_touch.
repair_clock_tree -max_skew $::clock_max_skew
