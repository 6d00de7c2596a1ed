.. ---------------------------------------------------------------------------
.. offsets.rst: scheduled clock offsets, written by scripts/clock_offsets.py
.. ---------------------------------------------------------------------------

=================================
Maas-Ymir TXS Clock Offsets
=================================

The clock pins below are built early or late on purpose. Each offset is the
clock arrival at the pin less the nominal, which is the mean arrival of the
same clock's unscheduled register sinks in the same level. Arrivals are the
mean of early and late, read on the flat netlists of both levels at the slow
(SS) and fast (FF) corners. Negative offsets are early. The achieved columns
give the least and the greatest offset over the pins of a row, in ps. Each
pin must lie within 20 ps of its intent at both corners.

The figures come from R34, the sign-off run of 99fac08 on the top's layout of R33 and the lane's of R30.

The offsets of the design are listed below.

=========================================  =====  =========  =============  =========  =============  ===============================================================================================================================================================
Pins                                       Count  SS intent  SS achieved    FF intent  FF achieved    Reason
=========================================  =====  =========  =============  =========  =============  ===============================================================================================================================================================
u_core.g_bank[*].u_bank.u_sram/clk         16     -40        -42.8 / -28.0  -22        -34.5 / -17.9  The banks' inputs need 50 ps of hold, which an early clock meets without buffers on about 2800 nets, and the read data gains the same time towards the read mux
u_core.u_schedule_ram.u_sram/clk           1      -40        -34.0 / -34.0  -22        -33.4 / -33.4  Input hold as for the banks, and the schedule word reaches the sequencer earlier
u_egress.g_macro[*].u_fifo_ram.u_ram/wclk  8      -40        -51.4 / -33.8  -22        -35.6 / -20.4  The FIFO write inputs need the same 50 ps of hold as the banks
u_core.u_read_loop.*/CLK                   53     -40        -45.3 / -28.5  -22        -36.6 / -23.6  The next-read loop launches the bank address with the bank clock's offset, so the address keeps its full cycle to the early bank clock
=========================================  =====  =========  =============  =========  =============  ===============================================================================================================================================================
