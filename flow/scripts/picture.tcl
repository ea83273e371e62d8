# DEF of a placed database, for the picture in runs/
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
exit
