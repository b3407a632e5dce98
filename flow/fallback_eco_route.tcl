# Route of the fallback's timing ECO: the base's flow/eco_route.tcl, with the
# names of the diodes that the fallback ECO swept held while repair_antennas
# runs (flow/diode_names.tcl).

source [file join [file dirname [info script]] diode_names.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
