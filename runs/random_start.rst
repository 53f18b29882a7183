.. ============================================================================
.. random_start.rst    Testbench from random register contents
.. ============================================================================

===========================
Random start state
===========================

The reset_sweep run starts from random register contents. Against the first
complete RTL it failed for most seeds, while every run passed from an all-zero
start. The faults seen at the ports were as follows.

=========  ===========================================================================
Seeds      Seen at the ports
=========  ===========================================================================
1, 3, 12   dec_ready rose 4 cycles after rst_smp_n, during the track clear
5, 16, 18  reports of leftover data came out right after reset
6          real reports mixed with leftover ones
7, 9       every ring write refused: the handshake stayed pending
14         the first report differed from the model
8          STATUS showed a calibration parity error that never happened
=========  ===========================================================================

All of them had one cause. The regional gates were closed during reset, so the
registers behind them saw no clock edge while the reset was asserted. A register
whose asynchronous reset was already low when the simulation started saw no
falling edge either, and kept its random value. In silicon the reset acts on its
level, but the same gates would also have stopped the clear of any register that
needs a clock during reset.

The gate enables in u_control now reset to 1, so every region is clocked while
the engine is in reset. After the change, reset_sweep and workload passed for
all twelve seeds tried (1, 3, 5 to 9, 11, 12, 14, 16, 18), and the whole bench
passed with 11 of 11 runs.
