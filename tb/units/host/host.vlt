`verilator_config
// The record offset is 16 bits wide for either store, each store uses its own depth
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/stream_buffer.sv" -match "*read_offset*"
// A reset drives its domain's asynchronous resets and also the reset copies, which take it at a clock edge
lint_off -rule SYNCASYNCNET
