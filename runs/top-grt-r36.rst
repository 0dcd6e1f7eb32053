top-grt-r36: channel regions fed at the channel's mouth
=======================================================

The placement of top-grt-r35 with the clock trunk changed, from the tree on,
in a variant of its own (``clk``)::

    make -C $FLOW_HOME ... FLOW_VARIANT=clk do-cts do-5_1_grt

.. image:: img/top_grt_r36.png

Cause
-----

On the global routes of top-grt-r34, channel 3's inbound registers were
clocked 208 ps after the register that the TSV ports' budgets refer to, and
missed hold by 98 ps at SS and 82 ps at FF. Stage by stage against that
register at SS:

=====================================  ===========  ===========
stage                                  channel 3    reference
=====================================  ===========  ===========
trunk to the strip's middle            259.6 ps     228.3 ps
middle to the half buffer              157.9 ps     80.8 ps
register buffer                        58.9 ps      46.1 ps
delay chain                            124.1 ps     48.2 ps
region root and tree                   171.2 ps     159.5 ps
=====================================  ===========  ===========

- The run from the north strip's middle to its east half (170 um) had no
  repeater, and the global route took 112 um of it on M2.
- The channel regions hung on column 2's register buffer, so their feed ran
  back east and up the channel through two delay buffers at least.
- The tree builder moved each placed region root to its registers' centre,
  which put the channel roots 54 um up the channel.

Fix
---

The half runs are repeated by the trunk's own 160 um rule, each side's
channel registers form one region fed from a buffer on the east half's net
at the channel's mouth, and the region roots are FIRM through the tree
builder and placed again by the tree repair.

Results
-------

=====================================  ================  ================
figure                                 top-grt-r35       top-grt-r36
=====================================  ================  ================
channel regions after the tree (SS)    658 / 641 ps      602 / 600 ps
register mean after the tree (SS)      614 ps            615 ps
hold at SS, global routes              -83.5 ps          -88.5 ps
hold TNS at SS / FF                    -2,107 / -2,226   -781 / -789 ps
setup at SS, global routes             -16.8 ps          -66.2 ps
=====================================  ================  ================

The worst hold paths now start at the ``scan_en`` port and end at spare
flops, and the worst setup path runs from ``scan_in[48]`` to channel 7's
reset register; both are shift paths that the repairs take. The register
block is still packed as in top-grt-r35. Not routed in detail.
