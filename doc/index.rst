Halo relay node FPGA
====================

The halo relay FPGA of the bastide-md node board returns the halo of every
timestep to the board's compute device by staged relay over six torus links.
Start with the specification. The sections after it describe each part of
the design and how it is tested.

.. toctree::
   :maxdepth: 1

   specification
   interface
   filter
   core_units
   link
   host_port
   protocol_models
   clocks_resets
   pinout
   io_timing
   budgets
   reference_model
   verification
   flow
   floorplan
   design_review
