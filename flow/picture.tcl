# Picture of the top layout for the README

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The grid straps would cover everything else at this scale.
save_image -width 760 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
