# Picture of a placed level, from its DEF
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN_DEF)
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
