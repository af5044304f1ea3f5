`verilator_config

// FIFO status outputs that a user does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*testchip/rtl/*.sv"

// The configuration port hands every master the full 32-bit write data and
// 10-bit address, and each master decodes only the fields it has
lint_off -rule UNUSEDSIGNAL -file "*testchip/rtl/*.sv" -match "*cfg_write_data*"
lint_off -rule UNUSEDSIGNAL -file "*testchip/rtl/*.sv" -match "*cfg_write_addr*"

// Several behavioural cell models share one file
lint_off -rule DECLFILENAME -file "*testchip/tb/kit_cells.sv"

// The divided-clock stream reset also clears the core-clock synchroniser
// asynchronously, so the core side cannot leave reset before the coders
lint_off -rule SYNCASYNCNET -file "*testchip/rtl/imgchip.sv" -match "*link_div_n*"

// Merge acknowledges on ports without a coder are left open
lint_off -rule UNUSEDSIGNAL -file "*testchip/rtl/imgchip.sv" -match "*code_ack*"

// Port handshake registers clear asynchronously on the partition resets and
// the rest of each partition resets synchronously, so a port drops its
// handshake as the reset is asserted
lint_off -rule SYNCASYNCNET -file "*testchip/rtl/*.sv" -match "*rst_n*"
