.. ============================================================================
.. integration.rst  Notes for the chip's top-level integration
.. ============================================================================

=================================
johnstone_iotlb integration notes
=================================

1 Block
=======

johnstone_iotlb is a flat hard block that fills the channel between the
host-interface controller to the north and the DMA engines to the south. Its
outline is 4:1, about 490 x 122 um by the estimate of the specification,
section 8.1. The outline built by the flow is given in the implementation
document, and the LEF is the reference for every position. The ports, field
layouts, registers and resets are specified in the interface specification.

2 Pins and edges
================

The pins are grouped by interface on three edges, as below. The east edge has
no pins.

======  =====================================================================
Edge    Interfaces
======  =====================================================================
south   ``dma0`` to ``dma3``, request and response of each port
north   ATS translation requests and completions, invalidations and their
        completions (``ats_req``, ``ats_cpl``, ``ats_inv``, ``ats_icpl``)
west    AXI4-Lite (``axi_*``), ``clk``, ``clk_axi``, ``rst_n``,
        ``rst_axi_n``, ``scan_en``, ``scan_in``, ``scan_out``
east    none
======  =====================================================================

The DMA ports follow the DMA engines' pin order, port 0 westmost. The request
and response pins of each port form one group centred on its quarter of the
south edge, with bits ascending from west to east, so the wires of each DMA
engine run straight north into the block. The ATS pins are centred on the north
edge, over the miss engine. The pin counts and track use of each edge are given
in the specification, section 8.5.

Every port is registered inside the block. The outside delays that the block
assumes, and the time it keeps for itself, are given in the specification,
section 10.2. They count from the mean clock arrival at the block's
registers, which the Liberty model includes.

3 Clocking
==========

``clk`` is the 1.125 GHz core clock. ``clk_axi`` must be supplied by the chip's
clock generator as ``clk`` / 2, with its rising edges aligned to rising edges
of ``clk`` at the block's pins. The block times the register transfers between
the two clocks as ordinary synchronous paths, with no synchronizer, so any
skew between the two pins at chip level adds directly to those paths in the
chip's flat timing.

Inside the block, ``clk`` is balanced from the centre of the length, and the
``clk_axi`` tree is built to the insertion delay of ``clk``. Both clocks
therefore show about the same insertion in the Liberty model. The measured
insertion and skew of both trees are given in the implementation document.

In scan shift both clock pins carry the 100 MHz test clock and ``scan_en`` is
high. In functional operation ``scan_en`` must be held low.

4 Resets
========

``rst_n`` resets the core and ``rst_axi_n`` the AXI slave. Both are
asynchronous and active low at the pins, and each passes a two-flop
synchronizer inside the block, so the chip's reset network needs no timing to
either clock beyond the maximum delay that the constraints set. Each reset may
be asserted at any time, alone or together, and must stay low for at least the
minimum length of the interface specification, section 6 (8 ``clk`` cycles)
with both clocks running.

``rst_n`` must also reset the host-interface controller's ATS request and
invalidation state for this block, in the same assertion. Completions for
requests sent before the reset would otherwise reach new requests that reuse
the same ids (design review, item R7).

What each reset does alone is specified in the interface specification,
section 6. A core reset alone loses the cached translations, the parked
requests, the responses not yet sent, and the ATS requests and invalidations
in progress. The DMA engines get no response for requests that were
outstanding at a core reset, so they must be reset with ``rst_n`` or drop
those requests themselves. An AXI access that the slave had already accepted
is answered with SLVERR. After ``rst_n`` rises the block initializes before it
accepts the first request, for the time given in section 6. An AXI reset
alone cancels the pending register access and leaves the DMA and ATS ports
undisturbed.

5 Supply
========

The block has one supply, VDD and VSS. Its supply pins are the wide VDD and
VSS straps on M9, and the chip grid connects to them along the whole length.
The block routes signals on M1 to M7 and uses M8 and M9 for its own grid, so
no chip signal can be routed across it.

The static drop inside the block, from its M9 straps to every cell and macro,
is held within 3% of the supply on each rail. It is computed with the macro
powers of the specification, section 9, and the activity of the workload run.
The drop in the chip grid up to the straps adds to it and must be covered by
the chip's own share of the supply budget. The measured drop and power are
given in the implementation document and in runs/.

6 Scan
======

The block has full scan in 16 chains with one common ``scan_en``. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``clk_axi``. Shift runs at 100 MHz. The length and
flop order of each chain, and the inversions along it, are recorded by the
scan stage of the flow and given in the implementation document. The test
program must take them from there.

The clock gates pass the clock while ``scan_en`` is high. The SRAM and
register-file macros are disabled during shift and are not covered by scan,
and the block has no memory self-test.

7 Hand-off views
================

The views below are built by ``make views`` from the routed database into the
build folder. None of them is committed.

===============  =============================================================
View             Content
===============  =============================================================
GDS              layout of the block; the kit has no layout for the fakeram
                 and fakeregfile macros, which appear as empty cells of their
                 names
LEF              abstract with the outline, every pin with its layer, the
                 routing obstruction over M1 to M7, and VDD and VSS on M9
Liberty          timing model of the ports, one file for each of the SS, TT
                 and FF corners, with the clock insertion included
netlist          Verilog netlist of the routed block, with the scan chains
                 and the macro instances
SPEF             parasitics of the routed block
SDC              the block's constraints, one file for each mode (``func``
                 and ``shift``)
===============  =============================================================

Each Liberty model is written in a session that holds only its own corner,
from constraints that put no driving cell on the clock ports. The timing-model
writer would otherwise give every corner the slow clock-to-output, and count
the driving cell's delay into every arc. The figures of the routed block
against its targets are given in the implementation document, and the run
table in runs/ records the run that made each of them.
