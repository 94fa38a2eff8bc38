# Front end against a mutant copy, run by scripts/mutant_proofs
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 32
cover: mode cover
cover: depth 24
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang -j 1 --top frontend_miter clock_gate_cell.sv epk_clock_gate.sv epk_frontend.sv epk_frontend_mutant.sv frontend_miter.sv
prep -top frontend_miter

[files]
tests/cases/formal_clock.v
tests/cases/clock_gate_cell.sv
tests/cases/frontend_miter.sv
rtl/epk_clock_gate.sv
rtl/epk_frontend.sv
epk_frontend_mutant.sv $EPK_MUTANT
