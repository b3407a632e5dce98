# Cambrils-WME functional mode

set mode func
source [file join [file dirname [info script]] wme.sdc]
