# Top signal wire estimates from the routed top's own extraction

# The platform's layer values are fitted to blocks of short wires. On the
# routed top of run top-9, scripts/rc_fit.py fitted each layer's resistance
# and capacitance per micron to the extracted parasitics of the 11,785
# signal nets of 20 um or more: 22% more capacitance than the platform's
# values (M5 to M7 0.22 to 0.23 fF/um against 0.15 to 0.18) and 11% less
# resistance. Placement, tree and global-route repair all read these, so
# that none of them buffers too little for the routed wires. Via
# resistances and the clock's M5 estimate stay as they are.
foreach {layer resistance capacitance} {
  M2 3.32E-02 1.71E-01
  M3 3.18E-02 1.42E-01
  M4 1.93E-02 2.00E-01
  M5 1.88E-02 2.21E-01
  M6 1.02E-02 2.30E-01
  M7 1.19E-02 2.22E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Signal wires are estimated on M5, not the platform's 32 ohm/um. Most of
# the top's delay is in wires of 100 to 400 um that the router lays on M4
# to M7; at 32 ohm/um the placed top read 274 ps on one 300 um span of
# slice 3's request address (run top-7).
set_wire_rc -signal -layer M5
