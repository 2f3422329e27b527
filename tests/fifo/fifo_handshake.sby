[tasks]
prove
bmc

[options]
multiclock on
prove: mode prove
bmc: mode bmc
bmc: depth @DEPTH@
aigsmt z3

[engines]
prove: abc pdr
bmc: abc bmc3

[script]
read -formal fbc_sync.sv fbc_clock_gate.sv icg_model.sv fbc_ch_fifo.sv
chparam -set FIFO_DEPTH 8 fbc_ch_fifo
hierarchy -top fbc_ch_fifo
proc
expose fbc_ch_fifo/w:write_clear fbc_ch_fifo/w:entry_write fbc_ch_fifo/w:write_bin fbc_ch_fifo/w:read_pop fbc_ch_fifo/w:read_bin fbc_ch_fifo/w:hold_vec_sync fbc_ch_fifo/w:read_word
read -formal fifo_handshake_proof.sv
chparam -set FIFO_DEPTH 8 -set POWER_EDGES 2 -set VEC_RESET_EDGES @VEC_RESET@ -set CORE_RESET_EDGES @CORE_RESET@ fifo_handshake_proof
hierarchy -check -top fifo_handshake_proof
prep -top fifo_handshake_proof

[files]
@ROOT@/rtl/fbc_sync.sv
@ROOT@/rtl/fbc_clock_gate.sv
@ROOT@/tests/fifo/icg_model.sv
@ROOT@/tests/fifo/fifo_handshake_proof.sv
fbc_ch_fifo.sv @FIFO@
