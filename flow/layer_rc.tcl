# The platform's wire values match the nominal extraction. Sign-off extracts the slow corner with 12%
# more capacitance and the fast corner with 12% less (655.1, 733.7 and 576.5 pF in all on run2), so
# the estimates carry the same spread.
source $::env(PLATFORM_RC)

set layer_values {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set corner_factors {slow 1.12 fast 0.88}

foreach {corner factor} $corner_factors {
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
}
