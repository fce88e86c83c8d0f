source [file dirname [info script]]/setup.tcl
source $root/flow/stages/final.tcl
