Clownfish-SLP
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   clocking
   scan
   floorplan
   verification
   design_review
   integration
