# Pictures of a database: the layout, and the estimated routing congestion
# DATABASE=... IMAGE=... QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/layout_image.tcl

read_db $::env(DATABASE)
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / 1600.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $resolution $::env(IMAGE).png

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -resolution $resolution $::env(IMAGE)_congestion.png
