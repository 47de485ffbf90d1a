source [file join [file dirname [file normalize [info script]]] reset_sync.tcl]
source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]
