`verilator_config

// Consumers of a reset copy also sample it as data, through a synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/common/reset_sync.sv"

// The testbench probes the shared core_clk reset copy by this name
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/enping_top.sv" -match "*core_rst_n*"
