# Clock nets between buffers are routed on M6 (horizontal) and M7 (vertical),
# and leaf nets, which have register clock pins, are estimated as signal
# nets. The trunk and upper tree levels are routed at the minimum width and
# twice the spacing, so the estimate keeps the layers' own resistance. At
# half of it (the double width of run 013's first build) the placed core
# insertion came out 25 ps under the global route's.
set_wire_rc -clock -h_resistance 1.19e-2 -h_capacitance 1.76e-1 \
  -v_resistance 1.25e-2 -v_capacitance 1.47e-1
