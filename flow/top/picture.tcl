read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply mesh that would cover them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
