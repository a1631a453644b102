# Repair settings of the router's own, sourced by every layout stage after the constraints.
# Left at its default price, setup repair judged a miss of 20% out of reach after its first
# steps and stopped early (WNS -73 ps after placement, against -13 ps in a run that it judged
# reachable). Speed is priced higher here, the ends within reach are closed, and every port
# keeps a buffer of its own.
set_opt_config -area_per_period 20 -close_reachable 1 -keep_port_buffers 1

