// ============================================================================
// lint.vlt : lint waivers for the entry producers
// ============================================================================
`verilator_config

// Shared packages hold constants and types for every unit, so a single unit
// leaves many of them unused.
lint_off -rule UNUSEDPARAM -file "*/mdp_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/fast_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/fast_templates_pkg.sv"

// Each generated chunk builder reads only the source fields of its own template.
lint_off -rule UNUSEDSIGNAL -file "*/fast_templates_pkg.sv" -match "*function variable*source*"
