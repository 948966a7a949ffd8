# Closing rounds of the partition's ECO stage (read by the project's Makefile; runs/eco_estimates.rst).
# A slew round reads the pin on its extracted wires and splits its net, with no further setup or
# hold margin and without the clock-gate and detour moves of the first pass. A router round
# re-routes only the nets that the router left with violations, with the repair off.
ECO_ROUNDS = 3
ECO_ROUND_SLEW = ECO_ROUTE_ALL=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_CLOCK_TCL= ECO_DETOUR=
ECO_ROUND_DRC = ECO_REPAIR=0 ECO_ROUTE_ALL=0 ECO_CLOCK_TCL= ECO_DETOUR=
