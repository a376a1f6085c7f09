# DEF of a routed database

# Write the DEF again from the database, for a check that reads no database
read_db $::env(DEF_FROM_ODB)
write_def $::env(DEF_OUT)
