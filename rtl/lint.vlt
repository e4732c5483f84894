`verilator_config
// The package serves both levels, and bank_of reads only the hash bits of its line
lint_off -rule UNUSEDPARAM -file "*/sfw_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/sfw_pkg.sv" -match "*'line'*"
