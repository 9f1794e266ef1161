# PDAF correlator partition, functional mode

set sdc_mode func
set scan_enable 0
source [file join [file dirname [info script]] pdaf_corr.sdc]
