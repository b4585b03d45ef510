cts_channel: does the gated tree still follow the placement?
===========================================================

Release 1.2 and 1.3 place the partition with its M5 straps at 0.12 um and
build the 0.312 um grid only after placement, because placing on the wide
straps moved nearly every cell and the tree built on that placement came out
48 ps later (``runs/partition-straps-2.rst``). With the gates of release 1.4
most registers hang on a gate that synthesis places by its bank, so we moved
the placement on purpose to see whether the tree now holds its latency.

Run
---

Two builds of the same commit's partition at 4 threads, the same netlist and
floorplan: ``m14`` as the flow stands (placement on 0.12 um straps, grid
rebuilt at 0.312 um), and ``p3`` with ``PDN_M5_STRAP_WIDTH = 0.312`` and
``PDN_STACK_COLUMNS = 2`` from the floorplan on, so that global placement
sees the grid that is built and no grid is rebuilt. The figure is the mean
``clk_core`` register latency of the partition's slow view
(``cts_channel_latency_slow.txt``), which the top's tree balances against.

===================================== ============ ============
figure (SS)                           ``m14``      ``p3``
===================================== ============ ============
mean register latency, slow view      431.8 ps     442.2 ps
tree buffers                          332          369
deepest level                         14           15
``clk_ch`` registers, network         225.8 to     226.3 to
latency at CTS                        289.7 ps     289.5 ps
core registers after ``clk_ch``       -8.6 ps      9.9 ps
===================================== ============ ============

Placing on the built grid moves the mean by 10.4 ps, against 48 ps before
the gates. The divided branch stands where it stood. The rest is the core
tree, which took 37 more buffers and one more level on the moved placement.

Decision
--------

The move is 0.4 ps over the 10 ps asked, so the narrow-strap placement
stays and the grid is still rebuilt after placement. The tree is the tree
builder's, balanced over the gates and the ungated registers as they fall;
no tree was planned by hand from the gates and banks in this release. The
item stands in ``signoff/pending`` as ``partition-tree-placement``.

Not run: a second moved placement (another density target), and the top
built on ``p3``'s partition.
