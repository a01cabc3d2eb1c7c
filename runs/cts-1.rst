cts-1: clock tree under the pre-placed trunk
============================================

This run took the placed design (place-1, three lanes) through the clock tree with ``make cts`` and timed it at
the slow and fast corners. It decided how the tree builder works below the trunk and how the macros join the
register tree.

First tree
----------

The first script listed the trunk's last net, ``apb_pclk`` and every gated net to the tree builder. Each listed
net got a tree of its own, and none was balanced against another. Each clock gate then sat as a leaf of the main
tree, so its registers were clocked a gate delay and a whole subtree later than the ungated ones::

   [INFO CTS-0010]  Clock net "clock_trunk_3" has 2641 sinks.
   [INFO CTS-0901]  Latency 150.7 - 161.2 ps, skew 10.5 ps, largest slew at a register 38.1 ps
   [INFO CTS-0010]  Clock net "u_demand._0168_" has 512 sinks.
   [INFO CTS-0901]  Latency 155.3 - 161.8 ps, skew 6.4 ps, largest slew at a register 32.3 ps
   Clock core_clk
    565.68 source latency u_demand.dmd_rsp_data[216]$_DFF_P_/CLK ^
   -292.87 target latency u_demand.dmd_rsp_hit$_SDFF_PP0_/CLK ^
    273.98 setup skew

Padding the 2,641 ungated registers by some 270 ps would have broken the insertion limit of 350 ps, so the tree
was rebuilt instead. The trunk buffers and the nets between them are now kept out of the tree builder's reach,
and the builder runs on the whole clock with a skew bound. It grows its tree from the last trunk net and
balances the gated branches with the rest (one gate level). The trunk nets then get their wide rule on M6 and
M7. The leaf padding step stays in the script, but is not needed: the gated leaves arrived 5 ps after the
ungated ones.

Macros
------

The macro clock pins leave the clock net during the build, as planned. Hung on the nearest leaf net afterwards,
two banks shared one east-strip leaf 57 um away, and the slew at the registers of that leaf rose to 224 ps at the
slow corner. Each macro clock pin now gets its own ``BUFx12f`` at the pin, fed from the same net as the nearest
ungated leaf buffer, so the macro is clocked with those registers and no leaf is loaded. The first trunk buffer
now stands at the clock entry, because the port's driver otherwise saw 45 um of wire (61.5 ps of slew at the
first trunk input).

Figures
-------

Clock figures are from our own measurement (``make clock-report``) on the routed layout with extracted
parasitics, late arrivals with the 5% derate, over every register and macro clock pin of ``core_clk``.

====================================  ===========  ===========  ==============  =====  ========
Tree                                  Insertion    Skew         Worst slew in   WNS    Hold WNS
                                      (slow, ps)   (slow, ps)   the tree (ps)   (ps)   (ps)
====================================  ===========  ===========  ==============  =====  ========
one tree per net                      566          274          \-              +32.0  +12.3
balanced, macros on a leaf            404          113          224             +46.2  +7.1
balanced, a buffer per macro          336          35           62              +45.1  +2.7
trunk from the entry, three buffers   311          29           62              +71.0  +10.3
same, flops and gates kept LVT        336          42           54              +32.4  +6.3
two trunk buffers (final)             310          44           68              +79.6  +7.2
====================================  ===========  ===========  ==============  =====  ========

The first row is from the timer's estimate after the tree and slow-corner repair only. The other rows are
extracted timing after routing, over both corners. The worst slew of the second row was at the registers of
the shared leaf, and that of the third at the first trunk input.

Placement later kept every flop and clock gate LVT, which raised the insertion delay to 336 ps, 14 ps under the
limit. The trunk now has two buffers, at the entry and at the centroid, in place of three 45 um apart. The
124 um of wide M6 and M7 wire between them costs a few ps, where a BUFx24 stage cost about 25. The worst slew at
a register or macro clock pin is 46 ps at the slow corner and 35 ps at the typical corner. At the typical and
fast corners the final tree gives 224 and 179 ps of insertion and 30 and 25 ps of skew. ``apb_pclk`` has its own
tree of 5 buffers, 75 ps of insertion and 1.8 ps of skew at the slow corner.

What failed or was not checked
------------------------------

* A rule of double width cannot be drawn on M6 or M7: their width tables go from 0.032 to 0.16 um, and the router
  wrote the trunk as taper without the rule's spacing. The trunk rule is now 0.16 um wide with double spacing.
* The constraints set no clock-path transition limit, so the tree's inner pins are reported but not held to a
  limit. The worst is the clock pin of a bank's read gate, at 68 ps at the slow corner and 59.5 ps at the typical
  corner.
* Port-register arrivals against the mean are left to sign-off's clock check.
