rtl/rtmr_sync_bit.sv
rtl/rtmr_reset_sync.sv
rtl/rtmr_clock_mux.sv
rtl/rtmr_clock_gate.sv
rtl/rtmr_rx_port.sv
rtl/rtmr_elastic_buffer.sv
rtl/rtmr_os_parser.sv
rtl/rtmr_os_modifier.sv
rtl/rtmr_tx_fifo.sv
rtl/rtmr_eq_tracker.sv
rtl/rtmr_lane.sv
rtl/rtmr_sram_128x64.sv
rtl/rtmr_pacing.sv
rtl/rtmr_negotiation.sv
rtl/rtmr_trace.sv
rtl/rtmr_core_status.sv
rtl/rtmr_ahb_slave.sv
rtl/rtmr_top.sv
