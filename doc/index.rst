Screen-space vertex cache
=========================

The vertex cache of one GPU graphics cluster, in ASAP7 at 1.4 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   timing
   protocol_models
   integration
   design_review
