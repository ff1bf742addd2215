# Wire parasitics of the platform

source $platform/setRC.tcl
