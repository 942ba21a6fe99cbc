# ====================================================================
# write_def.tcl: DEF of a stage database
# ====================================================================

read_db $::env(STAGE_DATABASE)
write_def $::env(STAGE_DEF)
