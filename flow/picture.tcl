# Layout picture of the routed block for the README (doc/layout.png)
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Signal layers and the SRAMs only
gui::set_display_controls "*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Block" visible true
save_image -resolution 0.36 $::env(PICTURE_OUT)
