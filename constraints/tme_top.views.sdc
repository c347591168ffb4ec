# tme_top timing views: mode func without a driver on the clocks
set ::timing_views 1
source [file join [file dirname [info script]] tme_top.func.sdc]
