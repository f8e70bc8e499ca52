set stage $::env(PICTURE_SOURCE)
source flow/scripts/setup.tcl

read_db $out_dir/$stage.odb
save_image -width 480 -display_option {{Layers/M1} false} -display_option {{Layers/M2} false} $out_dir/reports/$stage.png
