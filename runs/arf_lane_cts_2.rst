Lane clock tree on the frozen netlist
=====================================

The lane was synthesised again after commit 4fc12fc and taken through
placement and the clock tree twice, with two changes to its constraints that
the top's first clock tree had asked for (runs/arf_top_cts_1.rst): a stream
budget of 450 ps outside the lane instead of 400 ps, and a minimum input
delay of -35 ps on the stream, map and spine inputs.

First build: stream budget 450 ps
---------------------------------

Repair after the tree ended at -59.3 ps and -1,511 ps TNS, all on the
window's stream inputs::

    u_window.udp_len[3]$_DFF_P_/D          -59.31 (VIOLATED)
    u_window.src_port[10]$_DFF_P_/D        -51.33 (VIOLATED)
    u_window.u_first_gate.u_icg/ENA        -42.26 (VIOLATED)

Two causes meet here.

* The -35 ps minimum delay asks for about 110 ps of hold delay at FF on
  each stream input into the window's gated registers. Hold repair builds
  it from BUFx2 cells, which take three times as long at SS, so the path
  from ``rx_tuser[60]`` to ``udp_len[3]`` carried nine hold buffers and
  about 340 ps at SS.
* ``rx_tvalid`` reaches the window's clock gate enable through two gates.
  The gate's clock pin sits 146 ps ahead of the register mean, and the
  gating check takes 50.7 ps, so this path has the least room of any input.

With 450 ps outside, neither fits, and repair cannot shorten a hold chain.

Second build: stream budget 400 ps
----------------------------------

We kept the -35 ps minimum delay, which the top's hold repair needs, and
returned the stream budget to 400 ps. The top's ``rx*_tvalid`` setup had
met at +0.4 ps with this pair on the scratch lane views.

==================================  ==============  ==============
after the tree, SS and FF            450 ps, -35 ps  400 ps, -35 ps
==================================  ==============  ==============
worst setup                          -59.3 ps        +7.0 ps
setup TNS                            -1,511 ps       0
worst hold                           +9.9 ps         +10.5 ps
hold endpoints before repair         2,774           2,760
hold buffers from the last repair    2,000           2,317
==================================  ==============  ==============

The figures are the flow's own, at placement parasitics with the clock
wires estimated on M4 and M5.

Not checked here
----------------

The split of the stream budget between the top and the lane is still
tight at the top. It is judged again on the routed lane's views.
