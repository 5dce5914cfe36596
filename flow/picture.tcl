# ---------------------------------------------------------------------------
# picture.tcl    Picture of a placed layout
# ---------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/names" visible false

gui::fit
save_image -width 2400 $::env(PICTURE_PNG)
exit
