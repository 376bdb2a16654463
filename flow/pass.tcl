# Database pass-through

source [file join [file dirname [info script]] common.tcl]
open_stage
save_stage
