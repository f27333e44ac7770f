# Write a database as DEF
file mkdir [file dirname $::env(PICTURE_DEF)]
read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
