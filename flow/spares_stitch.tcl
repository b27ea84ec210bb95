# Spare clusters, then the scan stitch, which takes their flops into the chains

source $::env(SPARE_TCL)
source flow/scan_stitch.tcl
