=============
Rodrigues-IFR
=============

``ifr_engine`` is the inter-fabric routing and virtual-fabric tagging
engine of one four-port group of the 4GFC Fibre Channel router, in IHP
SG13G2 at 137.5 MHz. The specification is the document of record, and the
others describe how the block is built, fitted into the chip and reviewed.

.. toctree::
   :maxdepth: 1

   specification
   microarchitecture
   interface
   integration
   floorplan
   clocking
   design_review
