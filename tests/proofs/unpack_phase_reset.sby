# ----------------------------------------------------------------------------
# unpack_phase_reset.sby : top mutant 109 against unpack and history
# ----------------------------------------------------------------------------
[options]
timeout 3600
mode prove

[engines]
abc pdr

[script]
read_verilog -sv -icells cells.v
read_slang --extern-modules --top history_window gold/ctt_pkg.sv gold/ctt_clock_gate.sv gold/lane_unpack.sv gold/lane_history.sv history_window.sv
hierarchy -top history_window
prep -top history_window
flatten
formalff -declockgate
rename history_window gold
design -stash gold

read_verilog -sv -icells cells.v
read_slang --extern-modules --top history_window gate/ctt_pkg.sv gate/ctt_clock_gate.sv gate/lane_unpack.sv gate/lane_history.sv history_window.sv
hierarchy -top history_window
prep -top history_window
flatten
formalff -declockgate
rename history_window gate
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
cells.v
history_window.sv
