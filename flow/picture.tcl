read_db $::env(PICTURE_ODB)
gui::show "source flow/picture_view.tcl" false
