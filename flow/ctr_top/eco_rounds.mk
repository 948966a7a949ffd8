# Closing rounds of the top's ECO stage (read by the project's Makefile), as in the partition: a
# slew round splits the nets that the stage reads over the limit on their extracted wires, with
# no further margin and the clock left as the first pass set it; a router round re-routes only
# the nets that the router left with violations, with the repair off.
ECO_ROUNDS = 2
ECO_ROUND_SLEW = ECO_ROUTE_ALL=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_CLOCK_TCL=
ECO_ROUND_DRC = ECO_REPAIR=0 ECO_ROUTE_ALL=0 ECO_CLOCK_TCL=
