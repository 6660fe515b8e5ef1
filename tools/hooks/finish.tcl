# laypnr checks of the finished layout

# Trace the wiring by metal alone
# check_wiring is laypnr's own; it finds opens and dead ends that the rule
# checker does not look for.
set wiring_faults [check_wiring]
puts "finish: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
  error "finish: $wiring_faults wiring faults"
}
