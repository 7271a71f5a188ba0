# Usage: ODB=<database> PNG=<picture> [RESOLUTION=<um per pixel>] openroad -exit scripts/layout_picture.tcl
# Runs with QT_QPA_PLATFORM=offscreen. Supply nets are hidden so that cells, macros and signal wires show.
read_db $::env(ODB)

set resolution 0.2
if { [info exists ::env(RESOLUTION)] } {
  set resolution $::env(RESOLUTION)
}

set script "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  save_image -resolution $resolution $::env(PNG)
"
gui::show $script false
