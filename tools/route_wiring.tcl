# The router's own count of wiring faults, sourced by the routed-layout gate.
set wiring_faults [check_wiring -verbose]
