`verilator_config

// primitive stubs are declarations only
lint_off -file "*/cell_stubs.sv"

// shared package constants serve some units only
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"

// every RTL file is linted, so modules outside the top's tree become tops
lint_off -rule MULTITOP
