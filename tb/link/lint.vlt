// ============================================================================
// lint.vlt : Verilator waivers for the link receiver
// ============================================================================

`verilator_config

// The shared package declares constants for every unit, and each unit uses
// only its own.
lint_off -rule UNUSEDPARAM -file "*/mdp_pkg.sv"

// The primitive models share one file, as the vendor library does.
lint_off -rule DECLFILENAME -file "*sim/ecp5/*_prims.sv"
