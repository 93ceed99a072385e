# Registers whose next state the patch changes: the three event toggles, now reset by the core reset alone
u_descrambler.seed_mismatch_toggle$_DFFE_PP_
u_rx_buffer.overflow_toggle$_DFFE_PP_
u_tx_fifo.underrun_toggle$_DFFE_PP_
