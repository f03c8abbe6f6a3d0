# Wire and via parasitics for estimates

# The values are fitted to the sign-off extraction of a routed layout, over its signal nets.
# Capacitance is that of the slow corner, which is 1.12 times the kit's extraction rules.
# The fast corner gets the same values, because per-corner values (-corner) switch the
# global-route estimate to gcell centers, which doubled the load of short nets.

# routing layers, kohm/um and pF/um
set_layer_rc -layer Metal1 -resistance 8.55e-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 4.40e-04 -capacitance 1.71e-04
set_layer_rc -layer Metal3 -resistance 4.43e-04 -capacitance 1.97e-04
set_layer_rc -layer Metal4 -resistance 4.41e-04 -capacitance 1.79e-04
set_layer_rc -layer Metal5 -resistance 4.41e-04 -capacitance 1.31e-04

# vias, kohm a cut
# These are the technology LEF's values, which sign-off uses. The command also writes them
# into the database, and extraction after routing takes them from there, so the platform's
# tenth of them left the routed nets with a quarter of their resistance.
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0e-03
}
set_layer_rc -via TopVia1 -resistance 4.0e-03
set_layer_rc -via TopVia2 -resistance 2.2e-03

# placement estimates, per um of routed nets over 100 um, vias included
set_wire_rc -signal -resistance 1.90e-03 -capacitance 1.94e-04
set_wire_rc -clock -resistance 1.83e-03 -capacitance 1.34e-04
