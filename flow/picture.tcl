source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $out/$stage.odb
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/reports/$stage.png
