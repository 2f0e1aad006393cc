`verilator_config
lint_off -rule UNUSEDPARAM -file "*mpls_pkg.sv"
