First clock tree
================

Run 4's placed database went through a first clock-tree stage
(``flow/cts.tcl``): the four root gates moved next to the ``clk`` pin, the
macro clock pins hung one buffer above their nearest register, then
``clock_tree_synthesis``, timing repair with the SDC read again and hold
repair at both corners.

The builder found 19 clock nets, among them the four group clocks with 31
to 4,380 register sinks and the nine leaf-level gates (eight lane result
gates of 32 sinks, the token-shift datapath gate of 1,062)::

    [INFO CTS-0010]  Clock net "group_clk\[3\]" has 4380 sinks.
    [INFO CTS-0010]  Clock net "u_token_shift.datapath_clk" has 1062 sinks.

Both tree targets were missed. Insertion came out at about 410 to 620 ps
against 350, and skew at about 130 to 190 ps against 80. The builder
balanced every branch to the deepest gated tree and added 58 delay buffers
to the rotation counter's two flops. Hold met (+8.7 ps) after 3,755 hold
buffers. A first attempt with 9,542 hold buffers failed detailed placement
(DPL-0036). Setup missed by 86 ps, only on ``scan_group``, whose budget has
since been corrected (see the trial placements).

The tree needs its own trunk from the root gates, with the platform's
clock-wire estimate replaced by M5's resistance, before the routing stages.
This stands as an open item.
