# Wire values for estimates

source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um. A level whose tree routes on one upper layer
# names it, and its clock wires are estimated from that layer.
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}
