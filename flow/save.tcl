# The DEF goes first, so that a database on disk always has its DEF beside it.
write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
