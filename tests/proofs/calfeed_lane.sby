# ----------------------------------------------------------------------------
# calfeed_lane.sby : top mutant 90 against the calibration feed
# ----------------------------------------------------------------------------
[options]
timeout 1800
mode prove

[engines]
abc pdr

[script]
read_slang --top calfeed_window gold/ctt_pkg.sv gold/ctt_sync.sv gold/top_apb_core.sv gold/top_calfeed.sv gold/top_compare.sv calfeed_window.sv
prep -top calfeed_window
flatten
rename calfeed_window gold
design -stash gold

read_slang --top calfeed_window gate/ctt_pkg.sv gate/ctt_sync.sv gate/top_apb_core.sv gate/top_calfeed.sv gate/top_compare.sv calfeed_window.sv
prep -top calfeed_window
flatten
rename calfeed_window gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
# Both copies start from zeros, as in the mutants check, and every reset
# stays a free input
memory_map
opt_clean
setundef -zero -init

[files]
gold
gate
calfeed_window.sv
