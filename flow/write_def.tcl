# ----------------------------------------------------------------------------
# write_def.tcl : a stage's database as DEF and Verilog
# ----------------------------------------------------------------------------
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_VERILOG)
