===============================
Amethyst-NI integration notes
===============================

Amethyst-NI is placed eight times on the chip, once per cluster. Each copy is
an L-shaped block of 504 by 372 um with a 430 by 258 um notch at the northeast
for the cluster's L2 bank. Its eight cores abut it on the south and west edges,
and the mesh router sits across a channel to the west of its corner. These
notes give what the chip has to provide and what it gets back. The ports and
registers are specified in "Amethyst-NI interface", and the design and its
budgets in "Amethyst-NI specification".

Placement and pins
==================

The block's origin is its southwest corner. The corner block (74 by 114 um)
holds the crossbar, the handler, the registers and the clock root, and all the
shared pins are on its west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 16 22 18

   * - tile
     - leg
     - outline (um)
     - orientation
     - ``core<i>_`` pins
     - mesh port at reset
   * - 0
     - south
     - x 86 to 160
     - R0
     - south edge, x 74 to 86
     - 0
   * - 1
     - south
     - x 172 to 246
     - R0
     - south edge, x 160 to 172
     - 1
   * - 2
     - south
     - x 258 to 332
     - R0
     - south edge, x 246 to 258
     - 0
   * - 3
     - south
     - x 344 to 418
     - R0
     - south edge, x 332 to 344
     - 1
   * - 4
     - south
     - x 430 to 504
     - R0
     - south edge, x 418 to 430
     - 0
   * - 5
     - west
     - y 126 to 200
     - MX
     - west edge, beside the tile
     - 1
   * - 6
     - west
     - y 212 to 286
     - MX
     - west edge, beside the tile
     - 0
   * - 7
     - west
     - y 298 to 372
     - MX
     - west edge, beside the tile
     - 1

South-leg tiles span y 0 to 74 and west-leg tiles x 0 to 74. The core pins of a
south-leg tile are in the 12 um channel to its west, so core ``i`` should be
placed with its port edge there. ``clk``, ``rst_n``, ``cfg_phase``, the two mesh
ports, the AXI4-Lite port and the scan ports are on the west edge of the corner,
between y 0 and 114.

The block routes on M1 to M7 and uses M8 and M9 for its power grid only, so
nothing of the chip can be routed over it. Bumps are on a 50 um grid with
centres at 12 um plus multiples of 50 um from the block origin, VDD and VSS in a
checkerboard, and only where a 20 um pad lies wholly inside the outline. That
gives 32 bumps, 16 per rail, and none over the notch. The chip's bump plan must
line up with this grid.

Clocks
======

The chip supplies one clock, ``clk``, at 943 ps. The block makes ``cfg_clk`` (1,886
ps) from it with a clock gate and needs no second clock. The block's insertion
delay is in its Liberty views. The chip's tree balances the block's ``clk`` pin
against the cores and the router, whose port budgets (377 ps for the cores,
472 ps for the router) already include the skew between them and the block.

The AXI4-Lite port runs on ``cfg_clk``, which does not leave the block. The
configuration master runs on ``clk`` and uses ``cfg_phase`` to find the
``cfg_clk`` edges. A ``clk`` edge that ends a cycle with ``cfg_phase`` high is a
``cfg_clk`` edge, and the master launches and samples the AXI4-Lite signals only
at those edges. Its outputs must reach the block's pins at most 850 ps after the
edge, and the block's outputs are stable 850 ps before the next ``cfg_clk`` edge.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, and it is the only reset of
the block, for both clock domains. It must be held low for at least 16 ``clk``
cycles, and its input delay at the block pin is within 472 ps.

The chip must assert and release ``rst_n`` on the same edges as the reset of the
eight cores, the network interface of every other cluster, the mesh routers and
the homes. Credits and outstanding requests are shared among all of them. A
block reset alone would empty its ejection buffers while the router still held
their credits, and a late response to a request from before the reset would
match a new request with the same tag. The simplest way is one reset register
tree for the whole group, so that every member samples the same value at the
same edge. There is no supported way to reset one cluster or one core alone.

Scan and test
=============

The block has sixteen scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, with
``scan_en`` on its own buffer tree. Shift runs at 100 MHz on ``clk``, and the
``cfg_clk`` flops shift on ``clk`` because ``scan_en`` opens every clock gate. The
chains invert, because the kit's scan flops have only an inverted output, and
the chain list from the layout gives each chain's length and polarity. Capture
is launch-on-capture at 943 ps with ``scan_en`` low. In functional mode the chip
holds ``scan_en`` low.

Configuration at boot
=====================

After reset the block works with the reset register values, which are enough
for a single-node test (node 0, slot ``k`` to node ``k``, even tiles on port 0).
On the chip, boot software writes NODE, INTERLEAVE, NODE_MAP0, NODE_MAP1,
LOCK_BASE_LO, LOCK_BASE_HI and PORT_MAP before any core issues a request. The
address map and PORT_MAP are changed later only while every tile of the cluster
is idle.

Every cluster's node map must be the same, so that all of them find one home
for an address. The lock region of a cluster must map to that cluster's node.
With INTERLEAVE at 2 or more the 256-byte region lies in one slot. With a
smaller INTERLEAVE the slots that the region covers must all name the cluster.

What the block expects of the mesh and the homes
================================================

* The router returns a credit for each flit it takes from ``mesh_inj<p>``, per
  class, and starts with 6 credits per class for each of the block's ejection
  ports.
* The mesh and the homes keep the order of flits from one local port to one
  home within a class. The block relies on it for a thread's load after its own
  store to the same address.
* A home answers every load and store exactly once with the expected response
  type. It sends the response to the request's ``src_node`` and ``src_tile`` and
  copies ``tag`` and ``thread``.
* Acquires and releases are sent to the handler (``dst_unit`` sync) of the
  lock's home node, which is one of the eight Amethyst-NI blocks.

Views handed off
================

The hand-off is built by the repository's Makefile from a clean checkout. The
README names the target and the folder it writes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - contents
   * - tile abstract
     - LEF of ``ni_tile`` (outline, pins on the north and west edges, blockages
       up to M6)
   * - block GDS
     - ``amethyst_ni`` with the eight tiles merged
   * - block abstract
     - LEF of ``amethyst_ni`` (L outline, pins, blockages up to M9)
   * - Liberty
     - timing views of ``amethyst_ni`` at the slow, typical and fast corners
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the top and of the tile
   * - SDC
     - the block's constraints for the ``func``, ``capture`` and ``shift``
       modes, with the port budgets
   * - activity
     - the power virus activity from the top testbench

Figures that the hand-off is measured against, and whether the block is signed
off, are in the README's table of targets.
