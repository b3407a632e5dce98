# Cambrils-WME scan shift mode

set mode shift
source [file join [file dirname [info script]] wme.sdc]
