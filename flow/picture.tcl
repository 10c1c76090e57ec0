source flow/setup.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $results/$::env(PICTURE_STAGE).def

# PICTURE
# Cells, macros, pins and the straps on M6 and M7; the rails and the M5 straps would hide
# the cells, which are drawn only at this width or more.
save_image -width 1600 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} -display_option {Layers/M4 false} -display_option {Layers/M5 false} \
  $::env(PICTURE)
