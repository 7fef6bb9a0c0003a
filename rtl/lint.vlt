`verilator_config

// Kit cell models share one file and keep the kit's cell names
lint_off -rule DECLFILENAME -file "*/asap7_cells.sv"

// Scan inputs are connected when the chains are stitched into the netlist
lint_off -rule UNUSEDSIGNAL -file "*/rtmr_lane.sv" -match "*'scan_in'*"

// Each reset input feeds its own domain's asynchronous synchronizer and, as data, the partner
// domains' two-flop synchronizers
lint_off -rule SYNCASYNCNET -file "*/rtmr_lane.sv" -match "*_rst_n'*"

// The latency checks look back over the whole pipeline; only simulation pays for it
lint_off -rule TICKCOUNT -file "*/rtmr_lane.sv" -match "*$past tick value of 11*"

// Column and top

// Column scan inputs are connected when the chains are stitched into the netlist
lint_off -rule UNUSEDSIGNAL -file "*/rtmr_top.sv" -match "*'scan_in'*"

// AHB-Lite burst and protection are accepted and ignored, as the register map allows
lint_off -rule UNUSEDSIGNAL -file "*/rtmr_top.sv" -match "*'hburst'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtmr_top.sv" -match "*'hprot'*"

// The register map decodes haddr[11:2], and no register field lies above bit 21. htrans[1]
// alone tells a transfer from idle or busy.
lint_off -rule UNUSEDSIGNAL -file "*/rtmr_ahb_slave.sv" -match "*'haddr'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtmr_ahb_slave.sv" -match "*'htrans'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtmr_ahb_slave.sv" -match "*'hwdata'*"

// Each reset input feeds its own domain's asynchronous synchronizer and, as data, the
// partner domains' two-flop synchronizers
lint_off -rule SYNCASYNCNET -file "*/rtmr_top.sv" -match "*_rst_n'*"
