# Layout picture
# PICTURE_ODB names the database, PICTURE_PNG the picture and PICTURE_RESOLUTION its um per pixel.
read_db $::env(PICTURE_ODB)

# draw cells and macros without routing or grid
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
