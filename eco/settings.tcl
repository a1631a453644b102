# ROUTING
# New nets, and nets that lost a pin, are routed on these layers alone. Nets that gained a pin
# keep their wires and get a branch on whatever layer it lands.
set eco_routing_layers M2-M3
# Other nets' wires within this distance of the ECO's pins are held as they are while the ECO
# routes, and farther ones are left out of its scratch session.
set eco_hold_margin 20.0
