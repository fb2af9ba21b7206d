# Layout picture of a placed database

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
# with PICTURE_ODB, PICTURE_PNG and PICTURE_PIXELS (image height) set.
read_db $::env(PICTURE_ODB)
gui::show "source [file join [file dirname [info script]] layout_picture_view.tcl]" false
