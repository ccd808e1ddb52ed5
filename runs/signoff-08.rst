.. ============================================================================
.. signoff-08.rst  Closure of release 1.1 with the new clock tree
.. ============================================================================

============================================================
Run signoff-08: the tree of release 1.1 closed at one commit
============================================================

1 Setup
=======

The run is ``make signoff`` with ``NUM_THREADS = 8`` in the main checkout
(``/work/main``), whose ``build`` folder is a link to
``/var/cache/johnstone-iotlb/build`` on the build machine, at commit
1bfe246. It started at 21:03 on 2026-12-27. The stages through ``place``
were kept by their content stamps from the rebuild of release 1.0's
placement earlier that day (``place.odb`` md5 5872a7d1, equal to that of
signoff-07), since their inputs are the same at both commits, and every
stage from ``tree`` on runs again. A first start at 225868a, at 20:07, was
stopped in its ``cts`` stage when run cts-07 showed the early branches
below split tap-tree buffers (``runs/cts-07.rst``); its tree stage wrote
the same ``tree.odb`` as cts-07.

The run is not finished. This record gives each stage as it ends.

2 Tree stage
============

Pending.
