# Scan stitching after global placement

source $::env(PROJECT_ROOT)/flow/lib/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/lib/global_connect.tcl
