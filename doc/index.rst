USB4 v2 transmit block
======================

.. toctree::
   :maxdepth: 1

   spec
   floorplan
   clocking
   interface
   protocol_model
   verification
   constraints
   design_review
   integration
   timing_reports
   eco
   release
