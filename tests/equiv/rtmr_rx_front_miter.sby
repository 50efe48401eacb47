[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal -sv rtmr_rx_front_miter.sv
read_verilog rtmr_rx_capture.v rtmr_rx_capture_mutant.v rtmr_rx_align.v rtmr_rx_symbol_step.v rtmr_dec_8b10b.v rtmr_scramble_10g.v rtmr_scramble_5g.v
prep -top rtmr_rx_front_miter

[files]
rtmr_rx_front_miter.sv
rtmr_rx_capture.v
rtmr_rx_capture_mutant.v
rtmr_rx_align.v
rtmr_rx_symbol_step.v
rtmr_dec_8b10b.v
rtmr_scramble_10g.v
rtmr_scramble_5g.v
