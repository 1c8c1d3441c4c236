// ============================================================================
// lint.vlt : Verilator waivers for the transmit unit
// ============================================================================

`verilator_config

// The shared package declares constants for every unit, and each unit uses
// only its own.
lint_off -rule UNUSEDPARAM -file "*rtl/mdp_pkg.sv"
