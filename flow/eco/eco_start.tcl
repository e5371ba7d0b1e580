# Base layout as a sign-off start database

# Read the base's views and final DEF
source $::env(ECO_START_VIEWS)
read_def $::env(ECO_START_DEF)

# Write it with this session's schema
write_db $::env(ECO_START_ODB)
puts "ECO start: wrote $::env(ECO_START_ODB) from $::env(ECO_START_DEF)"
