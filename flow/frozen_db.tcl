# Frozen layout as a database

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DEF_FILE)

write_db $::env(OUTPUT_DB)
