source [file join [file dirname [file normalize [info script]]] .. scan_replace.tcl]

# CONSTRAINTS ON THE SCAN REGISTERS
# The flow's constraints take the scan data inputs out of the functional period, and those pins
# exist only now. The constraints are read again here, before the floorplan writes them for
# placement, so that the exception holds from placement on.
source $::env(FLOW_SDC)
