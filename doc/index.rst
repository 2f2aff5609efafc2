Hihi-ROI crop engine
====================

The pyramid-level crop engine of the camera SoC's object-detection accelerator,
on ASAP7 at 1.40 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   verification
   implementation
   integration
