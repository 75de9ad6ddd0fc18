Shavano-MIQ
===========

Shavano-MIQ is the memory-operation scheduler of one core, built on ASAP7 at 0.9 GHz as
eight hardened row tiles and a top.

.. toctree::
   :maxdepth: 2

   spec
   interface
   floorplan
   timing_budgets
   design_review
   integration
   pin_table
   ordering_model
   own_checks
   release_notes
