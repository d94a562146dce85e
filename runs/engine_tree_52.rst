=================================================
Run record: engine clock tree on the 52% outline
=================================================

1 Cause
=======

Run 13's engine reached about 570 ps of clock insertion at SS at global route and 468 ps on the
extracted layout (midway between early and late), with 922 leaf delay cells. The 5% derate acts
on that insertion in every path between the levels, and the clock gate's enable, timed against the
gate's early clock at the root, loses the same amount. A path report of run 15's routed engine
showed where the time went at SS:

::

   43.86   43.86 ^ clk (in)
   53.55   97.41 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_R)
   28.88  126.29 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_R)
   22.39  148.68 ^ u_ctrl.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   ...
   52.53  408.97 ^ clkpad_130/Y (BUFx2_ASAP7_75t_R)
   24.02  432.99 ^ clkpad_664/Y (BUFx2_ASAP7_75t_R)
   31.94  464.93 ^ clkbuf_leaf_467_gated_clk/Y (BUFx12_ASAP7_75t_R)

The tree builder placed its two buffers ahead of the clock gate beside the gate, in the middle of
the engine, so the port's BUFx2 driver pulled about 120 um of wire and the root stood 126 ps after
the port.

2 Trials
========

Three runs of the new outline (commit 974a55e and later, RTL of commit 7731c9b for the first two)
decided the tree. Figures are the flow's own at global route, both corners in one session.

+---------------+---------------------------------------------+----------------+---------------+
| Run           | Tree                                        | Flops, late at | Flops, early  |
|               |                                             | SS, mean (ps)  | at FF, mean   |
+===============+=============================================+================+===============+
| 15 (first     | builder's clusters, leaf balance            | 569.4          | 257.3         |
| outline)      |                                             |                |               |
+---------------+---------------------------------------------+----------------+---------------+
| 16a (fp1)     | clusters of 20, root buffer at the pin,     | 559.3          | 267.9         |
|               | leaf balance chasing its target             |                |               |
+---------------+---------------------------------------------+----------------+---------------+
| 16b (fp2)     | builder's clusters, root buffer at the pin, | 470.1          | 228.2         |
|               | leaf balance with a fixed target            |                |               |
+---------------+---------------------------------------------+----------------+---------------+
| 17 (engine    | as 16b, with the reset register's delay     | 457.9          | 223.2         |
| of ec07ed9)   | chain trimmed to the mean                   |                |               |
+---------------+---------------------------------------------+----------------+---------------+

Clusters of 20 flops within 50 um gave a tree with five buffer levels to some leaves and six to
others (CTS-0012 and CTS-0013: path depth 5 to 6), and its leaves spread over 159 ps before
balance against 89 ps on the first outline. The leaf balance then chased its own overshoot: each
padded leaf could end up later than the latest one, the target moved with it, and six rounds
added 1,596 cells and took the latest leaf from 483.5 to 559.9 ps. Global route missed setup by
33.1 ps, on the event queue's count into the clock gate's enable. The builder's own clusters stay,
and the balance target is now fixed from the built tree.

With the root buffer moved to the clock pin, the reset register, which the builder delays with a
chain of twelve BUFx12 to match the gated tree as built, stood 70.7 ps after the mean, outside the
port window of 55.6 ps. The chain is now shortened from its end until the register is within
20 ps of the mean. In run 17 two buffers came out and the register stands 10.0 ps after the mean
(454.0 against 444.0 ps on the placement estimate).

3 Result
========

The tree of run 17 sits 111 ps earlier at SS and 34 ps earlier at FF than run 15's at the same
stage, with 804 leaf delay cells against 1,069. Its figures on the extracted layout are in the
run record of the 52% outline.
