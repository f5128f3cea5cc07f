Top clock tree
==============

Runs top-5a to top-5c build the top's clock tree on the placed top (``flow/top/cts.tcl``) and
measure insertion and skew at every flop with ``flow/top/clock_arrivals.tcl``, which adds the
tile's internal latency from the clock arcs of its Liberty view (slow 242 to 299 ps, fast 145
to 185 ps). Wires are estimated from placement; nothing was routed after the tree.

The trunk runs from a buffer at the northwest ``clk`` pin along the north margin and down the
centre channel to the root at y = 161.5 um, and a folded H-tree with every node in a channel
reaches the 16 tile clock pins. Its buffers are SLVT BUFx12f at most 150 um apart. At the same
layout, LVT BUFx12f gave 312 ps at the tile pins, SLVT BUFx24 295 ps and 80 um spacing 293
ps, against 259 ps for the chosen tree; a 180 um stage costs 43 to 48 ps, of which about 29 ps
is wire.

=========================================  ===============  ===============  ===============
figure (slow corner unless noted)          top-5a           top-5b           top-5c
=========================================  ===============  ===============  ===============
port to tile pin, slow / fast (ps)         259 / 186        259 / 186        259 / 186
band flops (ps)                            467 to 599       433 to 519       465 to 551
insertion at every flop (ps)               599.1            558.7            558.7
skew, slow / fast (ps)                     132.5 / 77.8     125.5 / 97.4     93.8 / 81.0
setup WNS before repair (ps)               -110.6           -42.4            -42.5
setup WNS / hold WNS after repair (ps)     +0.4 / -0.09     0 / 0.00         0 / -0.16
hold buffers                               1,122            1,601            1,604
=========================================  ===============  ===============  ===============

In top-5a the band's own flops spread over 133 ps: the 167 flops on the band branch itself
came out about 35 ps early, and two gates with about 256 and 290 flops behind them
(``u_word_gate``, ``u_config_gate``) about 75 ps late. top-5b put a delay stage ahead of the
direct flops and fed late gates from the band entry. top-5c added stages of about 50 ps ahead
of the band entry until the band's mean came within half a stage of the tiles'.

Open: the margins are thin (41 ps of insertion, 6 ps of skew) and rest on estimated wires;
the tile views came from the tile routed at 01:53 and must be rewritten from the rebuilt tile;
global route does not yet read the tree's checkpoint or hold the clock nets to M6 and M7; and
hold misses by 0.16 ps at ``u_band.u_ingress.g_ob_in[1].data[14]``. One launch stopped inside
``repair_timing -setup`` with exit code 1 and no message, and the same script then completed
twice.

The routed top (top-route) settled these: global route reads the tree's checkpoint with clock
nets on M6 and M7, the views come from the rebuilt tile, and hold is met by sign-off. On the
routed top, insertion at every flop is 589.5 ps, but the skew over every flop is 119 ps at the
slow corner, over the limit (own-checks).

top-10 and top-11 put a delay stage on the clock pin of each gated band group that lands more
than 20 ps ahead of the band's mean at the tree stage (the word and configuration groups),
and route the trunk and H-tree at triple width. At the tree stage the band's flops then
spread over 511.8 to 558.4 ps (estimated skew over every flop 58.3 ps slow, 60.6 ps fast).
On the routed top-11, timed flat: insertion 557.1 ps and skew 72.1 ps at the slow corner,
74.3 ps at the fast (own-checks). The later launch of the configuration group costs a tile
edge path 50 ps, which flat timing misses by 34.9 ps (own-checks).
