[tasks]
proof
fault

[options]
mode prove
depth 5
timeout 300

[engines]
smtbmc yices

[script]
proof: read_slang rtmr_trace_1_1.sv rtmr_trace.sv trace_miter.sv --top trace_miter
fault: read_slang rtmr_trace_1_1.sv rtmr_trace_no_subtraction.sv trace_miter.sv --top trace_miter -G INVARIANTS=0
prep -top trace_miter

[files]
rtmr_trace_1_1.sv
trace_miter.sv
proof: rtmr_trace.sv
fault: rtmr_trace_no_subtraction.sv
