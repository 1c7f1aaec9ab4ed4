// Operand collectors per slice, 3 to 6, set from the first synthesis
`define GRF_COLLECTORS 4
