[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal -sv rtmr_rx_capture_miter.sv
read_verilog rtmr_rx_capture.v rtmr_rx_capture_mutant.v
prep -top rtmr_rx_capture_miter

[files]
rtmr_rx_capture_miter.sv
rtmr_rx_capture.v
rtmr_rx_capture_mutant.v
