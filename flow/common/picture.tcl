# PICTURE OF A LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)
save_image -resolution 1.0 $::env(IMAGE_FILE)
