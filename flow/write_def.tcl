# Saved stage to DEF, for sign-off, pictures and the floorplan check
read_db $::env(ODB)
write_def $::env(DEF)
