# ----------------------------------------------------------------------------
# fit_window.sby : fit results never unknown from an invalid window
# ----------------------------------------------------------------------------
# Task invalid leaves the window unknown only while it is invalid and must
# pass. Task valid also leaves one bit unknown in a valid window and must
# fail.
[tasks]
invalid
valid

[options]
timeout 1800
mode prove

[engines]
abc pdr

[script]
invalid: read_slang --top fit_window gate/ctt_pkg.sv gate/nr_recip.sv gate/lane_fit.sv fit_window.sv
valid: read_slang -D UNKNOWN_WHILE_VALID --top fit_window gate/ctt_pkg.sv gate/nr_recip.sv gate/lane_fit.sv fit_window.sv
hierarchy -top fit_window
proc
memory_map
opt_expr -keepdc
opt_clean

# Every register starts from zero, as in the mutants check. Only the
# registers are set, because setundef on the whole design would also
# replace the unknown window.
setundef -zero -init t:$dff t:$sdff t:$dffe t:$sdffe

# Two-valued model with a mask of unknown bits beside every signal. Every
# port is known except the window bits that fit_window.sv leaves unknown.
xprop -required -formal -assume-def-inputs
opt_clean

[files]
gate
fit_window.sv
