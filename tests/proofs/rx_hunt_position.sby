# ----------------------------------------------------------------------------
# rx_hunt_position.sby : top mutant 101 against the original receiver
# ----------------------------------------------------------------------------
# Task func compares write_data only with write_enable, as the buffer takes
# it while scan_en is low (ebuf_pair.sby), and must pass. Task scan compares
# it in every cycle and must fail.
[tasks]
func
scan

[options]
timeout 1800
func: mode prove
func: depth 4
scan: mode bmc
scan: depth 24

[engines]
func: smtbmc yices
scan: abc bmc3

[script]
func: read_slang --top rx_pair gold/ctt_pkg.sv gold/lane_rx.sv gate/lane_rx.sv rx_pair.sv
scan: read_slang -D EVERY_CYCLE --top rx_pair gold/ctt_pkg.sv gold/lane_rx.sv gate/lane_rx.sv rx_pair.sv
prep -top rx_pair
flatten

# Both receivers start from zeros, as in the mutants check, and every reset
# stays a free input
memory_map
opt_clean
setundef -zero -init

[files]
gold
gate
rx_pair.sv
