`verilator_config
// The package serves both levels, and bank_of reads only the hash bits of its line
lint_off -rule UNUSEDPARAM -file "*/sfw_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/sfw_pkg.sv" -match "*'line'*"
// The assertion arming flags start cleared so that a random start cannot arm them
lint_off -rule PROCASSINIT -file "*" -match "*checks_armed*"
