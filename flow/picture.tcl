# =====================================================================
# picture.tcl : PNG of a placed level from its DEF
# =====================================================================

source flow/platform.tcl
read_technology
read_def $::env(DEF)

# Cells, memories and pins, without the supply wires
save_image -resolution 0.08 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
