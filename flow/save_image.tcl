# picture of a stage: KIT_LEFS, IMAGE_DEF and IMAGE_PNG from the environment
foreach lef $::env(KIT_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# the supply grid would hide the cells
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
