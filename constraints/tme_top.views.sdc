# tme_top timing views: mode func with no driving cell on any port

# The model would count a driving cell's delay into its arcs, so the
# functional constraints are read here with their set_driving_cell lines
# left out. Both lines of the functional SDC must be found, or the views
# could still carry a driver.
set ::timing_views 1
set func_sdc [file join [file dirname [info script]] tme_top.func.sdc]
set handle [open $func_sdc]
set func_lines [split [read $handle] \n]
close $handle
set driver_pattern {^\s*set_driving_cell\s}
if {[llength [lsearch -all -regexp $func_lines $driver_pattern]] != 2} {
    error "$func_sdc: expected two set_driving_cell lines"
}
eval [join [lsearch -all -inline -not -regexp $func_lines $driver_pattern] \n]
