# Run by openroad with PICTURE_DEF and PICTURE_PNG in the environment.
source [file dirname [info script]]/kit.tcl

foreach file [kit_lef] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Supply nets would hide the cells, and signal wires are drawn once the design is routed.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_PNG)
