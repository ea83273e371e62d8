# DEF of a placed or routed database, for the pictures in runs/
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
exit
