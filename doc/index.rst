.. ============================================================================
.. index.rst: document index
.. ============================================================================

=======================
Eskolaite-TRG documents
=======================

Eskolaite-TRG is the trigger subsystem of the logic analyzer acquisition
ASIC, on sky130 at 108 MHz. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
