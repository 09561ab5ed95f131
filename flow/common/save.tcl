write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
