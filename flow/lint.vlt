// ============================================================================
// lint.vlt : Verilator waivers for the whole design
// ============================================================================

`verilator_config

// The shared packages declare constants for every unit, and each unit uses
// only its own.
lint_off -rule UNUSEDPARAM -file "*/mdp_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/fast_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/fast_templates_pkg.sv"

// Each generated chunk builder reads only the fields of its own template.
lint_off -rule UNUSEDSIGNAL -file "*/fast_templates_pkg.sv" -match "*function variable*source*"

// The primitive models are behavioural simulation models that stand in for
// the vendor cells, and are not part of the design.
lint_off -file "*sim/ecp5/*_prims.sv"

// The last row RAM column is wider than the bits it carries.
lint_off -rule UNUSEDSIGNAL -file "*/row_ram.sv" -match "*read_word*"

// Whole-element copies of the port and link status structs, from which the
// register bank takes single members.
lint_off -rule UNUSEDSIGNAL -file "*/mgmt_regs.sv" -match "*config_a*"
lint_off -rule UNUSEDSIGNAL -file "*/mgmt_regs.sv" -match "*config_b*"
lint_off -rule UNUSEDSIGNAL -file "*/mgmt_regs.sv" -match "*selected*"

