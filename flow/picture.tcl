source flow/settings.tcl
read_db $out/3_place.odb
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/reports/placed.png
