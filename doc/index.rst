.. ============================================================================
.. index.rst  Contents of the johnstone_iotlb documents
.. ============================================================================

===============
johnstone_iotlb
===============

johnstone_iotlb is the SmartNIC's per-tenant IOTLB and translation governor, a
flat ASAP7 block at 1.125 GHz between the host-interface controller and the
four DMA engines. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   verification
   protocol_models
   implementation
   own_checks
   design_review
   integration
   releases
