# Matcher ECO
source [file join [file dirname [info script]] setup.tcl]

stage_not_built eco
