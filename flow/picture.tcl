set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set results $::env(RESULTS)
set views $::env(VIEWS)
source flow/$level/settings.tcl
source flow/read_lefs.tcl
read_def $results/$::env(PICTURE_STAGE).def
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.05 $results/$::env(PICTURE_STAGE).png
