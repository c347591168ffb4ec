# tme_matcher timing views: mode func without a driver on the clock
set ::timing_views 1
source [file join [file dirname [info script]] tme_matcher.func.sdc]
