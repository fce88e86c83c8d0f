source [file dirname [info script]]/../hash_complex/setup.tcl

# ECO BUILD
# The start is release 1.1's final top database. Every stage of the ECO writes its own folder,
# so the released top still rebuilds beside it.
set start_build $build
set build $root/build/hash_complex_eco
set reports $build/reports
file mkdir $reports

set eco_prefix eco_                       ;# new cells and nets
set eco_copy_fanout 16                    ;# loads above which a copy of a signal is passed over
