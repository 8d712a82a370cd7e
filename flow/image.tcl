# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
