# Metal2 to Metal5 take the values implied by the extraction of run5's routed block over its routed
# wire lengths. The platform's Metal5 capacitance was half the extracted one, and its via resistance a
# tenth of the 20 ohm per cut that the technology LEF gives and the extraction uses.
source $::env(PLATFORM_RC)

set layer_values {
  Metal1 8.54576E-03 1e-10
  Metal2 4.42E-04 1.305E-04
  Metal3 4.42E-04 1.480E-04
  Metal4 4.32E-04 1.489E-04
  Metal5 4.39E-04 1.711E-04
}

# Sign-off extracts the slow corner with 12% more capacitance and the fast corner with 12% less, so
# the estimates carry the same spread.
set corner_factors {slow 1.12 fast 0.88}

foreach {corner factor} $corner_factors {
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
}
