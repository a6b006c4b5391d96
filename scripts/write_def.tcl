# DEF of a stage's database, for the layout pictures
read_db $::env(PIC_DB)
write_def $::env(PIC_DEF)
