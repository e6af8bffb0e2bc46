# =====================================================================
# picture.tcl : PNG of a placed level from its DEF
# =====================================================================

source flow/platform.tcl
read_technology
read_def $::env(DEF)

# Cells, memories and pins, without the supply wires
# RESOLUTION is in um a pixel: 0.08 for reading, about 0.8 for the docs.
set resolution 0.08
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
