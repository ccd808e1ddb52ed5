.. ============================================================================
.. signoff-11.rst  Layout of the RTL that mends R34 to R44
.. ============================================================================

=======================================================
Run signoff-11: layout of the RTL that mends R34 to R44
=======================================================

1 Setup
=======

``make signoff`` with ``NUM_THREADS = 8`` in the main checkout, whose
``build`` folder is a link to ``/var/cache/johnstone-iotlb/build`` on the
build machine, started at 00:20 on 2026-12-30 at commit e7c7732. The build
machine had been replaced since signoff-10, so the folder began empty and
every stage runs from the kit copy on. The RTL adds the mend of design
review R44 (register port) to that of signoff-10. Later commits change only
the testbench, the documents and the run records, which the flow stages do
not read.

The run is not finished. This record gives each stage as it ends.

2 Synthesis and placement
=========================

Synthesis gave 128,049 cells with the 19 macros, 357 fewer than for
signoff-10, and a starting utilization of 49.5% against the 47% target,
which stands in ``signoff/pending``. The placement met setup at SS with
ideal clocks:

.. code-block:: text

    timing (func, slow corner, placement parasitics)
      worst setup slack             0.0 ps
      total negative slack          0.0 ps
      worst hold slack             11.7 ps
    area
      cells                     21085.6 um2
      utilization                  53.6 %
    threshold voltage (logic cells, taps aside)
      SLVT share                    0.4 %

The project's floorplan check on this placement (``make -f flow/Makefile
-o place check``) passed every item but the starting utilization, which it
reports as open.

The early sign-off check on this placement (``signoff run --early
build/flow/place.odb``, 5 minutes at two jobs, run early11) passed its
lock, placement, exceptions, constrained and sdc items.
