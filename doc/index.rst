Cull unit
=========

The cull unit is the position cache and hierarchical-Z cull stage of a
graphics cluster's geometry engine, built on ASAP7 at 1.05 GHz as a top level
with four hardened slices.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
   pin_order
