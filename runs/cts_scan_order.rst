Scan order and hold buffers after the clock tree
================================================

Run D built the clock tree on chains stitched by location before the tree existed. Hold repair then stopped at the resizer's buffer limit, with macro inputs still failing::

    [INFO RSZ-0046] Found 9869 endpoints with hold violations.
        final |       0 |   18187 |            0 |    +5.6% | -69.472 | -1982.021 | u_ring.g_unit[2].u_round.u_key_store.u_ram/addr_in[3]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Of the 18,264 hold buffers, 8,230 ended on a scan input and most of the 7,175 that fed other hold buffers sat on the same chains. With ideal clocks the placement had no hold miss (+34.8 ps), so the cause was skew. Chains ordered by location alone pass from one clock leaf to another at random, and the tree's leaves differ by up to about 80 ps in latency (one shift path read 227.8 ps at launch and 310.4 ps at capture).

The clock stage now takes the chains apart after the tree and stitches them again. Flops on one clock net follow each other, groups of flops follow the serpentine of their centres, and the chains keep their balance, the lockup latch, and the rule that no chain ends on a synchronizer's first stage. On run D's database that left 2,268 crossings between clock nets in 16,783 chain links. Run E, on a later RTL, repaired every hold path with less than half the buffers:

=========================== ============== ==============
Figure                      Run D          Run E
=========================== ============== ==============
hold buffers (func)         18,187         7,243
hold buffers (shift)        about 77       17
hold WNS after repair       -66.7 ps       +0.3 ps
utilization after the tree  55.5%          53.8%
cells after the tree        109,560        98,635
setup WNS after repair      -232.9 ps      -259.4 ps
=========================== ============== ==============

The setup figures differ mostly because the RTL changed between the runs. Runs D to H repaired setup at the clock stage on the worst paths only. The repair of every endpoint at global route then took run H from -294.5 ps to -30.7 ps in about ten minutes, so the clock stage repairs every endpoint again by default, and SETUP_REPAIR_TNS=0 limits it for an RTL that misses by far.

Unchecked: the flow loads both corners in one session. The kit's RVT FF library of SIMPLE cells is a later release (its library name ends in 250407) whose XOR and XNOR arcs are non-unate, and OpenSTA reports them as missing against the SS library (STA-1111). Hold at FF through RVT XOR gates may therefore be judged on the SS arcs. Sign-off reads one corner at a time and is not affected.
