txsched
=======

``txsched`` is the transmit TLP scheduler of a PCIe 6.0/CXL protocol exerciser,
built in ASAP7 for 1.0 GHz. These pages specify the block and tell you how to
integrate it.

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol_models
   integration
   design_review
