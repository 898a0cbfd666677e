Clownfish-SLP
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   clocking
   scan
   bist
   floorplan
   verification
   design_review
   integration
