`verilator_config

// kit cell models
lint_off -rule SPECIFYIGN -file "*/verilog/stdcell/*"
lint_off -rule BLKSEQ -file "*/verilog/stdcell/*"
lint_off -rule UNDRIVEN -file "*/verilog/stdcell/*"
lint_off -rule UNUSEDSIGNAL -file "*/verilog/stdcell/*"

// scan is stitched in the layout, so the RTL leaves these inputs open
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/gtpu_slice.sv" -match "*scan_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/encap/gtpu_encap.sv" -match "*scan_*"

// word-aligned window offsets
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/gtpu_slice_config.sv" -match "*cfg_req_addr*"

// the endpoint index only picks the bank, one level up
lint_off -rule UNUSEDSIGNAL -file "*rtl/encap/gtpu_encap_rewrite.sv" -match "*merge_result*"

// queue flags that a user of the FIFO does not need
lint_off -rule PINCONNECTEMPTY -file "*rtl/slice/*"
