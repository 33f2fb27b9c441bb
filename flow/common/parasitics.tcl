# Wire values for estimates

source $platform/setRC.tcl
