# PDAF correlator partition, scan shift mode

set sdc_mode shift
set scan_enable 1
source [file join [file dirname [info script]] pdaf_corr.sdc]
