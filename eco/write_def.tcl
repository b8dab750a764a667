# Routed DEF of a database, for the mask comparison
read_db $::env(ODB)
write_def $::env(DEF)
