bukoba_rx synthesis estimate on the tracker loop
================================================

Synthesis of the top reports clk_fe missed on its layout estimate, on the
derotator multiply of the phase tracker loop in ``fe_rx`` (from the phase or
the mean position register to ``yr`` and ``yi``). The question was whether
synthesis had relaxed the clock and so worked to a longer period than the
real one.

It had not. The synthesis log of either level carries no note of a relaxed
clock: synthesis relaxes a clock only when the estimate misses it by more
than 15%, and here clk_fe (8.013 ns) is missed by 0.70 ns, 8.6%, with ideal
clocks and fan-out wires. The same estimate with the clock trees counted
gives +0.12 ns. Synthesis therefore works to the real period. A rebuild at
high effort kept the medium-effort netlist, which it rated 1.5% better, so
more effort does not mend the estimate. The path itself could be shortened
only by another register stage in the tracker loop, whose new phase the next
symbol must already use. That is RTL work, and the RTL is frozen at d51f0fe.

After layout the path meets: the routed top's worst functional setup path is
this one, ``u_fe_rx.phase[11]`` to ``u_fe_rx.yr[0][13]``, at +0.727 ns at the
slow corner (top timing run after the base layout's shift-constraint fix, see
bukoba_rx_shift_timing.rst). The log lines are kept with the synthesis
script's other excerpts in tools/.
