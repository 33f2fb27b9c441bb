# Wire values for estimates

source $platform/setRC.tcl

# Clock wires on one upper layer, instead of the platform's 51 ohm/um
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}
