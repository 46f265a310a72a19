# ==============================================================================
# picture.tcl                    Layout and congestion pictures of the top
# ==============================================================================

source flow/pte_top/settings.tcl

read_db $::env(PICTURE_DB)
set view $::env(PICTURE_VIEW)

set block [ord::get_db_block]
set width_um [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {$width_um / 560.0}]

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

switch $view {
  place {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  route {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
  }
  congestion {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
  }
  default { error "picture: no view $view" }
}

save_image -resolution $resolution $::env(PICTURE_OUT)
