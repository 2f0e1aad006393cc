`verilator_config
lint_off -rule UNUSEDPARAM -file "*mpls_pkg.sv"

// Consumers of a reset copy also sample it as data, through a synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/common/reset_sync.sv"
