`verilator_config
// shared package constants are used by some units only
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"
// behavioural cell models keep the vendor port and parameter lists
lint_off -file "*sim/cells/*"
lint_off -rule ZERODLY -file "*sim/cells/*"
