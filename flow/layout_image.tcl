# Layout picture

source $::env(TECH_DIR)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT_DEF)

# Picture width in pixels
set image_width 2400
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
  set image_width $::env(LAYOUT_IMAGE_WIDTH)
}

# Hide the supply grid and the taps so that the cells show
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width $::image_width $::env(LAYOUT_IMAGE)
} false
