# picture of a stage: KIT_LEFS, IMAGE_DEF and IMAGE_PNG from the environment
foreach lef $::env(KIT_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# the supply grid would hide the cells
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
