`verilator_config

// port-only kit cells
// The stand-ins carry no function, so their outputs are undriven and their inputs unread.
lint_off -rule DECLFILENAME -file "*tests/cases/lint_cells.v"
lint_off -rule UNDRIVEN -file "*tests/cases/lint_cells.v"
lint_off -rule UNUSEDSIGNAL -file "*tests/cases/lint_cells.v"

// core reset
// The dividers in epk_clock_gen take the released core reset synchronously, so that
// both divided clocks start low together on one clk_core edge. Every other flop
// takes it asynchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/epk_top.sv" -match "*'epk_top.rst_core_n'"
