# ----------------------------------------------------------------------------
# ebuf_pair.sby : data never written change no buffer output
# ----------------------------------------------------------------------------
# Task func holds scan_en low and must pass. Task scan leaves it free and
# must fail, because scan_en opens every entry's clock gate.
[tasks]
func
scan

[options]
timeout 1800
multiclock on
func: mode prove
func: depth 8
scan: mode bmc
scan: depth 8

[engines]
smtbmc yices

[script]
read_verilog -sv -icells cells.v
func: read_slang --extern-modules -D FUNCTIONAL_MODE --top ebuf_pair ctt_pkg.sv ctt_sync.sv ctt_clock_gate.sv lane_ebuf.sv ebuf_pair.sv
scan: read_slang --extern-modules --top ebuf_pair ctt_pkg.sv ctt_sync.sv ctt_clock_gate.sv lane_ebuf.sv ebuf_pair.sv
hierarchy -top ebuf_pair
prep -top ebuf_pair
flatten

# Both buffers start from zeros
memory_map
opt_clean
setundef -zero -init

[files]
cells.v
ebuf_pair.sv
gold/ctt_pkg.sv
gold/ctt_sync.sv
gold/ctt_clock_gate.sv
gold/lane_ebuf.sv
