# ----------------------------------------------------------------------------
# picture.tcl
# Small PNG of a layout from its DEF
# ----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply straps hide the cells at this scale
save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
